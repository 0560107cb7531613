# ecc_part clock tree

source [file join [file dirname [info script]] setup.tcl]

open_stage place {slow fast}
read_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [get_lib_cells $kit_dont_use]

# Take the macros off the clock net while the tree is built
# The builder would put them on a tree of their own, clocked well before
# the flops, and hold repair would then need hundreds of buffers.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# Build the tree
step "building the clock tree"
clock_tree_synthesis -root_buf [kit_cell BUFx12f] -buf_list [list [kit_cell BUFx4] [kit_cell BUFx8] [kit_cell BUFx12f]] \
    -sink_clustering_enable -apply_ndr none

# Hang the macros on the register tree
foreach pair $macro_clock_pins {
    lassign $pair iterm net
    $iterm connect $net
}
detailed_placement

# Measure port budgets against the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Repair setup, then hold at the fast corner
step "repairing timing after the tree"
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12
detailed_placement
check_placement
global_connect
check_supplies

report_clock_skew > $build_dir/reports/clock_skew.txt
report_checks -path_delay max -group_path_count 10 > $build_dir/reports/clock_setup.txt
report_checks -path_delay min -group_path_count 10 > $build_dir/reports/clock_hold.txt
step [format "WNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
save_stage clock
save_layout_image $build_dir/clock.png
