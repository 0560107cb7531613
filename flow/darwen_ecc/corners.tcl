# Darwen-ECC stages after placement

source [file join [file dirname [info script]] setup.tcl]

set timing_corners {slow fast}
set mode_names {func shift capture bist}
set report_dir $build_dir/reports
file mkdir $report_dir

# Open a stage database with timing at the slow and fast corners
# The database already holds the LEFs, so only Liberty is read. The
# partition view of each corner must exist, since its pins carry the bus
# and port paths that the repair works on.
proc open_stage {path} {
    if {![file exists $path]} {
        fail "no database at $path"
    }
    step "opening [file tail $path]"
    read_db $path
    source $::kit_dir/liberty_suppressions.tcl
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        foreach lib [kit_liberty $corner] {
            read_liberty -corner $corner $lib
        }
        set view [dict get $::partition_liberty $corner]
        if {![file exists $view]} {
            fail "no $corner Liberty for $::partition_master at $view"
        }
        read_liberty -corner $corner $view
    }
    set_dont_use [get_lib_cells $::kit_dont_use]
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
    return [ord::get_db_block]
}

# Read the constraints of one mode
# With free_test set, test_mode and scan_en lose their case analysis, so
# that repair sees the scan and bypass paths of every mode at once.
proc read_mode {mode {free_test 0}} {
    set ::clock_tree_built 1
    read_sdc $::flow_root/constraints/$::design/$mode.sdc
    if {$free_test} {
        unset_case_analysis [get_ports {test_mode scan_en}]
    }
}

# Let the west-zone fence adopt the cells that landed inside it
# Tree and repair buffers join no group, and the legalizer cannot place a
# cell of no group inside an exclusive fence.
proc adopt_fence_cells {block} {
    set region [$block findRegion west_zone]
    if {$region eq "NULL"} {
        return 0
    }
    set group [$block findGroup west_zone]
    set fence [lindex [$region getBoundaries] 0]

    # Find the west channel below its rows
    # A cell there has no legal site nearer than the fence, so it joins it,
    # and so does a cell that the tree builder put west of the die edge.
    set channel_east ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$channel_east eq "" || [$box xMin] < $channel_east} {
                set channel_east [$box xMin]
                set channel_bottom [$box yMin]
                set channel_top [expr {[$box yMax] - [ord::microns_to_dbu $::channel_open_height]}]
            }
        }
    }

    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside [expr {$x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]}]
        if {$channel_east ne "" && $x <= $channel_east && $y >= $channel_bottom && $y <= $channel_top} {
            set inside 1
        }
        if {$inside} {
            $group addInst $inst
            incr adopted
        }
    }
    return $adopted
}

# Read setup and hold slack at each corner, in ps
proc corner_slacks {} {
    set figures {}
    foreach corner $::timing_corners {
        set scene [sta::find_scene $corner]
        dict set figures $corner wns [sta::format_time [sta::worst_slack_scene $scene max] 1]
        dict set figures $corner tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
        dict set figures $corner hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
    }
    return $figures
}

# Count the markers in a router report
proc count_markers {path} {
    if {![file exists $path]} {
        fail "no router report at $path"
    }
    set in [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    return $count
}

# List what enters the fuse keep-out
# Instances and pins are read from the database, and wires, vias and
# supply shapes from the DEF by their path points. A wire can only reach
# the corner box by ending inside it, so its points are enough.
proc keepout_intruders {block def_path} {
    set figures [read_figures $::build_dir/floorplan.txt]
    set die [$block getDieArea]
    set x0 [ord::microns_to_dbu [dict get $figures keepout_x0_um]]
    set y0 [ord::microns_to_dbu [dict get $figures keepout_y0_um]]
    set x1 [$die xMax]
    set y1 [$die yMax]
    set found {}

    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box yMin] < $y1} {
            lappend found "instance [$inst getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMax] > $x0 && [$box yMax] > $y0} {
                    lappend found "pin [$bterm getName]"
                }
            }
        }
    }

    # Read the routed and supply nets' points
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set in [open $def_path]
    set section ""
    set net ""
    set def_units 1.0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*UNITS DISTANCE MICRONS\s+(\d+)} $line -> units]} {
            set def_units [expr {$scale / $units}]
        } elseif {[regexp {^\s*(SPECIALNETS|NETS)\s+\d+} $line -> name]} {
            set section $name
            continue
        } elseif {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
            set section ""
        }
        if {$section eq ""} {
            continue
        }
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set net $name
            set last_x 0
            set last_y 0
        }
        foreach {whole x y} [regexp -all -inline {\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)} $line] {
            if {$x eq "*"} {
                set x $last_x
            }
            if {$y eq "*"} {
                set y $last_y
            }
            set last_x $x
            set last_y $y
            set px [expr {$x * $def_units}]
            set py [expr {$y * $def_units}]
            if {$px > $x0 && $py > $y0 && $px < $x1 && $py < $y1} {
                lappend found [format "%s wire of %s at %.3f %.3f" [string tolower $section] $net [expr {$px / $scale}] [expr {$py / $scale}]]
            }
        }
    }
    close $in
    return [lsort -unique $found]
}

# Stop on a supply pin that is on no net
proc check_supply_pins {block} {
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $loose]} {
        fail "[llength $loose] supply pins are on no net, for example [lrange $loose 0 4]"
    }
}
