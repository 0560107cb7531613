# Darwen-ECC clock trees

source [file join [file dirname [info script]] setup.tcl]
set design_step "$design clock:"

read_libraries slow
read_db $build_dir/place.odb
set block [ord::get_db_block]
read_sdc $top_sdc
set_wire_parasitics
unset_case_analysis [get_ports {test_mode scan_en}]
set report_dir $build_dir/reports
file mkdir $report_dir

# Build the trees
# clk runs as a trunk along the north strip to the eight partition clock
# pins and the top's own registers. The partitions' internal insertion
# delay comes with their Liberty, so the tree builder balances the top's
# registers against it. ring_clk and tck stay in the west zone.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf [kit_cell BUFx12] \
    -buf_list [list [kit_cell BUFx4] [kit_cell BUFx8] [kit_cell BUFx12]] \
    -sink_clustering_enable \
    -balance_levels
set_propagated_clock [all_clocks]
step "trees built, [llength [$block getInsts]] instances"

# Read the budgets again against the built tree
# at_mean_arrival now names a reference register for each clock.
set ::clock_tree_built 1
read_sdc $top_sdc
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# Repair setup, then hold at the slow corner
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Report the trees and timing
report_clock_skew > $report_dir/clock_skew.rpt
report_checks -path_delay max -group_path_count 5 > $report_dir/clock_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/clock_hold.rpt
set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
step "SS after the tree: WNS $wns ps, worst hold $hold ps"
write_figures $build_dir/clock.txt [dict create wns_ps $wns hold_ps $hold]
save_stage clock "Placement Density"
