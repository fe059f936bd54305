# Top clock balance on the global routes
#
# Runs in the flow's environment (make run RUN_SCRIPT=...) between the tree
# and global routing, once a round. Routes the design globally, measures
# each clock chain on the global routes, adds or takes out its delay stages
# (flow/mdx_top/clock_trunk.tcl), or in the last round only holds back early
# port registers, and writes the database without routes.
# On placement parasitics the west zone's registers were balanced within 13
# ps of their partitions, and came out 130 ps later than the east zone's
# once routed (run top-10), because placement does not know on which layers
# the trunk's long wires run.
#
# A session of its own for each round: with the chains changed inside an
# incremental routing, the next timing update stopped with EST-0104
# (inconsistent parasitics state), so the changes are made once the
# measurement is over and the database is written before any more timing.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {BALANCE_IN BALANCE_OUT} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 974 "clock_balance: $name is not set"
  }
}
set ::clock_tree_built 1
file copy -force $::env(MDX_SDC) $::env(RESULTS_DIR)/5_0_balance_in.sdc
load_design $::env(BALANCE_IN) 5_0_balance_in.sdc
source $::env(TOP_DIR)/fastroute.tcl

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

source $::env(TOP_DIR)/clock_trunk.tcl
set arrival_file [open $::env(PART_VIEWS)/mdx_part_slow.arrival]
set part_latency [string trim [read $arrival_file]]
close $arrival_file
set changes [trunk::balance_plan $part_latency none]
# In the last round (BALANCE_TRIM = 1), early port registers get buffers of
# their own, and the chains stay as they are, since the trim is measured
# against the port registers' mean on these routes: in a trial in which the
# same round also took a stage out of the west zone's chain, 265 east zone
# registers were trimmed against a mean that the change then moved.
set trimmed 0
if { [info exists ::env(BALANCE_TRIM)] && $::env(BALANCE_TRIM) } {
  if { [dict size $changes] > 0 } {
    utl::warn FLW 981 "clock_balance: [dict size $changes] chain changes planned in the trim round, not made"
  }
  set changes {}
  set trimmed [trunk::trim_ports]
}
set changed [trunk::balance_apply $changes]
utl::info FLW 967 "clock_balance: $changed chains changed, $trimmed trim buffers added"
if { $changed > 0 || $trimmed > 0 } {
  detailed_placement
  check_placement -verbose
}
orfs_write_db $::env(RESULTS_DIR)/$::env(BALANCE_OUT)
