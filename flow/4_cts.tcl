# Perdita-TXS clock tree and timing repair at both corners

source flow/config.tcl
source flow/common.tcl

read_stage 3_place {slow fast}
set_max_fanout $max_fanout [current_design]

# Build the trees, with clock wires priced as routed on M5
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port delays follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair the clock nets, then setup and hold at both corners
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_paths_by_group 2000
report_vt_mix

write_stage 4_cts
