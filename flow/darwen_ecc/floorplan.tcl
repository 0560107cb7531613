# Darwen-ECC floorplan

source [file join [file dirname [info script]] setup.tcl]
set design_step "$design floorplan:"

# Read the netlist
read_libraries slow
read_verilog $top_netlist
link_design $design
set block [ord::get_db_block]

# Size the block from the partition
set master [[ord::get_db] findMaster $partition_master]
if {$master eq "NULL"} {
    fail "no LEF master for $partition_master"
}
set part_width [ord::dbu_to_microns [$master getWidth]]
set part_height [ord::dbu_to_microns [$master getHeight]]
step "partition $part_width x $part_height um from $partition_lef"

# Place macros on a pitch that both the sites (0.054) and the M5 tracks
# (0.048) divide, so that partition pins and edge pins share tracks.
set column_pitch 0.432
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

set channel [snap $partition_channel $column_pitch]
set part_pitch [snap [expr {$part_width + $channel}] $column_pitch]
set west_zone [snap $west_zone_width $column_pitch]
set core_width [expr {$west_zone + $channel + ($partition_count - 1) * $part_pitch + $part_width + $channel + $east_zone_width}]
set core_width [snap [expr {$core_width + $column_pitch / 2}] $column_pitch]
set core_height [expr {$south_band_height + $part_height + $north_strip_height}]
set core_height [snap [expr {$core_height + $kit_row_height / 2}] $kit_row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set channel_width [expr {$part_pitch - $part_width}]
set east_zone [expr {$core_width - $west_zone - 2 * $channel - ($partition_count - 1) * $part_pitch - $part_width}]
step [format "die %.3f x %.3f um, channels %.3f um, west zone %.3f um, east zone %.3f um" \
    $die_width $die_height $channel_width $west_zone $east_zone]
if {$channel_width > 12.0} {
    fail "channels of $channel_width um are wider than 12 um"
}

# Create the core rows
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# Place the partitions west to east along the south edge
# A channel on each side of the row leaves room for the repeaters and bus
# registers next to the first and last partition.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions [list [$inst getName] $inst]
    }
}
if {[llength $partitions] != $partition_count} {
    fail "found [llength $partitions] instances of $partition_master, expected $partition_count"
}
set part_y [expr {$core_margin + $south_band_height}]
set index 0
foreach entry [lsort -dictionary -index 0 $partitions] {
    lassign $entry name inst
    set part_x [expr {$core_margin + $west_zone + $channel + $index * $part_pitch}]
    place_macro -macro_name $name -location [list $part_x $part_y] -orientation R0
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] placed_x placed_y
    step [format "%s at %.3f %.3f" $name [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y]]
    incr index
}
set strip_bottom [ord::dbu_to_microns [[$inst getBBox] yMax]]

# Block the fuse keep-out on every layer
# No cell, wire or power shape may enter it, so the rows under it are cut
# as well and pdngen sees the obstructions.
set keepout [list [expr {$die_width - $fuse_keepout_size}] [expr {$die_height - $fuse_keepout_size}] $die_width $die_height]
set keepout_dbu [lmap value $keepout {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$keepout_dbu
    }
}
step [format "fuse keep-out from %.3f %.3f to %.3f %.3f" {*}$keepout]

# Fence the west-zone units next to the TAP and ring-in pins
# The registers of the ring node, TAP, register bus root, error log and
# BIST controller go into an exclusive fence, with every gate whose pins
# all stay inside the fence. The bus stage registers stay free,
# so that they spread along the strip, and so do the sweep flags, which
# each take their partition's ready in one cycle.
set west_units {u_ring_node.* u_jtag_tap.* u_reg_bus.* u_error_log.* u_mbist_ctrl.* u_core_reset_sync.* u_ring_reset_sync.*
    access_* log_* bist_start_request* bist_fail_map* tdo*}
set west_free {*stage_* *pipe* *swept*}
set west_members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    set held 0
    foreach pattern $west_units {
        if {[string match $pattern $name]} {
            set held 1
        }
    }
    foreach pattern $west_free {
        if {[string match $pattern $name]} {
            set held 0
        }
    }
    if {$held} {
        dict set west_members $name 1
    }
}
set west_flops [dict size $west_members]

# Give each gate to the side of its nearest registers
# Only the registers were held at first, and the 7,000 gates of the
# west-zone units sat just outside the fence at the strip's west end, so
# 4,400 nets crossed its east edge and the global route overflowed there.
# Each gate now takes the side of the registers or partitions that reach it
# in the fewest gates. Where both sides reach it at once, the side with
# more neighbours wins and an even count stays outside. Clock, reset and
# enable nets over 20 pins carry no vote.
set side {}
set frontier {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $west_members $name]} {
        dict set side $name 1
        lappend frontier $inst
    } elseif {[$master isBlock] || [regexp {^(DFF|SDF|DLL)} [$master getName]]} {
        dict set side $name -1
        lappend frontier $inst
    }
}
while {[llength $frontier]} {
    set votes {}
    foreach inst $frontier {
        set vote [dict get $side [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {![dict exists $side $other_name]} {
                    dict incr votes $other_name $vote
                }
            }
        }
    }
    set frontier {}
    dict for {name vote} $votes {
        dict set side $name [expr {$vote > 0 ? 1 : -1}]
        lappend frontier [$block findInst $name]
    }
}
dict for {name vote} $side {
    if {$vote > 0} {
        dict set west_members $name 1
    }
}

set region [odb::dbRegion_create $block west_zone]
set west_box [lmap value [list $core_margin $core_margin [expr {$core_margin + $west_zone - 1.08}] [expr {$die_height - $core_margin}]] {ord::microns_to_dbu $value}]
odb::dbBox_create $region {*}$west_box
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region west_zone]
dict for {name unused} $west_members {
    $group addInst [$block findInst $name]
}
step "west zone fence holds $west_flops registers and [expr {[dict size $west_members] - $west_flops}] gates"

# Count the nets that cross the fence edge
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set inside 0
    set outside [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[dict exists $west_members [[$iterm getInst] getName]]} {
            incr inside
        } else {
            incr outside
        }
    }
    if {$inside && $outside} {
        incr crossing
    }
}
step "$crossing nets cross the west zone fence"

# Place each partition's own pins straight above or below it
# A port whose net reaches exactly one partition pin goes on the edge
# nearest that pin, at the same x, on the same layer and width.
suppress_message PPL 70
set part_top_dbu [ord::microns_to_dbu $strip_bottom]
set edge_count {north 0 south 0}
set free_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set targets {}
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
            lappend targets $iterm
        }
    }
    if {[llength $targets] != 1} {
        lappend free_ports [$bterm getName]
        continue
    }
    set target [lindex $targets 0]
    set box [$target getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set width [ord::dbu_to_microns [$box dx]]
    set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    if {[$box yMax] >= $part_top_dbu - 1000} {
        set y $die_height
        dict incr edge_count north
    } else {
        set y 0
        dict incr edge_count south
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] \
        -pin_size [list $width $edge_pin_depth] -force_to_die_boundary
}
step "partition ports: [dict get $edge_count north] north, [dict get $edge_count south] south"

# Place the core clock on the north edge above the trunk's root
# The root lies midway between the outermost partition clock pins, so the
# port takes the free M5 track nearest that point and the feed is one
# buffer and a drop through the strip. From the west edge, five repeaters
# added about 280 ps of latency, and the derates on it cost hold margin at
# every port and bus register.
set clock_xs {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
        set box [$iterm getBBox]
        lappend clock_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
if {[llength $clock_xs] != $partition_count} {
    fail "clk reaches [llength $clock_xs] partition clock pins, expected $partition_count"
}
set root_x [expr {([tcl::mathfunc::min {*}$clock_xs] + [tcl::mathfunc::max {*}$clock_xs]) / 2}]
set clock_layer [[ord::get_db_tech] findLayer M5]
set taken {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $clock_layer && [$box yMax] == [[$block getDieArea] yMax]} {
                lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set clearance [expr {4 * [$clock_layer getPitchX]}]
set clock_x ""
foreach track [lsort -command {apply {{a b} {
    expr {abs($a - $::root_x) < abs($b - $::root_x) ? -1 : abs($a - $::root_x) > abs($b - $::root_x) ? 1 : 0}
}}} [[$block findTrackGrid $clock_layer] getGridX]] {
    if {abs($track - $root_x) > 20 * [ord::microns_to_dbu 1.0]} {
        break
    }
    set free 1
    foreach x $taken {
        if {abs($x - $track) < $clearance} {
            set free 0
            break
        }
    }
    if {$free} {
        set clock_x $track
        break
    }
}
if {$clock_x eq ""} {
    fail "no free M5 track within 20 um of the trunk root at x [ord::dbu_to_microns $root_x] um"
}
place_pin -pin_name clk -layer M5 -location [list [ord::dbu_to_microns $clock_x] $die_height] \
    -pin_size [list [ord::dbu_to_microns [$clock_layer getWidth]] $edge_pin_depth] -force_to_die_boundary
step [format "clk on the north edge at x %.3f um, root at x %.3f um" [ord::dbu_to_microns $clock_x] [ord::dbu_to_microns $root_x]]

# Place the remaining ports on the west and east edges
# The core reset enters at the strip, the ring and TAP below it, and the
# ring leaves east under the keep-out.
proc edge_pins {names side top bottom} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set x [expr {$side eq "west" ? 0 : $::die_width}]
    set step [expr {($top - $bottom) / $count}]
    set y [expr {$top - $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $::horizontal_pin_layer -location [list $x $y] \
            -pin_size [list $::edge_pin_depth 0.024] -force_to_die_boundary
        set y [expr {$y - $step}]
    }
}

set west_groups {}
set east_names {}
foreach pattern {rst_n ring_clk ring_rst_n ring_in_* tck trst_n tms tdi tdo tdo_en test_mode scan_en scan_*} {
    foreach name [lsort -dictionary $free_ports] {
        if {[string match $pattern $name] && $name ni $west_groups} {
            lappend west_groups $name
        }
    }
}
foreach name [lsort -dictionary $free_ports] {
    if {$name eq "clk"} {
        continue
    } elseif {[string match ring_out_* $name]} {
        lappend east_names $name
    } elseif {$name ni $west_groups} {
        fail "no edge chosen for port $name"
    }
}
edge_pins $west_groups west [expr {$die_height - 2.0}] 2.0
edge_pins $east_names east [expr {$die_height - $fuse_keepout_size - 5.0}] 5.0
step "edge ports: [llength $west_groups] west, [llength $east_names] east"

# Cut rows around the partitions
cut_rows -halo_width_x 1.08 -halo_width_y 0.54

# Shorten the rows that reach into the keep-out
# cut_rows sees only instances, so these rows are rebuilt to end at the
# keep-out's west side.
set keepout_x0 [lindex $keepout_dbu 0]
set keepout_y0 [lindex $keepout_dbu 1]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($keepout_x0 - $row_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
    }
    incr trimmed
}
step "trimmed $trimmed rows at the keep-out"

# Leave the channels beside the partitions without rows below their tops
# The partitions own every horizontal layer, so a gate or repeater that the
# placer spread into a channel at mid-height reached its neighbours only
# through the strip or over a partition, and those wires overflowed the
# global route around u_part0. Rows stay in the top of each channel for
# the bus registers and their taps, and in the south band.
set gaps {}
set previous_east [lindex $west_box 2]
foreach entry [lsort -dictionary -index 0 $partitions] {
    set box [[lindex $entry 1] getBBox]
    lappend gaps [list $previous_east [$box xMin]]
    set previous_east [$box xMax]
}
set cut_bottom [ord::microns_to_dbu $part_y]
set cut_top [ord::microns_to_dbu [expr {$strip_bottom - $channel_open_height}]]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $cut_bottom || [$box yMax] > $cut_top} {
        continue
    }
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach gap $gaps {
        lassign $gap gap_x0 gap_x1
        set kept {}
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$x1 <= $gap_x0 || $x0 >= $gap_x1} {
                lappend kept $piece
                continue
            }
            if {$x0 < $gap_x0} {
                lappend kept [list $x0 $gap_x0]
            }
            if {$x1 > $gap_x1} {
                lappend kept [list $gap_x1 $x1]
            }
        }
        set pieces $kept
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
        continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set name [$row getName]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece x0 x1
        set first [expr {($x0 - $row_x + $spacing - 1) / $spacing}]
        set sites [expr {($x1 - $row_x) / $spacing - $first}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$index $site [expr {$row_x + $first * $spacing}] $row_y $orient HORIZONTAL $sites $spacing
            incr index
        }
    }
    incr removed
}
step [format "channels without rows from y %.3f to %.3f um, %d rows cut" $part_y [ord::dbu_to_microns $cut_top] $removed]

# Insert taps
tapcell -distance 25 \
    -tapcell_master [kit_cell TAPCELL] \
    -endcap_master [kit_cell TAPCELL] \
    -halo_width_x 1.08 -halo_width_y 0.54

# Record the floorplan figures
write_figures $build_dir/floorplan.txt [dict create \
    die_width_um $die_width die_height_um $die_height \
    partition_width_um $part_width partition_height_um $part_height \
    channel_um $channel_width west_zone_um $west_zone east_zone_um $east_zone \
    south_band_um $south_band_height north_strip_bottom_um $strip_bottom \
    north_strip_top_um [expr {$die_height - $core_margin}] \
    keepout_x0_um [lindex $keepout 0] keepout_y0_um [lindex $keepout 1]]
save_stage floorplan
