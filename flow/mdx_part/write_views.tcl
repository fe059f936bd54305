# Partition views for the top

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
puts "views: corner $corner from $::env(VIEW_ODB)"

# Read one corner's libraries, then the placed database
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Copy the constraints without their driving cells
# write_timing_model counts an input's driving cell into every arc from that
# port, the clock's included, and the top times its own drivers. The copy
# goes to the work folder and is read in place of the flow's constraints.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set dropped [regsub -all -line {^[ \t]*set_driving_cell([^\n]*\\\n)*[^\n]*} $sdc_text "" sdc_text]
if { $dropped == 0 } {
  error "views: no set_driving_cell in $::env(VIEW_SDC); check the constraints before writing views"
}
set sdc_copy [file join $::env(VIEW_WORK_DIR) mdx_part_views.sdc]
file mkdir [file dirname $sdc_copy]
set sdc_out [open $sdc_copy w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
puts "views: $dropped set_driving_cell line(s) left out of $sdc_copy"

# Take the routed parasitics, or estimate wires from the placement
set tree_built [expr { [info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE) == 1 }]
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) != "" } {
  read_spef $::env(VIEW_SPEF)
  puts "views: parasitics from $::env(VIEW_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { $tree_built } {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
  puts "views: parasitics estimated from the placement"
}
# Propagate the clock through the built tree
# With clock_tree_built set, the port budgets count from the registers' mean
# arrival, as in the flow after the tree.
if { $tree_built } {
  set ::clock_tree_built 1
}
read_sdc $sdc_copy
if { $tree_built } {
  set_propagated_clock [all_clocks]
  puts "views: clock propagated through the tree"
}

# Write the timing model
# The source latency is zeroed, because the model would otherwise carry it
# into every arc.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set lib_file [file join $view_dir mdx_part_$corner.lib]
write_timing_model -library_name mdx_part_$corner -cell_name mdx_part $lib_file

# Turn the supply pins into pg_pins
# write_timing_model lists VDD and VSS as signal inputs, which Yosys then
# gives the black box as ports that the top's RTL leaves open.
set lib_in [open $lib_file]
set lib_text [read $lib_in]
close $lib_in
set supplies 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\}"
  set replacement "pg_pin(\"$net\") \{\n      pg_type : $type;\n      voltage_name : \"$net\";\n    \}"
  incr supplies [regsub $pattern $lib_text $replacement lib_text]
}
if { $supplies != 2 } {
  error "views: found $supplies of the two supply pins in $lib_file"
}

# Zero the clock tree arcs before the tree is built
# Without a tree they hold the bare clock net's wire delay (several ns),
# which the top adds to every arc at clk even with ideal clocks. With the
# tree they carry its insertion delay, which the top's tree allows for.
set tree_arcs 0
set tree_pattern {(timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([-0-9.]+)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([-0-9.]+)}
foreach bound {min max} {
  set pattern [string map [list BOUND $bound] $tree_pattern]
  if { ![regexp $pattern $lib_text -> head rise middle fall] } {
    continue
  }
  incr tree_arcs
  if { $tree_built } {
    puts "views: ${bound}_clock_tree_path $rise / $fall ps"
  } else {
    puts "views: ${bound}_clock_tree_path $rise / $fall ps set to 0"
    regsub $pattern $lib_text {\10.00000\30.00000} lib_text
  }
}
if { $tree_arcs != 2 } {
  error "views: found $tree_arcs of the two clock tree arcs in $lib_file"
}
set lib_out [open $lib_file w]
puts -nonewline $lib_out $lib_text
close $lib_out
puts "views: wrote $lib_file"

# Record the registers' mean clock arrival, which the top's trunk meets
if { $tree_built } {
  set arrival [mean_clock_arrival clk]
  set arrival_file [file join $view_dir mdx_part_$corner.arrival]
  set arrival_out [open $arrival_file w]
  puts $arrival_out [format %.1f $arrival]
  close $arrival_out
  puts "views: mean register arrival [format %.1f $arrival] ps"
}

# Write the abstract once, from the slow session
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) == 1 } {
  set lef_file [file join $view_dir mdx_part.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "views: wrote $lef_file"
}
