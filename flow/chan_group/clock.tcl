# Clock tree hook of chan_group: port budgets against the built tree, then repair

# The tree builder leaves port delays counted from the ideal clock. Reading the constraints
# again with the tree in place moves every budget to the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source flow/common/clock_fanout.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
