# ecc_part clock tree

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/clock_strays.tcl

open_stage place {slow fast}
read_constraints func
set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [get_lib_cells $kit_dont_use]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macros off the clock net while the tree is built
# The builder would put them on a tree of their own, clocked well before
# the flops, and hold repair would then need hundreds of buffers.
set macro_clock_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            $iterm disconnect
            incr macro_clock_pins
        }
    }
}
step "took $macro_clock_pins macro clock pins off the clock net"

# Build the tree
# Dummy loads are left out, since the builder finds no layout for the
# inverter it picks for them (CTS-0118) with two corners loaded.
# Leaves of at most 16 flops within 30 um kept the worst register clock
# pin at 61.5 ps at the slow corner, which leaves margin at typical, where
# sign-off allows 60 ps.
step "building the clock tree"
set tree_buffers [list [kit_cell BUFx4] [kit_cell BUFx8] [kit_cell BUFx12f]]
clock_tree_synthesis -root_buf [kit_cell BUFx12f] -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -apply_ndr none -dont_use_dummy_load

# Split the scattered nets of the tree
# The builder gave the south quarter of the register tree a single level-2
# net that ran 71 by 72 um from the middle to the collars of both macro
# columns, and its far leaves were clocked 77 ps after the mean at the slow
# corner on the global route of run M3. It also left leaves whose flops lie
# in two or three clumps up to 60 um apart, which held the slowest clock
# edges. A net of buffers whose loads lie more than 60 um from their centre
# is cut into groups within 40 um, and a leaf whose flops lie more than
# 25 um from their centre into groups within 15 um. Each new group gets a
# copy of the driver on the same input, so no level is added. With 30 um
# for the leaves, two skid buffer leaves at 28 and 30 um kept 58.9 ps edges
# at the slow corner on the global route (run G15).
set clock_split_index 0
set inner_nets {}
set leaf_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
        continue
    }
    set kinds {}
    foreach load [net_loads $net] {
        set inst [[lindex $load 0] getInst]
        if {[[$inst getMaster] getName] in $tree_buffers} {
            lappend kinds buffer
        } elseif {[is_register $inst]} {
            lappend kinds register
        } else {
            lappend kinds other
        }
    }
    if {[llength $kinds] < 2 || "other" in $kinds} {
        continue
    }
    set spread [lindex [load_spread [net_loads $net]] 2]
    if {"register" ni $kinds && $spread > 60} {
        lappend inner_nets $net
    } elseif {"buffer" ni $kinds && $spread > 25} {
        lappend leaf_nets $net
    }
}
set copies 0
foreach net $inner_nets {
    incr copies [split_scattered_net $net 40]
}
foreach net $leaf_nets {
    incr copies [split_scattered_net $net 15]
}
step "split [llength $inner_nets] buffer nets and [llength $leaf_nets] leaf nets, $copies drivers added"

# Find the ungated leaves of the register tree
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $tree_buffers} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        } elseif {[regexp {^(SDF|DFF)} $master] && ![dict exists $leaves [$net getName]]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    dict set leaves [$net getName] [list [$driver getInst] {*}[[$driver getInst] getLocation]]
                }
            }
        }
    }
}
if {[dict size $leaves] == 0} {
    fail "the clock tree has no ungated leaf for the macros"
}

# Hang each macro on a pair of buffers
# The pair is fed three stages above the nearest ungated leaf, so the
# macro is clocked with the flops around it. One buffer sits by the
# feeding buffer and drives the long wire out to the macro, where the
# other drives its clock pins. A macro put straight on a leaf was clocked
# 250 ps after the flops at the slow corner, and a single buffer left
# 80 to 220 ps edges at the macros, which stand far from the tree.
set wire_master [[ord::get_db] findMaster [kit_cell BUFx12f]]
set pin_master [[ord::get_db] findMaster [kit_cell BUFx16f]]
set index 0
set feed_users {}
foreach macro $kit_macros {
    foreach cell [get_cells -filter "ref_name == $macro" *] {
        set iterms {}
        set iterms {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
                lappend iterms [sta::sta_to_db_pin $pin]
            }
        }

        # Pick the leaf nearest the first clock pin
        set box [[lindex $iterms 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        dict for {name leaf} $leaves {
            lassign $leaf leaf_inst x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf_inst
                set best_distance $distance
            }
        }

        # Climb two more stages towards the root
        set feed [[$best findITerm A] getNet]
        for {set level 0} {$level < 2} {incr level} {
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
                break
            }
            set feed [[[$driver getInst] findITerm A] getNet]
        }
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL"} {
            fail "the clock tree has no buffer to feed [get_full_name $cell]"
        }
        lassign [[$driver getInst] getLocation] feed_x feed_y

        # Insert the pair
        # The buffers are made in the database, since insert_buffer renames
        # its cell and puts it in the macro's module.
        set wire_net [odb::dbNet_create $block clk_macro_wire_$index]
        set pin_net [odb::dbNet_create $block clk_macro_$index]
        set far [odb::dbInst_create $block $wire_master clkbuf_macro_wire_$index]
        set near [odb::dbInst_create $block $pin_master clkbuf_macro_$index]
        [$far findITerm A] connect $feed
        [$far findITerm Y] connect $wire_net
        [$near findITerm A] connect $wire_net
        [$near findITerm Y] connect $pin_net
        foreach iterm $iterms {
            $iterm connect $pin_net
        }

        # Keep the pair off the rail ends and off each other's rails
        # The pin buffer goes one strap pitch beyond the halo, so that its
        # row has supply via stacks on both sides. At the pin itself it sat
        # at the start of a row segment with the nearest VDD stack 3.3 um
        # away and dropped 5.6 mV (run S7). Wire buffers that share a feed
        # go to rows 1.08 um apart, since four on one rail dropped 3.0 mV.
        set macro_box [[sta::sta_to_db_inst $cell] getBBox]
        set push [expr {round(($macro_halo + $strap_pitch) * $dbu)}]
        set edges [list \
            [expr {$pin_x - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - $push}] $pin_y] \
            [expr {[$macro_box xMax] - $pin_x}] [list [expr {[$macro_box xMax] + $push}] $pin_y] \
            [expr {$pin_y - [$macro_box yMin]}] [list $pin_x [expr {[$macro_box yMin] - $push}]] \
            [expr {[$macro_box yMax] - $pin_y}] [list $pin_x [expr {[$macro_box yMax] + $push}]]]
        set nearest ""
        foreach {distance point} $edges {
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                lassign $point near_x near_y
            }
        }
        set feed_name [[$driver getInst] getName]
        set sharing [expr {[dict exists $feed_users $feed_name] ? [dict get $feed_users $feed_name] : 0}]
        dict set feed_users $feed_name [expr {$sharing + 1}]
        set step_rows [expr {($sharing + 1) / 2 * ($sharing % 2 ? 1 : -1)}]
        $far setLocation $feed_x [expr {$feed_y + round($step_rows * 1.08 * $dbu)}]
        $near setLocation $near_x $near_y
        $far setPlacementStatus PLACED
        $near setPlacementStatus PLACED
        incr index
    }
}
global_connect
step "hung $index macros on buffer pairs fed near [dict size $leaves] ungated leaves"

# Buffer long clock wires and legalize the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Move stray registers onto leaves
step "[hang_stray_registers [ord::get_db_block] $tree_buffers] stray registers moved onto leaves"

# Centre the subtrees of the port registers on the mean arrival
# The builder balances the register tree against the clock gates before the
# macros are hung and the nets split. In run M3 it left the register tree's
# port registers 34 ps after the mean at the slow corner and the skid
# buffers' 24 ps before it. A subtree whose port registers average more
# than one delay stage off the mean moves by the whole stages that fit in
# its offset. The global route put the register tree 9 to 14 ps earlier
# against the mean than this estimate does (runs G14 and G17), and moving
# it by the nearest number of stages left it 31 ps early there.
estimate_parasitics -placement
set ports [port_registers]
set offsets [port_register_offsets $ports]

# Find the delay chain in front of the register tree
set regs_net [$block findNet [[[$block findBTerm clk] getNet] getName]_regs]
set regs_root [[$regs_net getFirstOutput] getInst]
set chain {}
set inst $regs_root
while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getNet] getITermCount] != 2 || [[$driver getInst] getMaster] ne [$regs_root getMaster]} {
        break
    }
    set inst [$driver getInst]
    lappend chain $inst
}
if {[llength $chain] < 2} {
    fail "the register tree has no delay chain to measure"
}
set chain_span [expr {[pin_arrival [$regs_root findITerm A]] - [pin_arrival [[lindex $chain end] findITerm A]]}]
set stage_delay [expr {1e12 * $chain_span / [llength $chain]}]
step [format "delay chain of the register tree: %d stages of %.1f ps at the slow corner" [llength $chain] $stage_delay]

# Group the port registers by the root of their subtree
set subtree_roots [list $regs_net]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend subtree_roots [[$inst findITerm GCLK] getNet]
    }
}
set subtrees {}
foreach root $subtree_roots {
    set sum 0.0
    set count 0
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match clkbuf_macro_* [$inst getName]]} {
                continue
            }
            if {[[$inst getMaster] getName] in $tree_buffers} {
                lappend nets [[$inst findITerm Y] getNet]
                continue
            }
            if {[dict exists $offsets [$inst getName]]} {
                set sum [expr {$sum + [dict get $offsets [$inst getName] slow]}]
                incr count
            }
        }
    }
    if {$count} {
        dict set subtrees [$root getName] [expr {$sum / $count}]
    }
}

# Move each subtree by whole stages
# Only the register tree can move earlier, by taking its flops off the
# chain further up, and only a gated tree can move later, by delay buffers
# in front of its gate. The macros stay where they hang.
set delay_index 0
dict for {name offset} $subtrees {
    set stages [expr {int($offset / $stage_delay)}]
    if {$stages == 0} {
        continue
    }
    set root [$block findNet $name]
    if {$root eq $regs_net && $stages > 0} {
        set feed [[[lindex $chain [expr {min($stages, [llength $chain] - 1)} - 1]] findITerm A] getNet]
        set early [odb::dbInst_create $block [$regs_root getMaster] clkbuf_regs_early]
        set early_net [odb::dbNet_create $block ${name}_early]
        $early_net setSigType CLOCK
        [$early findITerm A] connect $feed
        [$early findITerm Y] connect $early_net
        foreach iterm [$regs_net getITerms] {
            if {![$iterm isOutputSignal] && ![string match clkbuf_macro_* [[$iterm getInst] getName]]} {
                $iterm disconnect
                $iterm connect $early_net
            }
        }
        $early setLocation {*}[$regs_root getLocation]
        $early setPlacementStatus PLACED
        step [format "register tree %.1f ps late, its flops fed %d stages up the chain" $offset $stages]
    } elseif {$root ne $regs_net && $stages < 0} {
        set gate [[$root getFirstOutput] getInst]
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        for {set stage 0} {$stage < -$stages} {incr stage} {
            set buffer [odb::dbInst_create $block [$regs_root getMaster] clkbuf_gate_delay_$delay_index]
            set output [odb::dbNet_create $block clknet_gate_delay_$delay_index]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation {*}[$gate getLocation]
            $buffer setPlacementStatus PLACED
            set net $output
            incr delay_index
        }
        $clock_pin disconnect
        $clock_pin connect $net
        step [format "%s %.1f ps early, %d delay stages before its gate" $name $offset [expr {-$stages}]]
    } else {
        step [format "%s %.1f ps off the mean, left as built" $name $offset]
    }
}
detailed_placement

# Put the scan chains in order by clock leaf
source $flow_root/flow/scan_reorder.tcl

# Measure port budgets against the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/clock_skew.txt
report_clock_latency -digits 1 > $reports/clock_latency.txt
report_checks -path_delay min -group_path_count 500 -format end -digits 1 > $reports/clock_hold_before_repair.txt
report_checks -path_delay max -group_path_count 500 -format end -digits 1 > $reports/clock_setup_before_repair.txt
set tree_figures [slack_figures]
step "after the tree: $tree_figures"
report_port_registers [port_register_offsets $ports] 30

# Repair setup at the slow corner
step "repairing setup"
repair_timing -setup -setup_margin 5 -skip_last_gasp

# Repair hold at both corners, shift paths included
# Case analysis holds scan_en and test_mode in every mode, which would hide
# the shift paths from hold repair. They are freed for the hold pass and held
# again after it.
step "repairing hold"
# The margin over the 8 ps of uncertainty covers the 4 to 6 ps that flat
# timing reads worse inside a block. With 10 ps, four of five scan hops
# needed a buffer and repair stopped at its buffer cap (RSZ-0060).
set hold_margin 5
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
set shift_hold [format %.1f [sta::worst_slack -min]]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize the repairs
step "legalizing"
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Time at both corners
estimate_parasitics -placement
check_constraints
report_clock_skew -digits 1 >> $reports/clock_skew.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/clock_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/clock_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_electrical.txt
set figures [slack_figures]
dict set figures hold_with_scan_free_ps $shift_hold
lassign [clock_pin_slew 60] slew over slew_pin
dict set figures clock_pin_slew_ps $slew
dict set figures clock_pins_over_60ps $over
foreach {corner spread} [report_port_registers [port_register_offsets $ports] 30] {
    lassign $spread early late outside
    dict set figures port_register_earliest_${corner}_ps [format %.1f $early]
    dict set figures port_register_latest_${corner}_ps [format %.1f $late]
    dict set figures port_registers_over_30ps_$corner $outside
}
set areas [area_by_kind]
dict set figures cell_area_um2 [format %.1f [dict get $areas cells]]
step "clock pins: worst slew $slew ps at $slew_pin, $over over 60 ps"
step "after repair: $figures"
write_figures $build_dir/clock.figures $figures
save_stage clock
save_layout_image $build_dir/clock.png
