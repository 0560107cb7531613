# Stray registers on clock trees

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
