# Darwen-ECC power grid

source [file join [file dirname [info script]] setup.tcl]
set design_step "$design power:"

read_libraries slow
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and straps
# M5 and M6 stay in the top's own areas, because the partitions own them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Block mesh
# M7 reaches down to the partitions' M6 straps. M9 carries each rail at
# the 50 um bump pitch, VSS half a pitch east of VDD, so that every bump
# lands on its own strap.
set m9_width 1.6
set m9_offset [expr {$bump_pitch / 2 - $core_margin - $m9_width / 2}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
    -pitch $bump_pitch -offset $m9_offset

# Vias
# The cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition grid
# Each partition brings its rails up to M6, and the block's M7 straps
# drop onto them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
    -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Write the bump feed points for sign-off
# Bumps sit on each rail's M9 straps every 50 um in y, VSS offset by half
# a pitch, and none inside the fuse keep-out.
set figures [read_figures $build_dir/floorplan.txt]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set keepout_x0 [dict get $figures keepout_x0_um]
set keepout_y0 [dict get $figures keepout_y0_um]
set sources {VDD {} VSS {}}
foreach {net phase} {VDD 0.5 VSS 1.0} {
    for {set x [expr {$bump_pitch * $phase}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$bump_pitch * $phase}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            if {$x + $bump_width / 2 > $keepout_x0 && $y + $bump_width / 2 > $keepout_y0} {
                continue
            }
            dict lappend sources $net [list M9 $x $y]
        }
    }
}
set out [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
    set points [lmap point [dict get $sources $net] {format {["%s", %.1f, %.1f]} {*}$point}]
    puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
step "[llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS bumps in $build_dir/power_sources.toml"

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
save_stage power
