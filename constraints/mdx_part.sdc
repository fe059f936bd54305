# Girder-MDX partition constraints
# Times in ps, capacitances in fF

# Mode
# Sign-off sets SIGNOFF_MODE (and MDX_MODE) to func or shift. The
# implementation flow sets neither and gets func timing with scan_en left
# free, so that the scan shift paths are timed at the func period and get
# hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set in_flow 0
} elseif {[info exists ::MDX_MODE]} {
  set mode $::MDX_MODE
  set in_flow 0
} else {
  set mode func
  set in_flow 1
}
if {$mode ni {func shift}} {
  error "mdx_part.sdc: unknown mode $mode"
}

# Clock clk
if {$mode eq "func"} {
  set clk_period 943
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros' Liberty is one typical view for every corner, so their own
# delays get 10% instead of the 5% above.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Test mode
# Case analysis: test_mode blocks the macros' chip enables, scan_en selects
# the scan input of every scan flip-flop and opens every clock gate.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  if {!$in_flow} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every data input goes straight into its pin register and every output
# leaves one, so the partition needs only the wire from the pin to the
# register and its setup time. The top gets 700 ps of the 943 ps for its
# station and the wire along the spine. Hold needs no budget at the top, so
# the minimum is 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n in_* seq_* ph_* cfg_*}]
set data_outputs [get_ports {out_* st_*}]
set_input_delay {*}$outside -max 700 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 700 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan ports
# As at the top, the scan ports get half the clock period outside.
set test_half [expr {$clk_period / 2.0}]
if {$mode eq "func" && $in_flow} {
  set scan_inputs [get_ports {scan_in[*] scan_en}]
} else {
  set scan_inputs [get_ports {scan_in[*]}]
}
set_input_delay {*}$outside -max $test_half $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $test_half [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
