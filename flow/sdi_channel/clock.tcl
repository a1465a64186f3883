# TREE-AWARE CONSTRAINTS
# Port budgets count from the mean arrival of core_clk at our registers, which
# exists only now that the tree is built. The SDC is read again for that.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/sdi_channel.flow.sdc
estimate_parasitics -placement

# REPAIR
# Setup and hold against propagated clocks at both corners, with scan_en and
# test_mode free so that the shift paths between trees are repaired too.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
