# Detailed routing of an ECO's touched nets
#
# Runs in the flow's environment after flow/common/eco_freeze.py, on the
# edited database with every untouched net frozen as fixed special shapes,
# so that only the nets the ECO touched are routed, from their guides, as in
# a first routing. Writes 5_fix_routed.odb for flow/common/eco_restore.py.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_fix_frozen.odb 5_fix_edit.sdc

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
# ECO_DRT_END_ITERATION caps each pass: a violation that the router has not
# cleared by then goes to the next pass (flow/common/eco_violations.py).
# Run top-15's first automatic pass still had 2 violations after the 9th
# iteration and kept them to the 64th, at about a minute an iteration.
if { [info exists ::env(ECO_DRT_END_ITERATION)] && $::env(ECO_DRT_END_ITERATION) != "" } {
  lappend additional_args -droute_end_iter $::env(ECO_DRT_END_ITERATION)
} else {
  append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
}
# The pin access of the edit step (flow/common/eco_route.tcl) is reused
detailed_route -output_drc $::env(REPORTS_DIR)/5_fix_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_fix_maze.log -no_pin_access -verbose 1 {*}$additional_args

orfs_write_db $::env(RESULTS_DIR)/5_fix_routed.odb
