# Before the clock tree (PRE_CTS_TCL, both levels)
source $::env(COMMON_DIR)/clock_tree.tcl
mdx_cts_prepare
