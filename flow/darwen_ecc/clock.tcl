# Darwen-ECC clock trees

source [file join [file dirname [info script]] corners.tcl]
set design_step "$design clock:"

# PLACE_ODB names another placed database to start from.
set place_db $build_dir/place.odb
if {[info exists ::env(PLACE_ODB)]} {
    set place_db [file normalize $::env(PLACE_ODB)]
}
set block [open_stage $place_db]
read_sdc $top_sdc
set_wire_parasitics
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Read the partition's internal insertion delay
# The view of a partition with a built tree carries min and max clock tree
# path arcs on its clock pin, and the top is balanced to their middle. The
# first table entry is taken, for a sharp clock. A view written before the
# partition's tree has a zero minimum and the unbuffered net's delay as
# maximum, so it gives no insertion delay. The top is then balanced to the
# pins alone, which only PARTITION_IDEAL_CLOCK=1 accepts.
proc clock_tree_path {path} {
    set in [open $path]
    set text [read $in]
    close $in
    set delays {}
    foreach kind {min max} {
        set at [lindex [regexp -indices -inline "timing_type\\s*:\\s*\"?${kind}_clock_tree_path" $text] 0 0]
        if {$at eq ""} {
            continue
        }
        if {[regexp {cell_rise[^\{]*\{[^\}]*values\s*\(\s*"\s*([-0-9.eE+]+)} [string range $text $at end] -> value]} {
            dict set delays $kind $value
        }
    }
    return $delays
}

set insertion {}
foreach corner $timing_corners {
    set view [dict get $partition_liberty $corner]
    set delays [clock_tree_path $view]
    if {[dict size $delays] == 2 && [dict get $delays min] > 0} {
        dict set insertion $corner [expr {([dict get $delays min] + [dict get $delays max]) / 2.0}]
        step [format "partition insertion delay at %s: %.1f to %.1f ps" $corner [dict get $delays min] [dict get $delays max]]
    } elseif {[info exists ::env(PARTITION_IDEAL_CLOCK)] && $::env(PARTITION_IDEAL_CLOCK)} {
        dict set insertion $corner 0.0
        step "$view has no built tree, so the top is balanced to the partition clock pins alone"
    } else {
        fail "$view has no clock tree path arcs; write it from the partition with its tree built"
    }
}

# Find the partition clock pins, west to east
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partition_pins {}
set strip_bottom 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$iterm getBBox]
    lappend partition_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm [$inst getName]]
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
}
set partition_pins [lsort -integer -index 0 $partition_pins]
if {[llength $partition_pins] != $partition_count} {
    fail "clk reaches [llength $partition_pins] partition pins, expected $partition_count"
}
step "clk reaches [llength [$clock_net getITerms]] pins, $partition_count of them partitions"

# Buffer procedures
# Each new buffer drives a new net named after it with _out, and the loads
# move from their old net to it. A net of the buffer's own name stops the
# Verilog reader of the final netlist.
set trunk_cell [kit_cell BUFx16f]
set delay_cell [kit_cell BUFx4]
set trunk_y [expr {$strip_bottom + 2 * $row_height}]
set trunk_buffers {}

proc add_clock_buffer {name cell x y input_net loads} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $::block $master $name]
    set x [expr {max([$::core xMin], min($x - [$master getWidth] / 2, [$::core xMax] - [$master getWidth]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    lappend ::trunk_buffers $inst
    return $net
}

# Repeat a trunk segment every 120 um
# Both halves of every branch get the same length and the same number of
# repeaters, so that the wire from the root to each partition pin is equal.
# Few strong stages keep the insertion delay, and with it the derated
# spread at ports and bus registers, small.
set segment_limit [expr {120 * $micron}]

proc trunk_segment {name x_from x_to input_net} {
    set count [expr {int(ceil(abs($x_to - $x_from) / double($::segment_limit))) - 1}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x_from + ($x_to - $x_from) * $index / ($count + 1)}]
        set net [add_clock_buffer ${name}_repeater$index $::trunk_cell $x $::trunk_y $net {}]
    }
    return $net
}

# Build a branch node and its subtree
# A node sits midway between the outermost pins it serves. At a single pin
# it becomes the leaf, which feeds a driver of its own for the partition pin
# and the root of the top's taps next to that partition.
proc trunk_node {name x input_net pins} {
    set net [add_clock_buffer $name $::trunk_cell $x $::trunk_y $input_net {}]
    if {[llength $pins] == 1} {
        lassign [lindex $pins 0] pin_x iterm part_name
        add_clock_buffer clk_pin_$part_name $::trunk_cell $x [expr {$::trunk_y - $::row_height}] $net [list $iterm]
        dict set ::leaf_nets $part_name $net
        return
    }
    set half [expr {[llength $pins] / 2}]
    foreach side [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] suffix {w e} {
        set child_x [expr {([lindex $side 0 0] + [lindex $side end 0]) / 2}]
        set child_net [trunk_segment $name$suffix $x $child_x $net]
        trunk_node $name$suffix $child_x $child_net $side
    }
}

# Build the trunk
# The port sits on the north edge above the root, midway along the
# partition row. Its buffer stands in the top row under the pin, and
# repeaters follow only if the port is more than a segment away.
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
    }
}
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set feed_y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - $row_height)}]
set root_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins end 0]) / 2}]
set leaf_nets {}
set feed_net [add_clock_buffer clk_feed $trunk_cell $port_x $feed_y $clock_net {}]
set feed_net [trunk_segment clk_feed $port_x $root_x $feed_net]
trunk_node clk_trunk $root_x $feed_net $partition_pins
step "trunk of [llength $trunk_buffers] buffers from x [format %.1f [expr {double($port_x) / $micron}]] to the root at x [format %.1f [expr {double($root_x) / $micron}]] um"

# Keep one free track beside every trunk wire
# In T21 a trunk segment at the strip's busy west end carried up to 70%
# more capacitance than one of the same length and layer in the east,
# from its neighbours. The spacing is two pitches less one width on each
# clock layer, since the kit allows no wider wire short of five widths.
# Every other layer keeps its own width and spacing, because a layer left
# out of the rule gets a spacing of zero.
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel]
set spacing {}
set width {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set level [$layer getRoutingLevel]
    lappend width $name [ord::dbu_to_microns [$layer getWidth]]
    if {$level >= $lowest && $level <= $highest} {
        lappend spacing $name [ord::dbu_to_microns [expr {2 * [$layer getPitch] - [$layer getWidth]}]]
    } else {
        lappend spacing $name [ord::dbu_to_microns [$layer getSpacing]]
    }
}
create_ndr -name clock_trunk -spacing $spacing -width $width
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach inst $trunk_buffers {
    [[$inst findITerm Y] getNet] setNonDefaultRule $trunk_rule
}

# Hang the top's registers on taps beside the leaves
# Each register goes to the leaf nearest it along the strip, so that it
# shares the trunk with the partitions it talks to. Registers in a channel
# between two partitions get a tap of their own at the channel's top, since
# a tree that took both channels beside a partition ran its leaf wires over
# the partition, 180 um long, and skewed its own registers by 200 ps.
set part_edges {}
foreach pin $partition_pins {
    set box [[[lindex $pin 1] getInst] getBBox]
    lappend part_edges [list [$box xMin] [$box xMax]]
}
set tap_loads {}
set tap_partition {}
set tap_x {}
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest ""
    set distance 0
    foreach pin $partition_pins {
        set offset [expr {abs([lindex $pin 0] - $x)}]
        if {$nearest eq "" || $offset < $distance} {
            set nearest [lindex $pin 2]
            set distance $offset
        }
    }
    set tap $nearest
    set gap 0
    foreach edges $part_edges {
        if {[lindex $edges 1] < $x} {
            incr gap
        }
    }
    if {[$box yMax] < $strip_bottom && $gap > 0 && $gap < $partition_count} {
        set tap channel$gap
        dict set tap_x $tap [expr {([lindex $part_edges [expr {$gap - 1}] 1] + [lindex $part_edges $gap 0]) / 2}]
    }
    dict lappend tap_loads $tap $iterm
    dict set tap_partition $tap $nearest
}
set tap_nets {}
set tap_buffers {}
set tap_members {}
set leaf_x {}
foreach pin $partition_pins {
    dict set leaf_x [lindex $pin 2] [lindex $pin 0]
}
# Give each leaf one root for its taps
# Every leaf then drives the same two cells, the pin driver and the root,
# so the eight leaf loads match. The delay buffers of a tap go behind the
# root and never load the leaf.
set root_nets {}
foreach part_name [lsort -unique [dict values $tap_partition]] {
    set x [expr {[dict get $leaf_x $part_name] + 2 * $micron}]
    dict set root_nets $part_name [add_clock_buffer clk_root_$part_name $trunk_cell $x $trunk_y [dict get $leaf_nets $part_name] {}]
}

foreach tap [lsort -dictionary [dict keys $tap_loads]] {
    set loads [dict get $tap_loads $tap]
    set part_name [dict get $tap_partition $tap]
    set x [expr {[dict exists $tap_x $tap] ? [dict get $tap_x $tap] : [dict get $leaf_x $part_name] + 2 * $micron}]
    set net [add_clock_buffer clk_tap_$tap $trunk_cell $x $trunk_y [dict get $root_nets $part_name] $loads]
    dict set tap_nets $tap [$net getName]
    dict set tap_buffers $tap [$block findInst clk_tap_$tap]
    foreach load $loads {
        dict set tap_members [[$load getInst] getName] $tap
    }
    step "tap $tap on the leaf of $part_name takes [llength $loads] registers"
}
if {[$clock_net getITerms] ne [list [[$block findInst clk_feed] findITerm A]]} {
    fail "clk still has loads other than the trunk"
}

# Build the register trees below the taps, and the ring and TAP trees
# Only the listed nets get a tree, so the trunk stays as it was built.
set tree_nets [concat [dict values $tap_nets] [[[$block findBTerm ring_clk] getNet] getName] [[[$block findBTerm tck] getNet] getName]]
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf [kit_cell BUFx12f] \
    -buf_list [list [kit_cell BUFx4] [kit_cell BUFx8] [kit_cell BUFx12f]] \
    -sink_clustering_enable \
    -apply_ndr none \
    -dont_use_dummy_load

# Put each leaf buffer of the ring and TAP trees at the centre of its registers
# The tree builder put the ring_clk leaf of 14 ring output registers by the
# west channel, where it joined the west fence and was legalized 25 um from
# them, and their clock pins had 62.7 ps of slew at TT against 60 (run T28).
set tree_masters [list [kit_cell BUFx4] [kit_cell BUFx8] [kit_cell BUFx12f]]
set leaf_split_span [expr {40 * $micron}]
set moved_leaves 0

proc sink_span {insts axis} {
    set coordinates [lmap inst $insts {lindex [$inst getLocation] $axis}]
    return [expr {[tcl::mathfunc::max {*}$coordinates] - [tcl::mathfunc::min {*}$coordinates]}]
}

proc sink_order {axis a b} {
    return [expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}]
}
foreach port {ring_clk tck} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks {}
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $tree_masters} {
                lappend nets [[$inst findITerm Y] getNet]
                incr buffers
            } else {
                lappend sinks $inst
            }
        }
        set driver [$net getFirstOutput]
        if {$buffers || ![llength $sinks] || $driver eq "NULL"} {
            continue
        }
        set leaf [$driver getInst]
        if {[[$leaf getMaster] getName] ni $tree_masters} {
            continue
        }

        # Split a leaf whose registers lie in two far groups
        # The builder gave one ring_clk leaf registers at y 0 to 1 um and
        # 106 um, whose centre is in the west channel, and the far pins had
        # 78.6 ps of slew at TT against 60 (run T29). The group beyond the
        # widest gap gets a copy of the leaf on the same input.
        set groups [list $sinks]
        set span_x [sink_span $sinks 0]
        set span_y [sink_span $sinks 1]
        if {max($span_x, $span_y) > $leaf_split_span} {
            set axis [expr {$span_y > $span_x}]
            set sorted [lsort -command [list sink_order $axis] $sinks]
            set cut 1
            set widest -1
            for {set index 1} {$index < [llength $sorted]} {incr index} {
                set gap [expr {[lindex [[lindex $sorted $index] getLocation] $axis] - [lindex [[lindex $sorted $index-1] getLocation] $axis]}]
                if {$gap > $widest} {
                    set widest $gap
                    set cut $index
                }
            }
            set near [lrange $sorted 0 $cut-1]
            set far [lrange $sorted $cut end]
            set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_far]
            $copy setPlacementStatus PLACED
            set far_net [odb::dbNet_create $block [$leaf getName]_far_out]
            $far_net setSigType CLOCK
            [$copy findITerm A] connect [[$leaf findITerm A] getNet]
            [$copy findITerm Y] connect $far_net
            foreach inst $far {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq $net} {
                        $iterm disconnect
                        $iterm connect $far_net
                    }
                }
            }
            set groups [list $near $far]
            step "[$leaf getName] split: [llength $near] and [llength $far] registers, [format %.1f [expr {double($widest) / $micron}]] um apart"
        }

        # Put each leaf at the centre of its registers
        foreach group $groups buffer [list $leaf [expr {[llength $groups] > 1 ? $copy : ""}]] {
            if {$buffer eq ""} {
                continue
            }
            set x 0
            set y 0
            foreach inst $group {
                lassign [$inst getLocation] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            incr moved_leaves
        }
    }
}
step "$moved_leaves leaf buffers of ring_clk and tck moved to the centre of their registers"

# Move stray registers onto leaves
source $flow_root/flow/clock_strays.tcl
step "[hang_stray_registers $block $tree_masters] stray registers moved onto leaves"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
step "trees built, [llength [$block getInsts]] instances"

# Measure the arrival at a pin, in ps, midway between early and late
proc pin_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
        fail "no clk arrival at [sta::get_full_name $pin] in the $corner corner"
    }
    return [expr {1e12 * [dict get $times clk $corner]}]
}

# Read each tap's partition target and its registers' mean arrival
proc balance_figures {corner} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set sums {}
    foreach pin [sta::all_registers -clock_pins] {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $::tap_members $name]} {
            dict lappend sums [dict get $::tap_members $name] [pin_arrival $pin $corner]
        }
    }
    set targets {}
    foreach pin $::partition_pins {
        set part_name [lindex $pin 2]
        set pin_time [pin_arrival [sta::find_pin $part_name/clk] $corner]
        dict set targets $part_name [list $pin_time [expr {$pin_time + [dict get $::insertion $corner]}]]
    }
    set figures {}
    dict for {tap times} $sums {
        lassign [dict get $targets [dict get $::tap_partition $tap]] pin_time target
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set figures $tap [list $pin_time $target $mean]
    }
    return $figures
}

# Balance the taps against the partitions
# A tap whose registers come early gets delay buffers ahead of it. A tap
# whose registers come late is only reported, because a delay buffer ahead
# of a partition pin would scale with the corner unlike the trunk's wire,
# and skew that pin against the other seven at FF. The gap is averaged over the slow
# and fast corners, because setup is closed at the one and hold at both.
# Each round adds the buffers that the last one's delay per buffer calls
# for, at most six, since a buffer's delay depends on what it drives. A gap
# within half a buffer's delay is left, so that a lone buffer cannot swing
# it from one side to the other.
set tolerance 12.0
set unit_delay {}
set added {}
for {set round 1} {$round <= 6} {incr round} {
    set figures [balance_figures slow]
    set fast_figures [balance_figures fast]
    set pending 0
    dict for {tap figure} $figures {
        lassign $figure pin_time target mean
        lassign [dict get $fast_figures $tap] fast_pin fast_target fast_mean
        set gap [expr {($target - $mean + $fast_target - $fast_mean) / 2}]
        set part_name [dict get $tap_partition $tap]
        if {[dict exists $added $tap]} {
            lassign [dict get $added $tap] count old_gap
            if {$count != 0 && abs($old_gap - $gap) > 1.0} {
                dict set unit_delay $tap [expr {abs(($old_gap - $gap) / $count)}]
            }
        }
        if {$gap <= $tolerance} {
            dict set added $tap [list 0 $gap]
            continue
        }
        set unit [expr {[dict exists $unit_delay $tap] ? [dict get $unit_delay $tap] : 20.0}]
        set count [expr {min(6, max(1, int(round(abs($gap) / $unit))))}]
        step [format "tap %s: %s target %.1f ps, registers %.1f ps at SS, %d buffers ahead of the tap" \
            $tap $part_name $target $mean $count]
        set tap_inst [dict get $tap_buffers $tap]
        lassign [$tap_inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set load [$tap_inst findITerm A]
            set name clk_delay_${tap}_r${round}_$index
            add_clock_buffer $name $delay_cell $x [expr {$y + $row_height}] [$load getNet] [list $load]
        }
        dict set added $tap [list $count $gap]
        incr pending
    }
    if {$pending == 0} {
        break
    }
    estimate_parasitics -placement
    step "balance round $round: delay buffers added for $pending taps"
}

# Report the balance at both corners
set out [open $report_dir/clock_balance.rpt w]
puts $out [format "%-10s %-8s %-8s %10s %10s %10s %10s" tap partition corner pin_ps target_ps taps_ps gap_ps]
set balance {}
foreach corner $timing_corners {
    set worst_gap 0.0
    dict for {tap figure} [balance_figures $corner] {
        lassign $figure pin_time target mean
        set gap [expr {$target - $mean}]
        puts $out [format "%-10s %-8s %-8s %10.1f %10.1f %10.1f %10.1f" $tap [dict get $tap_partition $tap] $corner $pin_time $target $mean $gap]
        if {abs($gap) > abs($worst_gap)} {
            set worst_gap $gap
        }
    }

    # Read all eight pins, since a partition without a tap has no row above
    set pin_times {}
    foreach pin $partition_pins {
        set pin_time [pin_arrival [sta::find_pin [lindex $pin 2]/clk] $corner]
        puts $out [format "%-10s %-8s %-8s %10.1f" pin [lindex $pin 2] $corner $pin_time]
        lappend pin_times $pin_time
    }
    set pin_min [tcl::mathfunc::min {*}$pin_times]
    set pin_max [tcl::mathfunc::max {*}$pin_times]
    dict set balance ${corner}_pin_latency_ps [format %.1f [expr {($pin_min + $pin_max) / 2}]]
    dict set balance ${corner}_pin_skew_ps [format %.1f [expr {$pin_max - $pin_min}]]
    dict set balance ${corner}_worst_tap_gap_ps [format %.1f $worst_gap]
    step [format "%s: partition pins at %.1f to %.1f ps, worst gap to the taps %.1f ps" $corner $pin_min $pin_max $worst_gap]
}
close $out

# Save the trees before repair
write_db $build_dir/clock_tree.odb

# Keep the trunk out of timing repair
set_dont_touch [get_cells [lmap inst $trunk_buffers {$inst getName}]]
set_dont_touch [get_nets [lmap inst $trunk_buffers {[[$inst findITerm Y] getNet] getName}]]

# Legalize the new buffers
step "[adopt_fence_cells $block] cells inside the west fence joined it"
detailed_placement -max_displacement {20 180}
check_placement -verbose

# Put the scan chains in order by clock leaf
source $flow_root/flow/scan_reorder_runs.tcl

# Read the budgets again against the built tree
# at_mean_arrival now names a reference register for each clock.
read_mode func 1
estimate_parasitics -placement
set before [corner_slacks]
step "before repair: SS WNS [dict get $before slow wns] ps, TNS [dict get $before slow tns] ps, hold SS [dict get $before slow hold] ps, FF [dict get $before fast hold] ps"
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/clock_hold_before.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/clock_setup_before.rpt

# Repair setup, then hold at both corners
# The test controls stay free, so that shift and capture paths get their
# hold buffers too.
repair_timing -setup -setup_margin 5
step "setup repair done"
# A hold repair that runs out of buffers stops with RSZ-0060. The stage
# then goes on with what it inserted, and the figures show what is left.
if {[catch {repair_timing -hold -hold_margin 10} message]} {
    step "hold repair stopped: $message"
}
step "hold repair done, [llength [$block getInsts]] instances"

# Legalize the repair
step "[adopt_fence_cells $block] cells inside the west fence joined it"
detailed_placement -max_displacement {20 180}
check_placement -verbose

# Release the trunk and connect every supply pin
# global_connect skips cells marked dont_touch (ODB-0383), which left the
# trunk buffers without supply pins.
unset_dont_touch [get_cells [lmap inst $trunk_buffers {$inst getName}]]
unset_dont_touch [get_nets [lmap inst $trunk_buffers {[[$inst findITerm Y] getNet] getName}]]
global_connect
set loose 0
foreach inst $trunk_buffers {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    fail "$loose supply pins of the trunk are still unconnected"
}

# Report the trees and timing
estimate_parasitics -placement
report_clock_skew > $report_dir/clock_skew.rpt
report_clock_latency > $report_dir/clock_latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/clock_hold.rpt
set after [corner_slacks]
step "after repair: SS WNS [dict get $after slow wns] ps, TNS [dict get $after slow tns] ps, hold SS [dict get $after slow hold] ps, FF [dict get $after fast hold] ps"
write_figures $build_dir/clock.txt [dict merge $balance [dict create \
    wns_ps [dict get $after slow wns] tns_ps [dict get $after slow tns] \
    hold_slow_ps [dict get $after slow hold] hold_fast_ps [dict get $after fast hold] \
    trunk_buffers [llength $trunk_buffers] instances [llength [$block getInsts]]]]
save_stage clock "Placement Density"
