# Routed-database ECO
#
# Runs in the flow's environment (make run RUN_SCRIPT=... FLOW_VARIANT=eco)
# on a copy of a routed database, and writes the variant's 6_1_fill.odb and
# .sdc, from which the flow's own final report and GDS steps follow.
# Every change swaps a cell for another threshold flavour of the same cell,
# which has the same footprint and pins, so the routing stays as it is.
# A run that moved and added cells did not converge in detailed routing
# (run part-5, 282 violations when stopped).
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
# The worst setup path as this session sees it: after the swap rounds the
# worst slack read -1176 ps (run part-8) and -1426 ps (a trial on top-13)
# against +13.6 ps in the final report, with no explanation yet
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap input_pins} -digits 2
report_check_types -max_slew -max_capacitance -violators

# The same cell in another threshold flavour, or NULL
proc eco_flavour { master flavour } {
  regsub {_ASAP7_75t_[LRS]L?$} [$master getName] "_ASAP7_75t_$flavour" name
  return [[ord::get_db] findMaster $name]
}

# Speed up the clock buffers whose sinks see a slow edge
# The limit is 60 ps at the typical corner, which read about 12% under the
# slow corner's slew on the routed partition of run part-5. The super-low
# threshold flavour gives a faster edge from the same footprint.
# ECO_CLOCK_SLEW_PS unset leaves the clock buffers as built.
set swapped 0
foreach net [$block getNets] {
  if { ![info exists ::env(ECO_CLOCK_SLEW_PS)] || [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { $pin != "NULL" } {
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
  }
  if { $driver == "" || $worst < $::env(ECO_CLOCK_SLEW_PS) } {
    continue
  }
  set fast [eco_flavour [$driver getMaster] SL]
  if { [regexp {^BUFx} [[$driver getMaster] getName]] && $fast != "NULL" && $fast != [$driver getMaster] } {
    puts "eco: [$driver getName] [[$driver getMaster] getName] to [$fast getName], [format %.1f $worst] ps at its sinks"
    $driver swapMaster $fast
    incr swapped
  }
}
puts "eco: $swapped clock buffers swapped to SLVT"

# Speed up the drivers of data nets whose loads see a slow edge
# Run part-7 missed the 0.32 ns limit by 2.2 ps at one pin (place7094/A at
# SS); the repair before routing had no margin for the routed wire. The
# driver gets the SLVT flavour, unless that leaves its output short of hold.
set data_swapped 0
if { [info exists ::env(ECO_DATA_SLEW_PS)] } {
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if { $pin != "NULL" } {
          set worst [expr { max($worst, [get_property $pin slew_max]) }]
        }
      }
    }
    if { $driver == "" || $worst < $::env(ECO_DATA_SLEW_PS) } {
      continue
    }
    set inst [$driver getInst]
    set old [$inst getMaster]
    set fast [eco_flavour $old SL]
    if { $fast == "NULL" || $fast == $old } {
      puts "eco: [$inst getName] [$old getName] has no faster flavour, [format %.1f $worst] ps at its loads"
      continue
    }
    $inst swapMaster $fast
    set out [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
    set hold [get_property $out slack_min]
    if { $hold < 0 } {
      $inst swapMaster $old
      puts "eco: [$inst getName] kept as [$old getName]: hold [format %.1f $hold] ps as SLVT"
      continue
    }
    puts "eco: [$inst getName] [$old getName] to [$fast getName], [format %.1f $worst] ps at its loads"
    incr data_swapped
  }
}
puts "eco: $data_swapped data net drivers swapped to SLVT"

# Repair setup by threshold swaps along the worst path
# The resizer's own swap move stops on a routed database without global
# routes (a crash in the router's callback), so each round swaps every
# cell of the worst path that is not yet SLVT.
for { set round 1 } { $round <= 50 } { incr round } {
  set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_SLACK_PS) -sort_by_slack -group_path_count 1]
  if { [llength $paths] == 0 } {
    break
  }
  set path [lindex $paths 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" } {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst == "NULL" } {
      continue
    }
    set fast [eco_flavour [$inst getMaster] SL]
    if { $fast != "NULL" && $fast != [$inst getMaster] } {
      $inst swapMaster $fast
      lappend cells [$inst getName]
    }
  }
  puts "eco: round $round, slack [get_property $path slack] ps at [get_full_name [get_property $path endpoint]], [llength $cells] cells to SLVT"
  if { [llength $cells] == 0 } {
    break
  }
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
# The worst setup path as this session sees it: after the swap rounds the
# worst slack read -1176 ps (run part-8) and -1426 ps (a trial on top-13)
# against +13.6 ps in the final report, with no explanation yet
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap input_pins} -digits 2
report_check_types -max_slew -max_capacitance -violators

# Check that no cell changed its footprint
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    utl::error FLW 970 "eco: new cell $name"
  }
  set old [[ord::get_db] findMaster [dict get $before $name]]
  if { $old != [$inst getMaster] } {
    if { [$old getWidth] != [[$inst getMaster] getWidth] || [$old getHeight] != [[$inst getMaster] getHeight] } {
      utl::error FLW 971 "eco: $name changed its footprint"
    }
    incr changed
  }
}
if { [dict size $before] != [llength [$block getInsts]] } {
  utl::error FLW 972 "eco: cells were removed"
}
puts "eco: $changed cells swapped, no cell moved or added"

# Give a cell that shares its name with a net a name of its own
# A Verilog module has one name space for cells and nets: run top-15's
# hold buffers before scan inputs (flow/mdx_top/hold_scan.tcl, since
# changed) named their output nets as themselves, and its netlist stopped
# Yosys in sign-off. Renaming changes no geometry.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] == "NULL" } {
    continue
  }
  set new_name ${name}_cell
  while { [$block findInst $new_name] != "NULL" || [$block findNet $new_name] != "NULL" } {
    append new_name _
  }
  if { ![$inst rename $new_name] } {
    utl::error FLW 973 "eco: $name could not be renamed"
  }
  incr renamed
}
puts "eco: $renamed cells renamed apart from nets of the same name"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
