# ecc_part timing ECO

source [file join [file dirname [info script]] setup.tcl]

open_stage route {slow fast}
set ::clock_tree_built 1
read_constraints func
set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [get_lib_cells $kit_dont_use]
set block [ord::get_db_block]

# Extract the routed wires for both corners
# Each corner reads the SPEF on its own, since one read annotates only
# the first corner and leaves fast-corner hold a few ps off.
step "extracting the routed design"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef_file $build_dir/eco_input.spef
write_spef $spef_file
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}

# Time hold with the test controls free, so that shift paths count too
set before [slack_figures]
unset_case_analysis [get_ports {scan_en test_mode}]
foreach corner {slow fast} {
    dict set before hold_${corner}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
step "routed: $before"
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold_before.txt

# Skip the round when it has nothing to repair
# Setup misses beyond 50 ps are left to the placement and the RTL, since a
# metal-level round only moves a few cells and repair on a congested
# route runs for over half an hour.
set hold_margin 5
set needs_setup [expr {[dict get $before wns_slow_ps] < 0 && [dict get $before wns_slow_ps] > -50}]
set needs_hold [expr {[dict get $before hold_slow_ps] < $hold_margin || [dict get $before hold_fast_ps] < $hold_margin}]
if {!$needs_setup && !$needs_hold} {
    step "nothing for a metal-level round to repair, the routed database passes unchanged"
    write_figures $build_dir/eco.figures [dict merge $before {eco_changed_nets 0}]
    save_stage eco
    exit 0
}

# Note every cell's place and master
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Open the routing to incremental changes
remove_fillers
global_route -start_incremental

# Repair setup, then hold with the test controls free
step "repairing timing"
if {$needs_setup} {
    repair_timing -setup -skip_last_gasp
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize only the new and resized cells
# With every cell free, legalization moved enough neighbours that 1,893
# nets had to be rerouted, and the incremental global route had not ended
# after 30 minutes.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Remove the wires of every net on a new, moved or resized cell
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
step "rerouting [dict size $changed] nets"

# Route the changes, then refill
global_route -end_incremental
filler_placement [concat [kit_fill_cells decap] [kit_fill_cells filler]]
global_connect
# The router also works on every violation left by the first route, so a
# trial can stop it early with DETAIL_ROUTE_ITERATIONS, as in routing.
set drc_report $reports/eco_drc.rpt
set iteration_args {}
if {[info exists ::env(DETAIL_ROUTE_ITERATIONS)]} {
    set iteration_args [list -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)]
}
detailed_route -output_drc $drc_report -verbose 1 {*}$iteration_args
set violations 0
if {[file exists $drc_report]} {
    set in [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
}
check_placement
check_supplies

set figures {}
foreach {key value} $before {
    dict set figures before_$key $value
}
dict set figures eco_changed_nets [dict size $changed]
dict set figures drc_violations $violations
write_figures $build_dir/eco.figures $figures
step "ECO rerouted [dict size $changed] nets with $violations violations left"
save_stage eco
