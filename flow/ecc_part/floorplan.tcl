# ecc_part floorplan

source [file join [file dirname [info script]] setup.tcl]

# Snap a coordinate down to a grid, in microns
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place one macro at a snapped lower-left corner and fix it
proc put_macro {inst x y orient} {
    set x [snap $x $::placement_grid_x]
    set y [snap $y $::placement_grid_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Read the netlist
step "reading $synth_netlist"
read_kit_lefs
read_kit_liberty slow
read_verilog $synth_netlist
link_design $design
read_constraints func

# Find the macros
set ram [instances_of fakeram_256x64]
set regfiles [instances_of fakeregfile_64x64]
if {[llength $ram] != 1 || [llength $regfiles] != 9} {
    fail "expected one fakeram_256x64 and nine fakeregfile_64x64, found [llength $ram] and [llength $regfiles]"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ram_master [$ram getMaster]
set rf_master [[lindex $regfiles 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set rf_width [expr {double([$rf_master getWidth]) / $dbu}]
set rf_height [expr {double([$rf_master getHeight]) / $dbu}]

# Size the core from the synthesized area
set areas [area_by_kind]
set placed_area [expr {[dict get $areas cells] + [dict get $areas macros]}]
set core_area [expr {$placed_area / $core_utilization}]
if {$macro_arrangement eq "band"} {
    # The band takes 72 um of height, and the logic above and below it
    # needs about as much again, which gives a core 1.38 times as tall as wide.
    set core_height [expr {sqrt($core_area * 1.38)}]
} else {
    # Each side column stacks five macros with spacing between them, under
    # the north channel.
    set core_height [expr {$ram_height + 4 * $rf_height + 5 * $macro_spacing + $macro_north_channel}]
}
set core_height [expr {ceil($core_height / $placement_grid_y) * $placement_grid_y}]
set core_width [expr {ceil($core_area / $core_height / $placement_grid_x) * $placement_grid_x}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
step [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" [dict get $areas cells] [dict get $areas macros] $core_width $core_height]

# Create the rows and tracks
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set center_x [expr {($core_left + $core_right) / 2}]
set center_y [expr {($core_bottom + $core_top) / 2}]

# Place the macros
# A regfile's pins all sit on its left edge, so pairs face each other
# across a shared channel: the western one mirrored (MY), the eastern one
# upright (R0). The RAM and the mask regfile face west into open rows.
set pair_width [expr {2 * $rf_width + $macro_channel}]
if {$macro_arrangement eq "band"} {
    step "placing the macro band"
    set band_width [expr {$ram_width + $macro_spacing + 2 * $pair_width + $macro_spacing}]
    set band_right [expr {$center_x + $band_width / 2}]
    set pair_lefts [list [expr {$band_right - 2 * $pair_width - $macro_spacing}] [expr {$band_right - $pair_width}]]
    set north_y [expr {ceil(($center_y + $macro_spacing / 2) / $placement_grid_y) * $placement_grid_y}]
    set south_y [expr {$north_y - $macro_spacing - $rf_height}]

    # North row: mode table RAM and data regfiles 1 to 4
    put_macro $ram [expr {[lindex $pair_lefts 0] - $macro_spacing - $ram_width}] $north_y R0
    foreach index {0 1} left $pair_lefts {
        put_macro [lindex $regfiles [expr {2 * $index}]] $left $north_y MY
        put_macro [lindex $regfiles [expr {2 * $index + 1}]] [expr {$left + $rf_width + $macro_channel}] $north_y R0
    }

    # South row: mask regfile and data regfiles 5 to 8
    put_macro [lindex $regfiles 8] [expr {[lindex $pair_lefts 0] - $macro_spacing - $rf_width}] $south_y R0
    foreach index {0 1} left $pair_lefts {
        put_macro [lindex $regfiles [expr {4 + 2 * $index}]] $left $south_y MY
        put_macro [lindex $regfiles [expr {5 + 2 * $index}]] [expr {$left + $rf_width + $macro_channel}] $south_y R0
    }
} else {
    step "placing the macro side columns"
    set west_height [expr {$ram_height + 4 * $rf_height + 4 * $macro_spacing}]
    set east_height [expr {5 * $rf_height + 4 * $macro_spacing}]

    # West column faces east: the RAM on top, then data regfiles 1 to 4
    set column_top [expr {$core_top - $macro_north_channel}]
    set y [expr {$column_top - $ram_height}]
    put_macro $ram $core_left $y MY
    foreach inst [lrange $regfiles 0 3] {
        set y [expr {$y - $macro_spacing - $rf_height}]
        put_macro $inst $core_left $y MY
    }

    # East column faces west: data regfiles 5 to 8, then the mask regfile
    set y [expr {$column_top - ($west_height - $east_height) / 2}]
    foreach inst [lrange $regfiles 4 8] {
        set y [expr {$y - $rf_height}]
        put_macro $inst [expr {$core_right - $rf_width}] $y R0
        set y [expr {$y - $macro_spacing}]
    }
}
check_macros

# Insert taps and cut rows around the macros
step "inserting taps"
tapcell -distance $tap_distance \
    -tapcell_master [kit_cell TAPCELL] \
    -endcap_master [kit_cell TAPCELL] \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Place the pins by side and column
step "placing pins"
constrain_pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks

# Record the starting figures
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area_um [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
write_figures $build_dir/floorplan.figures [list \
    arrangement $macro_arrangement \
    core_width_um [format %.3f $core_width] \
    core_height_um [format %.3f $core_height] \
    cell_area_um2 [format %.1f [dict get $areas cells]] \
    macro_area_um2 [format %.1f [dict get $areas macros]] \
    start_utilization_pct [format %.2f [expr {100 * $placed_area / $core_area_um}]]]

save_stage floorplan
