# Perdita-TXS timing repair after placement

source flow/config.tcl
source flow/common.tcl

read_stage 3_2_trees
set_max_fanout $max_fanout [current_design]

# Repair slews, loads and fanout, which leaves the dont_touch trees as built
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Report timing, and the worst paths grouped by the blocks they start and end in
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_paths_by_group 2000
report_vt_mix

write_stage 3_place
