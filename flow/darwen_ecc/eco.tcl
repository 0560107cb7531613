# Darwen-ECC timing ECO round

source [file join [file dirname [info script]] setup.tcl]
set design_step "$design eco:"

# ECO_SPEF_DIR holds the sign-off parasitics, one SPEF per corner.
set spef_dir $::env(ECO_SPEF_DIR)

read_libraries slow
read_db $build_dir/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
read_spef $spef_dir/slow.spef
set report_dir $build_dir/reports
file mkdir $report_dir

# Hold the placement of every cell that exists now
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair against the extracted wires
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

# Release the placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route the changed nets
detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
filler_placement [kit_cell FILLERxp5]
global_connect
save_stage eco
