# Fillers, supplies and timing after an ECO's routing
#
# Runs in the flow's environment after flow/common/eco_restore.py and writes
# the variant's 6_1_fill.odb and .sdc, from which the flow's own final
# report and GDS steps follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_fix_restored.odb 5_fix_edit.sdc
set block [ord::get_db_block]

if { ![design_is_routed] } {
  utl::error FLW 992 "eco_finish: nets left unrouted"
}
set special 0
foreach net [$block getNets] {
  if { [$net isSpecial] && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    incr special
  }
}
if { $special > 0 } {
  utl::error FLW 996 "eco_finish: $special signal nets still special after the thaw"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before extraction: written after it, in the same
# session, every wire came out without its min-area patches (run top-15's
# fourth trial: 35,966 patches in the restored database, none in this
# step's, and 13,928 Min_Area shapes on M2 at sign-off; the first trial,
# which also extracted before it wrote, had none either)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing on the new routes, as the final report will read it
if { [env_var_exists_and_non_empty RCX_RULES] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_fix.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_fix.spef
  }
  set ::clock_tree_built 1
  source $::env(MDX_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    foreach min_max {max min} {
      set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack]
      set slack [expr { [llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none" }]
      puts "eco_finish: $corner worst $min_max slack $slack ps"
    }
  }
  report_check_types -max_slew -max_capacitance -violators
}
