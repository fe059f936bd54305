# After the clock tree (POST_CTS_TCL, both levels)
# The flow's own repair after the tree is off (SKIP_CTS_REPAIR_TIMING), since
# it would still count the port budgets from the ideal edge.
source $::env(COMMON_DIR)/clock_tree.tcl
mdx_cts_finish
