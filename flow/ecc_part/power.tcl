# ecc_part power grid

source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan

# Connect every cell and macro to the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 follow the rows, M5 straps run north to south over the
# macros as well, and the M6 straps cross the whole partition and become the
# supply pins that the top joins.
step "building the grid"
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 rails to dense M5 straps above them
# Each register file draws about 10 mA at the workload, and with only the
# core straps over it that current came up through 14 two-cut M5 to M6
# vias, which dropped 6.3 mV (run S3). The grid's halo is half the
# placement halo, because with the full halo the rail on the row edge
# beside a macro lost its vias to the straps, and a DFI input buffer 7 um
# along that rail dropped 6.2 mV on VSS.
set macro_strap_pitch 1.08
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $kit_macros -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies
save_layout_image $build_dir/power.png
save_stage power
