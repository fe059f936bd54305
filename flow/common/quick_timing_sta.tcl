# Quick setup timing at the slow corner

foreach lib $::env(QT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(QT_NETLIST)
link_design $::env(QT_TOP)

# Count cells
set cells [get_cells -hierarchical *]
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set registers [all_registers -cells]
set slvt [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]
puts "quick_timing: [llength $cells] cells, [llength $registers] registers, [llength $macros] macros"
if { [llength $cells] > 0 } {
  puts [format "quick_timing: SLVT %d cells, %.1f%%" [llength $slvt] [expr 100.0 * [llength $slvt] / [llength $cells]]]
}

# Clock every register on one ideal clock
set period $::env(QT_PERIOD)
set clock_port [get_ports -quiet clk]
if { [llength $clock_port] == 1 } {
  create_clock -name clk -period $period $clock_port
} else {
  puts "quick_timing: no port clk, using a clock on every register clock pin"
  create_clock -name clk -period $period [all_registers -clock_pins]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Ports count from the clock edge, so port paths get the whole period
set inputs [lsearch -all -inline -not [all_inputs] [get_ports -quiet clk]]
if { [llength $inputs] > 0 } {
  set_input_delay 0 -clock clk $inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
}
if { [llength [all_outputs]] > 0 } {
  set_output_delay 0 -clock clk [all_outputs]
  set_load 5 [all_outputs]
}

puts "quick_timing: worst setup paths at $period ps, slow corner, ideal clock, no wires"
report_checks -path_delay max -group_path_count $::env(QT_PATHS) -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
puts "quick_timing: endpoints failing setup: [sta::endpoint_violation_count max]"
