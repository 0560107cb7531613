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
# M7 reaches down to the partitions' M6 straps. It shares its tracks with
# the top's routing, so it keeps its 0.544 um straps every 5.4 um.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0

# M8 and M9 straps are 2.0 um, the widest that the DRC deck allows (rules
# M8.W.5 and M9.W.5). M8 straps keep the 1.0 um spacing of wide metal. The
# first sits 3.25 um from the die edge to keep the outermost M8 straps of
# each rail inside the M7 straps, which end on the outermost M6 straps. An
# M8 strap beyond them would lengthen the M7 straps into the top's routing.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.6 -offset 2.71

# M9 straps come in VSS and VDD pairs every 12.5 um, 1.0 um apart. Every
# fourth pair carries a column of the 50 um bump lattice between its two
# straps, and the pairs between spread the current north and south, since
# each rail has half of the lattice's bumps. pdngen puts VSS first, centred
# 24.2 um from the die edge. The final stage reads the bump feed points from
# the strap centres, which must stay where signoff/darwen_ecc.toml lists them.
set m9_width 2.0
set m9_offset [expr {24.2 - $core_margin}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pair_step - $m9_width}] \
    -pitch [expr {$bump_pitch / 4}] -offset $m9_offset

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
# drop onto them. The halo is half a row, so that the top's M5 straps reach
# the VSS rail of the first row above and below each partition. With a
# whole row, that rail had no via and dropped 48 mV.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
    -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Write the bumps' feed points for the sign-off configuration
set bumps [bump_sites $block]
write_feed_points $bumps $build_dir/power_sources.toml
step "[llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS bumps in $build_dir/power_sources.toml"
save_stage power
