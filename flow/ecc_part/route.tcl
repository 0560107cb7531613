# ecc_part routing

source [file join [file dirname [info script]] setup.tcl]

open_stage clock {slow fast}
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route globally, repairing antennas and timing on the routed estimate
step "global route"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 8
repair_antennas -iterations 5

# Route in detail
step "detailed route"
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 0

# Fill the rows and reconnect the supplies
filler_placement [list [kit_cell FILLERxp5] [kit_cell FILLER] [kit_cell DECAPx1] [kit_cell DECAPx2] [kit_cell DECAPx4] [kit_cell DECAPx10]]
global_connect
check_supplies
save_stage route
save_layout_image $build_dir/route.png
