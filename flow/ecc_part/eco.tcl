# ecc_part timing ECO

source [file join [file dirname [info script]] setup.tcl]

# Read the routed design with sign-off's parasitics
open_stage route {slow fast}
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} {
    read_spef -corner $corner $flow_root/build/signoff/ecc_part/parasitics/$corner.spef
}

# Open the routing to incremental changes
remove_fillers
global_route -start_incremental

# Repair what sign-off still misses
step "repairing timing"
repair_timing -setup -hold -hold_margin 8

# Place the new cells, reroute and refill
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/reports/eco_drc.rpt -verbose 0
filler_placement [list [kit_cell FILLERxp5] [kit_cell FILLER] [kit_cell DECAPx1] [kit_cell DECAPx2] [kit_cell DECAPx4] [kit_cell DECAPx10]]
global_connect
check_supplies
save_stage eco
