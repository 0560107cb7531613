# Darwen-ECC placement

source [file join [file dirname [info script]] setup.tcl]
set design_step "$design place:"

read_libraries slow
read_db $build_dir/power.odb
set block [ord::get_db_block]
read_sdc $top_sdc
set_wire_parasitics

# Free the test controls
# Sign-off holds them per mode, but repair must see the scan and bypass
# paths of every mode, and buffer_ports skips ports under case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set report_dir $build_dir/reports
file mkdir $report_dir

# Buffer the ports
# Every switching port needs its own driver or receiver at the edge.
# Clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell [kit_cell BUFx2]
step "ports buffered, [llength [$block getInsts]] instances"

# Place globally
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1
step "global placement done"

# Repair slew, capacitance and fanout
# Long wires get a repeater every 100 um. Routed on the lower layers, the
# 250 um segments that repair_design chose by itself took about 400 ps at
# SS, which the placement estimate did not show.
estimate_parasitics -placement
repair_design -max_wire_length 100
step "repair_design done, [llength [$block getInsts]] instances"

# Adopt the cells left inside the west-zone fence
# Port and repair buffers join no group, and the legalizer cannot place a
# stranger inside an exclusive fence, so each one there joins the fence.
set group [$block findGroup west_zone]
set fence [lindex [[$block findRegion west_zone] getBoundaries] 0]
set adopted 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
        $group addInst $inst
        incr adopted
    }
}
step "$adopted cells inside the fence joined it"

# Legalize
detailed_placement
check_placement -verbose
step "legal placement"

# Report timing at the slow corner with estimated wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
step "SS estimate: WNS $wns ps, TNS $tns ps, worst hold $hold ps"
report_design_area

# Record the placement figures
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
write_figures $build_dir/place.txt [dict create \
    wns_ps $wns tns_ps $tns hold_ps $hold cells $cell_count cell_area_um2 [format %.1f $cell_area]]
save_stage place "Placement Density"
