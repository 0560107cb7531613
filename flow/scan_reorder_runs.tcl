# Scan chain order by clock leaf within runs of flops

# Chains stitched by location before the tree hop between leaf nets on four
# of five flops, and every such hop needs a hold buffer once the tree is
# built. The top's chains pass through partitions and lockup latches, so
# they keep those stages and are ordered run by run. Within each run of
# flops, the first and last stay where they are and the flops between them
# are put in order leaf by leaf, so that a chain changes leaf about once per
# cluster. Chain membership and lengths stay.

source $flow_root/scripts/scan_trace.tcl
array unset ::scan_clock_cache
set reorder_block [ord::get_db_block]
set reorder_dbu [$reorder_block getDbUnitsPerMicron]

# Return the centre of an instance in microns
proc reorder_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::reorder_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::reorder_dbu}]]
}

# Return the members of a list in nearest-neighbour order from a point
# Members are lists of instance, x and y.
proc reorder_nearest {members x y} {
    set order {}
    while {[llength $members]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach member $members {
            set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set chosen [lindex $members $best]
        lappend order $chosen
        set members [lreplace $members $best $best]
        set x [lindex $chosen 1]
        set y [lindex $chosen 2]
    }
    return $order
}

# Return the leaf net of a flop's clock pin
proc reorder_leaf {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

# Count the hops between leaf nets and the wire of a run, in microns
proc reorder_measure {run} {
    set hops 0
    set wire 0.0
    set previous ""
    foreach member $run {
        if {$previous ne ""} {
            if {[reorder_leaf [lindex $member 0]] ne [reorder_leaf [lindex $previous 0]]} {
                incr hops
            }
            set wire [expr {$wire + abs([lindex $member 1] - [lindex $previous 1]) + abs([lindex $member 2] - [lindex $previous 2])}]
        }
        set previous $member
    }
    return [list $hops $wire]
}

# Put the inner flops of one run in order and reconnect their scan inputs
proc reorder_run {run} {
    set first [lindex $run 0]
    set last [lindex $run end]
    set inner [lrange $run 1 end-1]

    # Group the inner flops by leaf, the first flop's leaf first and the
    # last flop's leaf last
    set groups {}
    foreach member $inner {
        dict lappend groups [reorder_leaf [lindex $member 0]] $member
    }
    set first_leaf [reorder_leaf [lindex $first 0]]
    set last_leaf [reorder_leaf [lindex $last 0]]
    set x [lindex $first 1]
    set y [lindex $first 2]
    set order [list $first]
    if {[dict exists $groups $first_leaf]} {
        set members [reorder_nearest [dict get $groups $first_leaf] $x $y]
        lappend order {*}$members
        set x [lindex $members end 1]
        set y [lindex $members end 2]
        dict unset groups $first_leaf
    }
    set closing {}
    if {[dict exists $groups $last_leaf]} {
        set closing [dict get $groups $last_leaf]
        dict unset groups $last_leaf
    }

    # Visit the other leaves, the one with the nearest flop next
    while {[dict size $groups]} {
        set best ""
        set best_distance Inf
        dict for {leaf members} $groups {
            foreach member $members {
                set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        set members [reorder_nearest [dict get $groups $best] $x $y]
        lappend order {*}$members
        set x [lindex $members end 1]
        set y [lindex $members end 2]
        dict unset groups $best
    }
    if {[llength $closing]} {
        lappend order {*}[lreverse [reorder_nearest $closing [lindex $last 1] [lindex $last 2]]]
    }
    lappend order $last

    # Reconnect each scan input to the output of the flop before it
    set previous ""
    foreach member $order {
        set inst [lindex $member 0]
        if {$previous ne ""} {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect [[$previous findITerm QN] getNet]
        }
        set previous $inst
    }
    return $order
}

# Cut each chain into runs of flops that hop straight from QN to SI
set runs {}
foreach traced [scan_trace_block $reorder_block] {
    if {[dict get $traced error] ne ""} {
        fail "chain [dict get $traced out] is broken before reordering: [dict get $traced error]"
    }
    set run {}
    foreach stage [dict get $traced stages] {
        lassign $stage kind name master inner domain inverters
        set inst [$reorder_block findInst $name]
        set direct 0
        if {$kind eq "flop" && [llength $run] && $inverters == 0} {
            set previous [lindex $run end 0]
            set direct [expr {[[$inst findITerm SI] getNet] eq [[$previous findITerm QN] getNet]
                && [scan_domain_of $inst] eq [scan_domain_of $previous]}]
        }
        if {!$direct} {
            if {[llength $run] > 3} {
                lappend runs $run
            }
            set run {}
        }
        if {$kind eq "flop"} {
            lappend run [list $inst {*}[reorder_centre $inst]]
        }
    }
    if {[llength $run] > 3} {
        lappend runs $run
    }
}

# Reorder every run
set hops_before 0
set hops_after 0
set wire_before 0.0
set wire_after 0.0
foreach run $runs {
    lassign [reorder_measure $run] hops wire
    incr hops_before $hops
    set wire_before [expr {$wire_before + $wire}]
    lassign [reorder_measure [reorder_run $run]] hops wire
    incr hops_after $hops
    set wire_after [expr {$wire_after + $wire}]
}

# Check the chains again
set faults {}
foreach traced [scan_trace_block $reorder_block] {
    lappend faults {*}[scan_chain_faults $traced]
}
if {[llength $faults]} {
    fail "reordered chains are faulty:\n[join [lrange $faults 0 19] \n]"
}
step [format "reordered %d runs: leaf changes %d to %d, chain wire %.2f to %.2f mm" \
    [llength $runs] $hops_before $hops_after [expr {$wire_before / 1000}] [expr {$wire_after / 1000}]]
