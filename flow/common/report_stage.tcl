# Stage timing report at both corners

# Read the libraries, the database and the constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report slack, cells and the worst paths
puts "report: [file tail $::env(REPORT_ODB)]"
puts "report: setup and hold over both corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "report: failing setup endpoints [sta::endpoint_violation_count max]"
set cells [get_cells *]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
set flops [get_cells -filter "ref_name =~ SDF*"]
puts [format "report: %d cells, %d scan flip-flops, SLVT %.1f%%" [llength $cells] [llength $flops] \
  [expr { 100.0 * [llength $slvt] / [llength $cells] }]]
report_design_area
report_checks -path_delay max -corner slow -group_path_count $::env(REPORT_PATHS) \
  -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# List every failing setup endpoint for the sort by module
report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max 0 -format end
