# Transport bus plan

namespace eval bus_plan {
  # Setup slack every segment keeps at SS in func, 10% of the 943 ps period
  variable budget 94.3
}

# Stations of each group, in order along the transport
proc bus_plan::stations { } {
  set scatter {u_scatter.u_west}
  set gather {}
  for {set part 0} {$part < 8} {incr part} {
    foreach stage {1 2 3} {
      lappend scatter u_scatter.u_in_p${part}_s$stage
      lappend gather u_gather.u_out_p${part}_s$stage
    }
  }
  lappend gather u_gather.u_east
  set broadcast {u_broadcast.u_west}
  for {set pair 0} {$pair < 4} {incr pair} {
    foreach stage {1 2 3} {
      lappend broadcast u_broadcast.u_bc_q${pair}_s$stage
    }
  }
  set credit {}
  foreach stage {1 2 3 4} {
    lappend credit u_gather.u_credit_s$stage
  }
  return [list scatter $scatter broadcast $broadcast gather $gather credit $credit]
}

# Segments as {group name from to query}
# The query restricts the paths by the end station (to), the start station
# (from) or the partition pins they pass (through).
proc bus_plan::segments { } {
  set found {}
  for {set part 0} {$part < 8} {incr part} {
    set station u_scatter.u_in_p${part}_s
    lappend found [list scatter "p$part west-s1" u_scatter.u_west ${station}1 [list to ${station}1]]
    lappend found [list scatter "p$part s1-s2" ${station}1 ${station}2 [list to ${station}2]]
    lappend found [list scatter "p$part s2-s3" ${station}2 ${station}3 [list to ${station}3]]
    lappend found [list scatter "p$part s3-pin" ${station}3 u_part$part [list through "u_part$part/in_*"]]
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set station u_broadcast.u_bc_q${pair}_s
    lappend found [list broadcast "q$pair west-s1" u_broadcast.u_west ${station}1 [list to ${station}1]]
    lappend found [list broadcast "q$pair s1-s2" ${station}1 ${station}2 [list to ${station}2]]
    lappend found [list broadcast "q$pair s2-s3" ${station}2 ${station}3 [list to ${station}3]]
    foreach part [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set pins [lmap pattern {seq_* ph_* cfg_* rst_n} { string cat u_part$part/ $pattern }]
      lappend found [list broadcast "q$pair s3-p$part" ${station}3 u_part$part [list through $pins]]
    }
  }
  for {set part 0} {$part < 8} {incr part} {
    set station u_gather.u_out_p${part}_s
    set pins [list u_part$part/out_* u_part$part/st_*]
    lappend found [list gather "p$part pin-s1" u_part$part ${station}1 [list through $pins to ${station}1]]
    lappend found [list gather "p$part s1-s2" ${station}1 ${station}2 [list to ${station}2]]
    lappend found [list gather "p$part s2-s3" ${station}2 ${station}3 [list to ${station}3]]
    lappend found [list gather "p$part s3-east" ${station}3 u_gather.u_east [list from ${station}3 to u_gather.u_east]]
  }
  set station u_gather.u_credit_s
  lappend found [list credit "s1-s2" ${station}1 ${station}2 [list to ${station}2]]
  lappend found [list credit "s2-s3" ${station}2 ${station}3 [list to ${station}3]]
  lappend found [list credit "s3-s4" ${station}3 ${station}4 [list to ${station}4]]
  lappend found [list credit "s4-sequencer" ${station}4 u_sequencer [list from ${station}4]]
  return $found
}

# Station, or partition, that holds an instance or pin
proc bus_plan::owner { name } {
  if {[regexp {^(u_part\d+)/} $name -> part]} {
    return $part
  }
  if {[regexp {^(u_(scatter|broadcast|gather)\.u_[a-z0-9_]+)\.} $name -> station]} {
    return $station
  }
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> block]} {
    return $block
  }
  return $name
}

# Write each segment's setup paths, nets and repeaters (OpenSTA)
proc bus_plan::time_segments { file } {
  set out [open $file w]
  set touched {}
  foreach segment [segments] {
    lassign $segment group name from to query
    set options {}
    set empty 0
    dict for {key pattern} $query {
      if {$key eq "through"} {
        set objects [get_pins -quiet $pattern]
      } else {
        set objects [get_cells -quiet $pattern.*]
      }
      # An empty list would lift the restriction, so take no paths instead
      if {[llength $objects] == 0} {
        puts "bus_plan: $group $name: nothing matches $key $pattern"
        set empty 1
      }
      lappend options -$key $objects
    }
    set path_ends {}
    if {!$empty} {
      set path_ends [find_timing_paths {*}$options -path_delay max \
                       -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    }
    set nets {}
    set repeaters {}
    foreach path_end $path_ends {
      dict incr touched [owner [get_full_name [get_property $path_end startpoint]]]
      dict incr touched [owner [get_full_name [get_property $path_end endpoint]]]
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set pin_name [get_full_name $pin]
        # Keep the top's own nets and cells, not the partitions'
        if {[regexp {^u_part\d+/} $pin_name]} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "NULL"} {
          set net [get_nets -quiet $pin_name]
        }
        if {[llength $net] == 1 && $net ne "NULL"} {
          dict set nets [get_full_name $net] 1
        }
        if {![regexp {^(.+)/[^/]+$} $pin_name -> cell_name]} {
          continue
        }
        set master [get_property [get_cells $cell_name] ref_name]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![regexp {^_\d+_$} $cell_name]} {
          dict set repeaters $cell_name $master
        }
      }
    }
    if {[llength $path_ends] > 0} {
      set worst [lindex $path_ends 0]
      set slack [get_property $worst slack]
      set start [get_full_name [get_property $worst startpoint]]
      set end [get_full_name [get_property $worst endpoint]]
    } else {
      lassign {none none none} slack start end
    }
    set repeater_list [lmap {cell master} $repeaters { string cat $cell : $master }]
    puts $out [join [list segment $group $name $from $to [llength $path_ends] $slack $start $end \
                       [join [dict keys $nets] " "] [join $repeater_list " "]] "\t"]
    puts "bus_plan: $group $name, [llength $path_ends] paths, worst slack $slack"
  }
  dict for {group stations} [stations] {
    foreach station $stations {
      set count [expr {[dict exists $touched $station] ? [dict get $touched $station] : 0}]
      puts $out [join [list station $group $station $count] "\t"]
    }
  }
  close $out
}

# Routing layers of a net's wire, empty when it has none
# A layer counts where two successive points differ, so that the landing of a via stack adds none.
proc bus_plan::wire_layers { net } {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set layers {}
  set previous {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        dict set layers [[$decoder getLayer] getName] 1
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$opcode ni [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set previous {}
    }
  }
  return [dict keys $layers]
}

# Report the plan from the database and check the budget (OpenROAD)
proc bus_plan::report { odb_file segment_file detail_file } {
  variable budget
  set failures 0
  if {![file readable $segment_file]} {
    puts "bus_plan: FAIL: no segment timing $segment_file"
    return 1
  }
  read_db $odb_file
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set detail [open $detail_file w]
  puts $detail [join {group segment instance cell x_um y_um} "\t"]

  # Read the segment timing
  set segments {}
  set station_paths {}
  set handle [open $segment_file]
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    if {$kind eq "segment" && [llength $fields] == 11} {
      lappend segments $fields
    } elseif {$kind eq "station" && [llength $fields] == 4 && [string is integer -strict [lindex $fields 3]]} {
      dict set station_paths [lindex $fields 2] [lindex $fields 3]
    } else {
      puts "bus_plan: FAIL: unparsed line $line_number of $segment_file"
      incr failures
    }
  }
  close $handle
  set expected [llength [segments]]
  if {[llength $segments] != $expected} {
    puts "bus_plan: FAIL: [llength $segments] segments in $segment_file, $expected expected"
    incr failures
  }

  # Index the station cells by prefix
  set station_cells {}
  foreach inst [$block getInsts] {
    set station [owner [$inst getName]]
    if {[string match u_*.u_* $station]} {
      dict lappend station_cells $station $inst
    }
  }

  dict for {group stations} [stations] {
    puts ""
    puts "Group $group"
    puts ""

    # List the stations
    puts [format "  %-28s %6s %9s %9s %6s" station cells x_um y_um paths]
    foreach station $stations {
      set paths [expr {[dict exists $station_paths $station] ? [dict get $station_paths $station] : 0}]
      set cells [expr {[dict exists $station_cells $station] ? [dict get $station_cells $station] : {}}]
      if {[llength $cells] == 0} {
        puts "bus_plan: FAIL: $station has no cells in $odb_file"
        incr failures
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set count [llength $cells]
      puts [format "  %-28s %6d %9.2f %9.2f %6d" $station $count \
              [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}] $paths]
      if {$paths == 0} {
        puts "bus_plan: FAIL: no paths found at $station"
        incr failures
      }
    }

    # List the segments
    puts ""
    puts [format "  %-16s %6s %12s %5s %9s %-18s %s" segment paths slack_ps nets repeaters layers "worst path"]
    set group_repeaters {}
    foreach segment [lsearch -all -inline -index 1 $segments $group] {
      lassign $segment - - name from to paths slack start end nets repeaters
      set routed {}
      set unrouted 0
      foreach net_name [split $nets " "] {
        set net [$block findNet $net_name]
        # A bus bit that synthesis flattened into a name keeps escaped brackets in the database
        if {$net eq "NULL"} {
          set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
        }
        if {$net eq "NULL"} {
          puts "bus_plan: FAIL: $name: no net $net_name in $odb_file"
          incr failures
          continue
        }
        set layers [wire_layers $net]
        if {[llength $layers] == 0} {
          incr unrouted
        }
        foreach layer $layers {
          dict set routed $layer 1
        }
      }
      if {[dict size $routed] == 0} {
        set layer_text "not routed"
      } else {
        set layer_text [join [lsort [dict keys $routed]] ,]
        if {$unrouted > 0} {
          append layer_text " ($unrouted nets not routed)"
        }
      }
      set count 0
      foreach repeater [split $repeaters " "] {
        if {$repeater ne ""} {
          dict set group_repeaters $repeater $name
          incr count
        }
      }
      puts [format "  %-16s %6s %12s %5d %9d %-18s %s -> %s" $name $paths $slack \
              [llength [split $nets " "]] $count $layer_text $start $end]
      if {$paths == 0 || $slack eq "none"} {
        puts "bus_plan: FAIL: $group $name: no paths found"
        incr failures
      } elseif {![string is double -strict $slack]} {
        puts "bus_plan: FAIL: $group $name: unparsed slack $slack"
        incr failures
      } elseif {$slack < $budget} {
        puts "bus_plan: FAIL: $group $name: setup slack $slack ps, below the $budget ps budget"
        incr failures
      }
    }

    # Count the repeaters by cell and list each in the detail file
    set masters {}
    dict for {repeater name} $group_repeaters {
      lassign [split $repeater :] cell master
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        puts "bus_plan: FAIL: no repeater $cell in $odb_file"
        incr failures
        continue
      }
      dict incr masters $master
      lassign [$inst getLocation] x y
      puts $detail [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $group $name $cell $master \
                      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
    set counts [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
      string cat $master " " $count
    }]
    puts ""
    puts "  [dict size $group_repeaters] repeaters[expr {[llength $counts] ? ": [join $counts {, }]" : ""}]"
  }
  close $detail
  puts ""
  return $failures
}

# Run the report when OpenROAD runs this file
if {[info commands ord::get_db] ne "" && [info exists ::env(BUS_PLAN_ODB)]} {
  set failures [bus_plan::report $::env(BUS_PLAN_ODB) $::env(BUS_PLAN_SEGMENTS) $::env(BUS_PLAN_REPEATERS)]
  if {$failures > 0} {
    puts "bus_plan: FAIL, $failures problems"
    exit 1
  }
  puts "bus_plan: PASS, every segment at least $bus_plan::budget ps"
  exit 0
}
