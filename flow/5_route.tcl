# Perdita-TXS routing

source flow/config.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_stage 4_cts {slow fast}
set_propagated_clock [all_clocks]

# Route globally, then repair on the routed estimate
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -guide_file $build_dir/5_route.guide -congestion_iterations 50
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
# Pad only the ends that miss the hold margin. Without this the repair also
# pads every end that meets it narrowly, against coupling that the sign-off's
# extraction does not add, some 1,300 buffers.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement
global_route -guide_file $build_dir/5_route.guide -congestion_iterations 50

# Route in detail
detailed_route -output_drc $build_dir/5_route_drc.rpt
check_wiring

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_paths_by_group 2000
report_vt_mix

write_stage 5_route
