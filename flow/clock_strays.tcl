# Clock tree repairs

# Tell a register from a clock gate
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Move registers that the tree builder left on a net of leaf buffers
# The builder leaves a register now and then on a net that otherwise feeds
# leaf buffers. It is clocked one buffer earlier than its neighbours, at the
# far end of a net that can span 60 um, and in runs C9 and S9 such registers
# held the slowest clock edge of each level (64.3 ps at SS in the partition's
# clock stage, 72.1 ps at TT on the routed top against 60). Each one goes
# onto the nearest leaf on the same net. Returns the number moved.
proc hang_stray_registers {block tree_buffers} {
    set moved 0
    set tree_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] clknet_*]
    foreach name $tree_nets {
        set net [$block findNet $name]
        set leaves {}
        set strays {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend strays $iterm
                continue
            }
            if {[[$inst getMaster] getName] ni $tree_buffers} {
                continue
            }
            set sinks [lmap sink [[[$inst getFirstOutput] getNet] getITerms] {
                if {[$sink isOutputSignal]} continue
                is_register [$sink getInst]
            }]
            if {[llength $sinks] > 0 && 0 ni $sinks} {
                lappend leaves $inst
            }
        }

        # Leave a net that is mostly registers to the builder
        if {[llength $strays] == 0 || [llength $strays] >= [llength $leaves]} {
            continue
        }
        foreach stray $strays {
            lassign [$stray getAvgXY] - x y
            set nearest ""
            set best 1e30
            foreach leaf $leaves {
                lassign [$leaf getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $leaf
                }
            }
            set target [[$nearest getFirstOutput] getNet]
            step "moving [[$stray getInst] getName] from $name to [$target getName]"
            $stray disconnect
            $stray connect $target
            incr moved
        }
    }
    return $moved
}

# Return the loads of a net as lists of iterm, x and y in microns
proc net_loads {net} {
    set dbu [[$net getBlock] getDbUnitsPerMicron]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    return $loads
}

# Return the centre of a group of loads and the greatest distance from it
proc load_spread {loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1] / [llength $loads]}]
        set y [expr {$y + [lindex $load 2] / [llength $loads]}]
    }
    set radius 0.0
    foreach load $loads {
        set radius [expr {max($radius, abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y))}]
    }
    return [list $x $y $radius]
}

# Give each compact group of a scattered clock net a driver of its own
# The loads are cut at their widest gap, across either axis, until every
# group lies within the radius of its centre. The group nearest the driver
# keeps it, and each other group gets a copy of the driver fed from the
# same net, so no level is added. A copy for flops sits at their centre. A
# copy for buffers sits halfway between the feeding buffer and the group,
# so that the long wire is shared by the two drivers. At the centre it
# loaded the feeding net, whose other loads then saw 71 to 90 ps edges at
# the slow corner (run G17). Returns the number of copies.
proc split_scattered_net {net radius} {
    set block [$net getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set driver [[$net getFirstOutput] getInst]
    set groups {}
    set pending [list [net_loads $net]]
    while {[llength $pending]} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lassign [load_spread $group] x y spread
        if {$spread <= $radius || [llength $group] == 1} {
            lappend groups [list $x $y $group]
            continue
        }
        set widest -1.0
        foreach axis {1 2} {
            set sorted [lsort -real -index $axis $group]
            for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
                set gap [expr {[lindex $sorted $cut $axis] - [lindex $sorted $cut-1 $axis]}]
                if {$gap > $widest} {
                    set widest $gap
                    set halves [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
                }
            }
        }
        lappend pending {*}$halves
    }

    # Keep the group nearest the driver
    lassign [$driver getLocation] driver_x driver_y
    set kept ""
    foreach group $groups {
        lassign $group x y
        set distance [expr {abs($x - $driver_x / double($dbu)) + abs($y - $driver_y / double($dbu))}]
        if {$kept eq "" || $distance < $kept_distance} {
            set kept $group
            set kept_distance $distance
        }
    }

    # Copy the driver for every other group
    set input [[$driver findITerm A] getNet]
    set copies 0
    foreach group $groups {
        if {$group eq $kept} {
            continue
        }
        lassign $group x y members
        set index [incr ::clock_split_index]
        set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
        set output [odb::dbNet_create $block clknet_split_$index]
        $output setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $output
        foreach member $members {
            [lindex $member 0] disconnect
            [lindex $member 0] connect $output
        }
        set feed [$input getFirstOutput]
        if {$feed ne "NULL" && ![is_register [[lindex $members 0 0] getInst]]} {
            lassign [[$feed getInst] getLocation] feed_x feed_y
            set x [expr {($x + $feed_x / double($dbu)) / 2}]
            set y [expr {($y + $feed_y / double($dbu)) / 2}]
        }
        $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $copy setPlacementStatus PLACED
        incr copies
    }
    return $copies
}

# Return the port registers: every register on a path from an input other
# than the clock and test controls, or to an output other than scan_out
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {![regexp {^(clk|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set found {}
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set found [get_full_name [[$path_end pin] instance]] 1
    }
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name [$pin instance]]
            if {[dict exists $registers $name]} {
                dict set found $name 1
                break
            }
        }
    }
    return $found
}

# Return each port register's clock arrival less the mean of all registers
# The dict is keyed by instance and holds the clock pin's name and the
# offset in ps at each corner.
proc port_register_offsets {ports} {
    lassign [::clock_arrival::measure clk] clock_name latencies means
    set offsets {}
    dict for {pin corners} $latencies {
        if {![dict exists $ports [get_full_name [$pin instance]]]} {
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        dict set offsets [$inst getName] pin [get_full_name $pin]
        dict for {corner latency} $corners {
            dict set offsets [$inst getName] $corner [expr {1e12 * ($latency - [dict get $means $corner])}]
        }
    }
    return $offsets
}

# Print the earliest and latest port register at each corner
# Returns the offsets in ps and the count beyond the limit by corner.
proc report_port_registers {offsets limit} {
    if {[dict size $offsets] == 0} {
        fail "no port register has a propagated clock to measure"
    }
    set figures {}
    foreach corner {slow fast} {
        set earliest ""
        set latest ""
        set outside 0
        dict for {inst offset} $offsets {
            set value [dict get $offset $corner]
            if {$earliest eq "" || $value < [dict get $offsets $earliest $corner]} {
                set earliest $inst
            }
            if {$latest eq "" || $value > [dict get $offsets $latest $corner]} {
                set latest $inst
            }
            if {abs($value) > $limit} {
                incr outside
            }
        }
        set early [dict get $offsets $earliest $corner]
        set late [dict get $offsets $latest $corner]
        step [format "%s corner: %d port registers, the earliest %+.1f ps from the mean at %s, the latest %+.1f ps at %s, %d more than %g ps off" \
            $corner [dict size $offsets] $early [dict get $offsets $earliest pin] $late [dict get $offsets $latest pin] $outside $limit]
        dict set figures $corner [list $early $late $outside]
    }
    return $figures
}

# Return the clock arrival at a pin at the slow corner in seconds
proc pin_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
}
