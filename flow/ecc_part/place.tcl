# ecc_part placement

source [file join [file dirname [info script]] setup.tcl]

open_stage power
read_constraints func
check_macros
set reports $build_dir/reports
file mkdir $reports

# Swap in the scan flops
source $flow_root/flow/scan_swap.tcl
global_connect

# Limit the layers and cells that repair may use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [get_lib_cells $kit_dont_use]

# Place the cells, then the pins against them, then the cells again
step "global placement without pins"
global_placement -skip_io -density $place_density
constrain_pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks
step "global placement"
global_placement -density $place_density -routability_driven -timing_driven

# Stitch the scan chains by location
source $flow_root/flow/scan_stitch.tcl

# Give every tied pin a tie cell of its own
# Synthesis leaves one tie cell for each value, and in run F2 a TIELOx1 fed
# 18 gate inputs of the mode table across 78 x 171 um with 530 ps of slew
# at SS, which no later repair touches.
foreach cell {TIEHIx1 TIELOx1} {
    set master [[ord::get_db] findMaster [kit_cell $cell]]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            repair_tie_fanout -separation 0.5 [get_lib_pins [kit_cell $cell]/[$mterm getName]]
        }
    }
}

# Buffer the ports and repair slew, capacitance and fanout
step "repairing the design"
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repair the test control nets as well
# Case analysis holds scan_en and test_mode in every mode, so repair would
# leave their fanout of thousands unbuffered although they switch between
# shift and capture. They are freed for one pass and held again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at the slow corner
# Most moves swap RVT cells to LVT, so the area hardly grows.
estimate_parasitics -placement
set wns_before [sta::worst_slack -max]
set tns_before [sta::total_negative_slack -max]
step [format "before timing repair: WNS %.1f ps, TNS %.0f ps" $wns_before $tns_before]
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/place_setup_before_repair.txt
repair_timing -setup -skip_last_gasp

# Legalize
step "legalizing"
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Time at the slow corner
step "timing at the slow corner"
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
step [format "WNS %.1f ps, TNS %.0f ps, hold %.1f ps" $wns $tns $hold]

# Count what was placed
set areas [area_by_kind]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area_um [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set flops 0
set scan_flops 0
set slvt 0
set logic 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    incr logic
    if {[regexp {^(DFF|SDF)} $master -> kind]} {
        incr flops
        if {$kind eq "SDF"} {
            incr scan_flops
        }
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set figures [list \
    wns_before_repair_ps [format %.1f $wns_before] \
    tns_before_repair_ps [format %.1f $tns_before] \
    wns_ps [format %.1f $wns] \
    tns_ps [format %.1f $tns] \
    hold_ps [format %.1f $hold] \
    cells $logic \
    flops $flops \
    scan_flops $scan_flops \
    slvt_pct [format %.2f [expr {100.0 * $slvt / $logic}]] \
    cell_area_um2 [format %.1f [dict get $areas cells]] \
    utilization_pct [format %.2f [expr {100 * ([dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]) / $core_area_um}]]]
save_stage place
save_layout_image $build_dir/place.png

# Estimate congestion with a global route of the placed cells
# The router writes its report only where gcells overflow.
step "global route for congestion"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set congestion_report $reports/place_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $congestion_report
set overflow 0
set congested 0
if {[file exists $congestion_report]} {
    set in [open $congestion_report]
    set text [read $in]
    close $in
    foreach {match count} [regexp -all -inline {overflow:(\d+)} $text] {
        incr overflow $count
        incr congested
    }
}
lappend figures overflow $overflow congested_gcells $congested
write_figures $build_dir/place.figures $figures
step "overflow $overflow in $congested gcells, figures in place.figures"
