# Routed-database ECO
#
# Runs in the flow's environment (make run RUN_SCRIPT=... FLOW_VARIANT=eco)
# on a copy of a routed database, and writes the variant's 6_1_fill.odb and
# .sdc, from which the flow's own final report and GDS steps follow.
# Only new and resized cells move, and only their nets are routed again.
#
# ECO_SOURCE holds the routed results (6_final.odb, .sdc and .spef).

source $::env(SCRIPTS_DIR)/load.tcl
foreach suffix {odb sdc} {
  file copy -force $::env(ECO_SOURCE)/6_final.$suffix $::env(RESULTS_DIR)/5_eco_in.$suffix
}
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]

# Read the extracted parasitics at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
source $::env(MDX_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Record the cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -violators

remove_fillers
global_route -start_incremental

# Give each macro on a register leaf a clock buffer of its own at its pins
# A macro far from the nearest ungated leaf put up to 78 um of wire on that
# leaf, and the registers on it saw 185 ps of clock slew at TT. The new
# buffer hangs on the leaf's own input net, so the macro stays at the leaf's
# level of the tree.
set clock_nets {}
set macro_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" || ![string match clknet_leaf* [$net getName]] } {
      continue
    }
    dict lappend pins [$net getName] $iterm
  }
  dict for {leaf iterms} $pins {
    set leaf_net [$block findNet $leaf]
    set driver ""
    foreach iterm [$leaf_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set parent [[$driver findITerm A] getNet]
    set box [[lindex $iterms 0] getBBox]
    set name eco_clkbuf_$macro_buffers
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    $buffer setLocation [expr { [$box xMin] - 2000 }] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach changed_net [list $leaf_net $parent $net] {
      dict set clock_nets [$changed_net getName] $changed_net
    }
    incr macro_buffers
    puts "eco: [$inst getName] off $leaf onto $name from [$parent getName]"
  }
}
global_connect
puts "eco: $macro_buffers macro clock buffers"

# Buffer each output port that a register drives directly
# Scan stitching moves scan_out onto the last flip-flop of its chain after
# the flow's port buffers are placed.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if { [regexp {^(DFF|SDF)} $driver] } {
    set location [lrange [$bterm getFirstPinLocation] 1 2]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name eco_port_[regsub -all {[][]} [$bterm getName] _] \
      -location [list [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]]
    incr port_buffers
  }
}
puts "eco: $port_buffers output ports given a buffer"

# Repair slew, setup and hold on the extracted wires
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Legalise only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
# Keep a site free on each side of a moved cell
# A new cell abutting a scan flip-flop took the only access point of its SE
# pin, and the router stopped (DRT-1231).
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells new or resized"

# Route again every net of a changed cell
set nets $clock_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}

# Nets on an instance and on its neighbours within 3 um in its row
proc eco_nets_around { block inst } {
  set found {}
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { abs([$other_box yMin] - [$box yMin]) > 300 || [$other_box xMax] < [$box xMin] - 3000 || [$other_box xMin] > [$box xMax] + 3000 } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set found [$net getName] $net
      }
    }
  }
  return $found
}

proc eco_destroy_wires { nets } {
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

eco_destroy_wires $nets
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb

# Route, and route again around every pin left without access
# Existing wires of untouched nets can cover the only access point of a pin
# that the full route had reached first (DRT-1231). The pins are read from
# this run's log, and their nets and their neighbours' are routed again.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 } message] } {
    break
  }
  if { $attempt >= 4 || ![string match *DRT-1231* $message] } {
    error $message
  }
  set log [open $log_file]
  set text [read $log]
  close $log
  set again {}
  foreach {match name} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $text] {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      set again [dict merge $again [eco_nets_around $block $inst]]
    }
  }
  if { [dict size $again] == 0 } {
    error $message
  }
  puts "eco: route attempt $attempt stopped on a pin without access; [dict size $again] nets routed again"
  eco_destroy_wires $again
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
