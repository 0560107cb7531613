# Darwen-ECC top settings

if {![info exists ::env(DESIGN)]} {
    set ::env(DESIGN) darwen_ecc
}
source [file join [file dirname [info script]] .. lib common.tcl]

set top_netlist $build_dir/synth/$design.v
set top_sdc $flow_root/constraints/$design/func.sdc

# Partition views
# PARTITION_LEF names another copy of the abstract. Without its Liberty a
# stage stops, unless PARTITION_UNTIMED=1 accepts untimed partition paths
# for floorplan work.
set partition_master ecc_part
set partition_views $flow_root/build/$partition_master/views
set partition_lef $partition_views/$partition_master.lef
if {[info exists ::env(PARTITION_LEF)]} {
    set partition_lef [file normalize $::env(PARTITION_LEF)]
}
set partition_liberty {}
foreach {corner tag} $kit_corners {
    dict set partition_liberty $corner $partition_views/${partition_master}_$tag.lib
}

# Floorplan
set core_margin 0.54
set west_zone_width 45.0
set partition_channel 10.0
# The east zone is 1 um wider than the fuse keep-out, so that the channel
# from partition 7 to the keep-out stays under 12 um.
set east_zone_width 41.0
set south_band_height 4.32
set north_strip_height 29.97
set fuse_keepout_size 40.0
set partition_count 8
set channel_open_height 10.8

# Pins
set edge_pin_depth 0.3
set horizontal_pin_layer M4

# Routing
# The router takes the clock layers only for clock nets that drive no
# register, which are the trunk and the upper levels of the trees. M5 to M7
# leave M6 as their one horizontal layer, so that every trunk segment has
# the same resistance. With M4 allowed, run T21 put some segments on M4 and
# others on M6, and the pins came 65 ps apart at SS.
set signal_layers {M2 M7}
set clock_layers {M5 M7}
set supply_layers {M8 M9}

# Power grid
set bump_pitch 50.0
set bump_width 16.0
# A VDD strap sits this far east of its VSS strap: 2.0 um straps, 1.0 um apart
set m9_pair_step 3.0

# Placement
# The top's own cells fill about 5% of its area. At a target of 0.55 the
# west-zone units packed into the fence's east third at about 50% and
# overflowed the global route at its edge, so the placer spreads them more.
set place_density 0.30

# Read the technology, cells and partition abstract
proc read_libraries {corner} {
    read_lef [kit_tech_lef]
    foreach lef [kit_cell_lefs] {
        read_lef $lef
    }
    read_lef $::partition_lef
    foreach lib [kit_liberty $corner] {
        read_liberty $lib
    }
    set view [dict get $::partition_liberty $corner]
    if {[file exists $view]} {
        read_liberty $view
    } elseif {[info exists ::env(PARTITION_UNTIMED)] && $::env(PARTITION_UNTIMED)} {
        step "no $corner Liberty for $::partition_master, so its paths are not timed"
    } else {
        fail "no $corner Liberty for $::partition_master at $view"
    }
}

# Set wire parasitics for estimates
proc set_wire_parasitics {} {
    source $::kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Save a stage and its picture
# One pixel per micron keeps the picture under 200 kB. A heatmap can be
# named to show cells or wires, which are too small to draw at that scale.
proc save_stage {name {heatmap ""}} {
    write_db $::build_dir/$name.odb
    set options {}
    if {$heatmap ne ""} {
        lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
        lappend options -display_option [list "Heat Maps/$heatmap" true]
    }
    save_image -resolution 1.0 {*}$options $::build_dir/$name.png
    step "wrote $::build_dir/$name.odb and $name.png"
}

# Place the bumps on the M9 straps
# The pads lie on one 50 um lattice, VDD and VSS alternating along each row
# and column. Every lattice column sits between a VSS strap and the VDD
# strap 3 um east of it, so each pad lands on a strap of its own rail. The
# rows are centred on the straps' length, and no pad touches the fuse
# keep-out. Each site is returned as its pad centre, the centre of its
# strap and the strap's ends, in microns.
proc bump_sites {block} {
    set figures [read_figures $::build_dir/floorplan.txt]
    set keepout_x0 [dict get $figures keepout_x0_um]
    set keepout_y0 [dict get $figures keepout_y0_um]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                    continue
                }
                set x [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
                dict lappend straps $net [list $x [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
            }
        }
    }
    if {[dict size $straps] != 2} {
        fail "no M9 straps on [expr {[dict exists $straps VDD] ? "VSS" : "VDD"}]"
    }

    # Pair each lattice column's VSS strap with its VDD strap
    set vss_straps [lsort -real -index 0 [dict get $straps VSS]]
    set first_x [lindex $vss_straps 0 0]
    set columns {}
    foreach strap $vss_straps {
        lassign $strap x bottom top
        set steps [expr {($x - $first_x) / $::bump_pitch}]
        if {abs($steps - round($steps)) > 0.001} {
            continue
        }
        set partner [lsearch -inline -real -index 0 [dict get $straps VDD] [expr {$x + $::m9_pair_step}]]
        if {$partner eq ""} {
            fail "no VDD strap $::m9_pair_step um east of the VSS strap at x $x"
        }
        lappend columns [list $x [lindex $partner 0] $bottom $top]
    }

    # Centre the rows and alternate the rails
    set bumps {}
    set column_index -1
    foreach column $columns {
        incr column_index
        lassign $column vss_x vdd_x bottom top
        set pad_x [expr {($vss_x + $vdd_x) / 2}]
        set rows [expr {int(floor(($top - $bottom - $::bump_width) / $::bump_pitch)) + 1}]
        set first_y [expr {($bottom + $top) / 2 - ($rows - 1) * $::bump_pitch / 2}]
        for {set row 0} {$row < $rows} {incr row} {
            set y [format %.3f [expr {$first_y + $row * $::bump_pitch}]]
            if {$pad_x + $::bump_width / 2 > $keepout_x0 && $y + $::bump_width / 2 > $keepout_y0} {
                continue
            }
            if {($column_index + $row) % 2 == 0} {
                dict lappend bumps VDD [list $pad_x $y $vdd_x $bottom $top]
            } else {
                dict lappend bumps VSS [list $pad_x $y $vss_x $bottom $top]
            }
        }
    }
    return $bumps
}

# Write the feed points of the bumps as sign-off sources
# Five points along the strap under each pad stand for the pad's width,
# since M9 alone is thin enough for one point to read twice the drop. The
# points of each net are returned as "x y" in microns.
proc write_feed_points {bumps path} {
    set out [open $path w]
    set points_by_net {}
    foreach net {VDD VSS} {
        puts $out "sources.$net = \["
        foreach bump [dict get $bumps $net] {
            lassign $bump pad_x y x bottom top
            set points {}
            foreach offset {-8 -4 0 4 8} {
                set point_y [expr {min(max($y + $offset, $bottom + 0.5), $top - 0.5)}]
                lappend points [format {["M9", %.2f, %.2f]} $x $point_y]
                dict lappend points_by_net $net [format "%.2f %.2f" $x $point_y]
            }
            puts $out "    [join $points {, }],"
        }
        puts $out "\]"
    }
    close $out
    return $points_by_net
}
