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

# Give every tied pin a tie cell of its own
# Synthesis leaves a single tie cell for each value, and the TAP's unused
# asynchronous sets (102 pins) then hung on one TIEHIx1 with 0.95 ns of
# slew at SS. Each new tie cell joins the fence of the cell it feeds.
foreach cell {TIEHIx1 TIELOx1} {
    set master [[ord::get_db] findMaster [kit_cell $cell]]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            repair_tie_fanout -separation 0.5 [get_lib_pins [kit_cell $cell]/[$mterm getName]]
        }
    }
}
set tie_cells 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    incr tie_cells
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            set group [[$iterm getInst] getGroup]
            if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
                $group addInst $inst
            }
        }
    }
}
step "$tie_cells tie cells"

# Swap in the scan flops before placement, so that the placer sees their size
source $flow_root/flow/scan_swap.tcl
global_connect

# Hold the west-bound pipelines and the ring output registers in place
# A chain of flops with nothing between them gives the placer no reason to
# spread them, and it left one fail-map stage 900 um long. Stage s of
# partition p's report and fail pipelines (stage 0 arrives in the west zone)
# is held at (s + 1) / (depth + 1) of the way from the west zone to the
# partition's middle, in a band of the north strip of its own, while the
# placer and the timing repair run. The ring output registers are held in
# the south band just east of the west zone, beside the ring node's logic,
# so that the flit's decode stays on the input side and the register to
# port path is only the buffered wire along the band to the east edge.
# The legalizer settles them all at the end.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [list [$inst getName] $inst]
    }
}
set part_middles {}
foreach entry [lsort -dictionary -index 0 $partitions] {
    set box [[lindex $entry 1] getBBox]
    lappend part_middles [expr {([$box xMin] + [$box xMax]) / 2}]
    set strip_bottom [$box yMax]
}
set west_edge [[lindex [[$block findRegion west_zone] getBoundaries] 0] xMax]
set core [$block getCoreArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc on_grid {value origin pitch} {
    return [expr {$origin + (($value - $origin) / $pitch) * $pitch}]
}
set held {}
set stage_members {}
set ring_out_members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_mbist_ctrl\.g_fail_pipe\\?\[(\d)\\?\]\.pipe_fail\\?\[(\d+)\\?\]} $name -> part bit]} {
        dict lappend stage_members "$part [expr {$bit / 10}]" $inst
    } elseif {[regexp {^u_error_log\.g_report_pipe\\?\[(\d)\\?\]\.pipe_report\\?\[(\d+)\\?\]} $name -> part bit]} {
        dict lappend stage_members "$part [expr {$bit / 43}]" $inst
    } elseif {[regexp {^u_error_log\.g_report_pipe\\?\[(\d)\\?\]\.pipe_valid\\?\[(\d+)\\?\]} $name -> part bit]} {
        dict lappend stage_members "$part $bit" $inst
    } elseif {[string match {ring_out_*} $name] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend ring_out_members $inst
    }
}
dict for {key members} $stage_members {
    lassign $key part stage
    set depth [expr {$part / 2 + 1}]
    set part_middle [lindex $part_middles $part]
    set stage_x [expr {int($west_edge + ($part_middle - $west_edge) * ($stage + 1) / double($depth + 1))}]
    set stage_y [expr {int($strip_bottom + (2.16 + $part * 3.24) * $micron)}]
    set index 0
    foreach inst $members {
        set x [on_grid [expr {$stage_x + ($index % 12) * int(2.16 * $micron)}] [$core xMin] $site_width]
        set y [on_grid [expr {$stage_y + ($index / 12) * $row_height}] [$core yMin] $row_height]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr index
    }
}
set index 0
foreach inst $ring_out_members {
    set x [on_grid [expr {$west_edge + int((2.0 + ($index % 12) * 2.16) * $micron)}] [$core xMin] $site_width]
    set y [on_grid [expr {[$core yMin] + ($index / 12) * $row_height}] [$core yMin] $row_height]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
}
step "holding [dict size $stage_members] pipeline stages along the strip and [llength $ring_out_members] ring output registers by the west zone"

# Place globally
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1
step "global placement done"

# Stitch the scan chains by location
source $flow_root/flow/scan_stitch.tcl

# Read the constraints again
# The exceptions that name the crossing registers did not survive the swap
# to scan flops, and the lockup latches exist only now, so without a fresh
# read the clock crossings were timed as single-cycle paths (-1,014.9 ps).
read_sdc $top_sdc
unset_case_analysis [get_ports {test_mode scan_en}]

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

# Release the held registers to the legalizer
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Legalize
# Repair puts some buffers on the straight line between their pins, which
# can fall in a channel below its rows, up to 170 um from a legal site.
detailed_placement -max_displacement {20 180}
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
