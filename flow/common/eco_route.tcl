# Routed-database ECO with new cells and new routes
#
# Runs in the flow's environment (make run RUN_SCRIPT=... FLOW_VARIANT=...)
# on a copy of a routed database, after the swap-only ECO
# (flow/common/eco.tcl), and writes the edited database 5_fix_edit.odb and
# .sdc. The round follows the one that 'signoff help closing' gives for a
# routed database: fillers out, global routing started in incremental mode,
# the edits, detailed placement of the new cells alone, the wires of every
# touched net destroyed, incremental global routing. Detailed routing, the
# fillers and the final report follow in later steps (flow/mdx_top.mk,
# mdx_top-fix), with the untouched nets frozen as fixed shapes for detailed
# routing (flow/common/eco_freeze.py) and given their own wires back
# afterwards (flow/common/eco_restore.py): in run top-15's first trial,
# detailed routing with every wire in place took 53 minutes, went over every
# region in its first iteration and wrote every net again; with the
# untouched nets frozen it took about 15 minutes and ended with no
# violation (fifth trial).
#
# The edits:
# - hold: a delay buffer before every endpoint whose hold slack is under
#   ECO_HOLD_MARGIN_PS at either corner (ECO_HOLD_PORT_MARGIN_PS on a path
#   from an input port that matches ECO_HOLD_PORTS, ECO_HOLD_CLOCK_EXTRA_PS
#   more behind a new clock buffer), beside its flip-flop, in rounds, and
#   one before every scan input behind a new clock buffer or left on a
#   driver's net beside a new repeater for its far loads;
#   an endpoint whose setup slack is under ECO_HOLD_SETUP_GUARD_PS is left
#   and reported;
# - data slew: a repeater on every net whose loads see more than
#   ECO_FIX_SLEW_PS at the slow corner; a long two-pin wire is split at the
#   point of its L-shaped path that lies in a row and halves it best, and a
#   weak driver with near and far loads gets a buffer beside it for the far
#   loads;
# - clock slew: on a clock net whose worst sink sees more than
#   ECO_CLOCK_SPLIT_PS at the slow corner, a clock buffer for the sinks
#   more than ECO_CLOCK_FAR_UM from the driver and less from the worst
#   sink, at the split point of the path from the driver to their centre;
# - transport segments: SLVT swaps along the worst path of each bus-plan
#   segment under ECO_SEGMENT_SLACK_PS of setup slack at the slow corner;
# - routed again on ECO_REROUTE_LAYER: nets with one driver and no port
#   whose slew stays over the limit for want of a row on their path
#   (ECO_REROUTE_SLEW_LEFT), and
#   the nets in ECO_REROUTE_NETS, which an earlier pass's detailed routing
#   left with a violation (flow/common/eco_violations.py, flow/mdx_top.mk).
# ECO_EDGE_CLOSE_UM closes global routing on M2 to M5 along the outer edge
# of each hardened block at the core's edge, this far into the block: the
# block's abstract leaves its outline's outer 0.139 um free of obstructions,
# and run top-15's one short lay there (see flow/mdx_top/config.mk). In the
# first trial on run top-15 the incremental global routing still gave guides
# in that strip, so the nets routed again get guides of their own (below).
#
# ECO_SOURCE holds the routed results (6_final.odb, .sdc and .spef).
# ECO_DRY_RUN = 1 stops after the edits are listed, before any change.

source $::env(SCRIPTS_DIR)/load.tcl
foreach suffix {odb sdc} {
  file copy -force $::env(ECO_SOURCE)/6_final.$suffix $::env(RESULTS_DIR)/5_fix_in.$suffix
}
load_design 5_fix_in.odb 5_fix_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
source $::env(MDX_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_env { name } {
  if { ![info exists ::env($name)] } {
    utl::error FLW 990 "eco_route: $name is not set"
  }
  return $::env($name)
}
set dry_run [expr { [info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) }]
set slow [lindex $::env(CORNERS) 0]

proc eco_report { title } {
  puts "eco_route: $title"
  foreach corner $::env(CORNERS) {
    puts "eco_route: $corner setup [format %.2f [sta::worst_slack_corner $corner max]] ps, hold [format %.2f [sta::worst_slack_corner $corner min]] ps"
  }
  report_check_types -max_slew -violators
}
proc sta::worst_slack_corner { corner min_max } {
  set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}
eco_report "as routed"

# Geometry
proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc eco_dist { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}
proc eco_um { point } {
  global dbu
  return [list [expr { [lindex $point 0] / double($dbu) }] [expr { [lindex $point 1] / double($dbu) }]]
}
proc eco_fmt { point } {
  lassign [eco_um $point] x y
  return [format "(%.1f, %.1f)" $x $y]
}

# Rows, merged by their y, for the test whether a point can hold a cell
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
proc eco_in_row { point } {
  global row_spans
  lassign $point x y
  dict for {ylo spans} $row_spans {
    foreach span $spans {
      lassign $span xlo xhi yhi
      # Two microns clear of a row segment's ends, for the legaliser
      if { $y >= $ylo && $y < $yhi && $x >= $xlo + 2000 && $x <= $xhi - 2000 } {
        return 1
      }
    }
  }
  return 0
}

# The point of the two L-shaped paths from a to b that lies in a row and
# splits the path most evenly; "" when no point leaves both parts under
# three quarters of the whole
proc eco_split_point { a b } {
  lassign $a ax ay
  lassign $b bx by
  set total [eco_dist $a $b]
  if { $total == 0 } {
    return ""
  }
  set best ""
  set best_worse $total
  set step 500
  foreach corner [list [list $bx $ay] [list $ax $by]] {
    foreach {p q offset} [list $a $corner 0 $corner $b [eco_dist $a $corner]] {
      set len [eco_dist $p $q]
      set n [expr { max(1, $len / $step) }]
      for { set i 0 } { $i <= $n } { incr i } {
        set t [expr { double($i) / $n }]
        set point [list [expr { round([lindex $p 0] + $t * ([lindex $q 0] - [lindex $p 0])) }] \
                        [expr { round([lindex $p 1] + $t * ([lindex $q 1] - [lindex $p 1])) }]]
        set d1 [expr { $offset + [eco_dist $p $point] }]
        set d2 [expr { $total - $d1 }]
        set worse [expr { max($d1, $d2) }]
        if { $worse < $best_worse && [eco_in_row $point] } {
          set best $point
          set best_worse $worse
        }
      }
    }
  }
  if { $best == "" || $best_worse > 0.75 * $total } {
    return ""
  }
  return $best
}

# The timing pin of an iterm, or NULL
proc eco_sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A free name for a new cell; its output net takes the name with _net
proc eco_free_name { stem } {
  global block
  set n 0
  set name ${stem}_$n
  while { [$block findInst $name] != "NULL" || [$block findNet $name] != "NULL" || [$block findNet ${name}_net] != "NULL" } {
    set name ${stem}_[incr n]
  }
  return $name
}

# Insert a buffer before the given load iterms, at a point in dbu
set touched_nets [dict create]
set new_insts {}
proc eco_insert { cell loads point stem why } {
  global block new_insts touched_nets dry_run
  set name [eco_free_name $stem]
  set net [[lindex $loads 0] getNet]
  set first [lindex $loads 0]
  puts "eco_route: $name $cell at [eco_fmt $point] for [llength $loads] loads of [$net getName] ([[$first getInst] getName]/[[$first getMTerm] getName] ...): $why"
  if { $dry_run } {
    return
  }
  lassign [eco_um $point] x y
  set pins {}
  foreach iterm $loads {
    set pin [eco_sta_pin $iterm]
    if { $pin == "NULL" } {
      utl::error FLW 993 "eco_route: no timing pin for a load of [$net getName]"
    }
    lappend pins $pin
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set inst "NULL"
  if { $buffer != "" && $buffer != "NULL" } {
    set inst [$block findInst [get_full_name $buffer]]
  }
  if { $inst == "NULL" } {
    utl::error FLW 994 "eco_route: the buffer for [$net getName] was not inserted"
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if { [$net getSigType] == "CLOCK" } {
    $out_net setSigType CLOCK
  }
  dict set touched_nets [$in_net getName] 1
  dict set touched_nets [$out_net getName] 1
  lappend new_insts $inst
}

# Fillers out, and global routing set up as in the flow and started in
# incremental mode, so that it sees every net that the edits touch
if { !$dry_run } {
  remove_fillers
  if { [env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL] } {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  } else {
    source $::env(FASTROUTE_TCL)
  }
  # The outer edge of each hardened block at the core's edge
  if { [info exists ::env(ECO_EDGE_CLOSE_UM)] && $::env(ECO_EDGE_CLOSE_UM) > 0 } {
    set depth [expr { round($::env(ECO_EDGE_CLOSE_UM) * $dbu) }]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set closed 0
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      set region ""
      if { [$box yMin] == [$core yMin] } {
        set region [list [$box xMin] [$die yMin] [$box xMax] [expr { [$box yMin] + $depth }]]
      } elseif { [$box yMax] == [$core yMax] } {
        set region [list [$box xMin] [expr { [$box yMax] - $depth }] [$box xMax] [$die yMax]]
      }
      if { $region == "" } {
        continue
      }
      set region_um {}
      foreach value $region {
        lappend region_um [expr { $value / double($dbu) }]
      }
      foreach layer {M2 M3 M4 M5} {
        set_global_routing_region_adjustment $region_um -layer $layer -adjustment 1.0
      }
      incr closed
    }
    puts "eco_route: $closed block edges closed to global routing on M2 to M5"
  }
  puts "eco_route: global routes in the database: [grt::have_routes]"
  global_route -start_incremental
}

# Clock slew
set clock_split [eco_env ECO_CLOCK_SPLIT_PS]
set clock_far [expr { [eco_env ECO_CLOCK_FAR_UM] * $dbu }]
set clock_cell [eco_env ECO_CLOCK_CELL]
set clock_added 0
set clock_new_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [dict exists $touched_nets [$net getName]] } {
    continue
  }
  set driver ""
  set sinks {}
  set worst 0.0
  set worst_sink ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      set pin [eco_sta_pin $iterm]
      if { $pin != "NULL" && [get_property $pin slew_max] > $worst } {
        set worst [get_property $pin slew_max]
        set worst_sink $iterm
      }
      lappend sinks $iterm
    }
  }
  # Only where a register or clock gate is the worst sink (pin CLK in the
  # library): the trunk, tap and delay-chain buffers are balanced against
  # the partitions' arrival and stay as built
  if { $driver == "" || $worst <= $clock_split || [[$worst_sink getMTerm] getName] != "CLK" } {
    continue
  }
  # The far sinks on the side of the worst one: those beyond the distance
  # from the driver and within it of the worst sink
  set from [eco_center [$driver getInst]]
  set worst_at [eco_center [$worst_sink getInst]]
  set far_sinks {}
  set xs 0
  set ys 0
  foreach iterm $sinks {
    set at [eco_center [$iterm getInst]]
    if { [eco_dist $from $at] > $clock_far && [eco_dist $worst_at $at] <= $clock_far } {
      lappend far_sinks $iterm
      incr xs [lindex $at 0]
      incr ys [lindex $at 1]
    }
  }
  if { [llength $far_sinks] == 0 || [llength $far_sinks] == [llength $sinks] } {
    puts "eco_route: clock slew [format %.1f $worst] ps on [$net getName] left: [llength $far_sinks] of [llength $sinks] sinks far"
    continue
  }
  set to [list [expr { $xs / [llength $far_sinks] }] [expr { $ys / [llength $far_sinks] }]]
  set point [eco_split_point $from $to]
  if { $point == "" } {
    puts "eco_route: clock slew [format %.1f $worst] ps on [$net getName] left: no row on the path from [eco_fmt $from] to [eco_fmt $to]"
    continue
  }
  eco_insert $clock_cell $far_sinks $point eco_clock \
    "[format %.1f $worst] ps at slow, [llength $far_sinks] of [llength $sinks] sinks beyond [eco_env ECO_CLOCK_FAR_UM] um from [[$driver getInst] getName]"
  if { !$dry_run } {
    lappend clock_new_nets [[[[lindex $new_insts end] findITerm Y] getNet] getName]
  }
  incr clock_added
}

# Data slew
set slew_limit [eco_env ECO_FIX_SLEW_PS]
set repeater [eco_env ECO_REPEATER_CELL]
set near [expr { 15 * $dbu }]
set slew_added 0
set slew_left {}
set slew_no_row {}
# Driver nets that keep their near loads after a repeater takes the far ones
set slew_split_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver ""
  set worst 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [eco_sta_pin $iterm]
    if { $pin == "NULL" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
    set worst [expr { max($worst, $slew) }]
  }
  if { $driver == "" || $worst <= $slew_limit || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set from [eco_center [$driver getInst]]
  set near_loads {}
  set far_loads {}
  foreach iterm $loads {
    if { [eco_dist $from [eco_center [$iterm getInst]]] <= $near } {
      lappend near_loads $iterm
    } else {
      lappend far_loads $iterm
    }
  }
  set why "[format %.1f $worst] ps at slow"
  if { [llength $far_loads] > 0 && [llength $near_loads] > 0 } {
    # A driver with near loads: take the far loads off it
    eco_insert $repeater $far_loads $from eco_slew "$why, far loads off [[$driver getInst] getName]"
    lappend slew_split_nets [$net getName]
    incr slew_added
    continue
  }
  if { [llength $far_loads] == 0 } {
    lappend slew_left "[$net getName] ($why, no far load)"
    continue
  }
  # Split at the centre of the far loads' path
  set xs 0
  set ys 0
  foreach iterm $far_loads {
    lassign [eco_center [$iterm getInst]] x y
    incr xs $x
    incr ys $y
  }
  set to [list [expr { $xs / [llength $far_loads] }] [expr { $ys / [llength $far_loads] }]]
  set point [eco_split_point $from $to]
  if { $point == "" } {
    lappend slew_left "[$net getName] ($why, no row on the path from [eco_fmt $from] to [eco_fmt $to])"
    lappend slew_no_row $net
    continue
  }
  eco_insert $repeater $far_loads $point eco_slew "$why, wire from [eco_fmt $from] to [eco_fmt $to] split"
  incr slew_added
}
foreach item $slew_left {
  puts "eco_route: slew left on $item"
}

# Setup margin on the transport segments
# Each segment of the bus plan keeps a setup slack budget in func at SS
# (scripts/bus_plan.tcl, the project's own check on the routed top). Each
# round takes the worst path of the segments under ECO_SEGMENT_SLACK_PS and
# gives every cell on it the SLVT flavour of the same footprint, which needs
# no new routing; a path with nothing left to swap is reported and left.
set segment_swaps 0
if { [info exists ::env(ECO_SEGMENT_SLACK_PS)] } {
  source [file join [file dirname [info script]] .. .. scripts bus_plan.tcl]
  set target $::env(ECO_SEGMENT_SLACK_PS)
  set done {}
  for { set round 1 } { $round <= 40 } { incr round } {
    set worst ""
    foreach segment [bus_plan::segments] {
      lassign $segment group name from to query
      if { [lsearch -exact $done "$group $name"] >= 0 } {
        continue
      }
      set options {}
      set empty 0
      dict for {key pattern} $query {
        if { $key eq "through" } {
          set objects [get_pins -quiet $pattern]
        } else {
          set objects [get_cells -quiet $pattern.*]
        }
        if { [llength $objects] == 0 } {
          set empty 1
        }
        lappend options -$key $objects
      }
      if { $empty } {
        continue
      }
      set paths [find_timing_paths {*}$options -path_delay max -corner $slow \
                   -slack_max $target -group_path_count 1 -sort_by_slack]
      if { [llength $paths] > 0 && ($worst == "" || [get_property [lindex $paths 0] slack] < [get_property [lindex $worst 1] slack]) } {
        set worst [list "$group $name" [lindex $paths 0]]
      }
    }
    if { $worst == "" } {
      break
    }
    lassign $worst segment path
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if { $inst == "NULL" || [[$inst getMaster] isBlock] } {
        continue
      }
      regsub {_ASAP7_75t_[LRS]L?$} [[$inst getMaster] getName] "_ASAP7_75t_SL" fast_name
      set fast [[ord::get_db] findMaster $fast_name]
      if { $fast != "NULL" && $fast != [$inst getMaster] } {
        lappend cells "[$inst getName] [[$inst getMaster] getName]"
        if { !$dry_run } {
          $inst swapMaster $fast
        }
      }
    }
    puts "eco_route: segment $segment, round $round, slack [format %.2f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]], [llength $cells] cells to SLVT: [join $cells {, }]"
    incr segment_swaps [llength $cells]
    if { [llength $cells] == 0 || $dry_run } {
      lappend done $segment
    }
  }
  foreach segment $done {
    puts "eco_route: segment $segment left under [format %.1f $target] ps"
  }
}

# Hold
# Last of the edits, so that it times the clock buffers, repeaters and
# swaps above (run top-15's first trial added the clock buffer after the
# hold buffers and left -2.35 ps on a scan input behind it)
set hold_margin [eco_env ECO_HOLD_MARGIN_PS]
set hold_guard [eco_env ECO_HOLD_SETUP_GUARD_PS]
set hold_cell [eco_env ECO_HOLD_CELL]
set hold_port_margin [eco_env ECO_HOLD_PORT_MARGIN_PS]
set hold_ports [eco_env ECO_HOLD_PORTS]
proc eco_match_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}
set hold_clock_extra [eco_env ECO_HOLD_CLOCK_EXTRA_PS]
set hold_query [expr { max($hold_margin + $hold_clock_extra, $hold_port_margin) }]
set hold_added 0
# The scan inputs of registers behind a new clock buffer: the buffer moves
# their capture clock later by more than this step can time, since the leaf
# net that it splits loses its extracted parasitics here (run top-15's
# fourth and fifth trials ended at -1.59 ps at FF on the extracted routes,
# u_scatter.u_in_p6_s3.data_out[21] to u_in_p6_s3.ctrl_out/SI, an endpoint
# timed here above every margin). A scan input is timed for setup only in
# shift, at 10 ns, so each gets one hold buffer.
foreach name $clock_new_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set scan_in [[$iterm getInst] findITerm SI]
    if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
      continue
    }
    eco_insert $hold_cell [list $scan_in] [eco_center [$iterm getInst]] eco_hold \
      "scan input behind the new clock buffer on $name"
    incr hold_added
  }
}
# The scan inputs left on a driver's net when a repeater takes its far
# loads: this step times that net with the extracted parasitics of the whole
# wire it had before the split, so the near loads' data arrives earlier on
# the new routes than timed here (run rel-4: u_broadcast.u_bc_q3_s3's
# data_out[34] lost its far loads to a repeater, and the scan input of
# ctrl_out[2] beside it, timed above every margin here, ended at -2.67 ps of
# hold at FF on the extracted routes). A scan input is timed for setup only
# in shift, at 10 ns, so each gets one hold buffer.
foreach name $slew_split_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "SI" } {
      continue
    }
    eco_insert $hold_cell [list $iterm] [eco_center [$iterm getInst]] eco_hold \
      "scan input left on $name beside the repeater for its far loads"
    incr hold_added
  }
}
for { set round 1 } { $round <= 4 } { incr round } {
  set endpoints [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_query -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set start [get_property $path startpoint]
      if { [get_property $start is_port] && [eco_match_any [get_full_name $start] $hold_ports] } {
        set margin $hold_port_margin
      } else {
        set margin $hold_margin
      }
      # A register behind a new clock buffer: its clock wire is not yet
      # extracted, and run top-15's fourth trial lost 6.7 ps of hold there
      # on the extracted routes
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm != "NULL" && $iterm != "" } {
        set clock_pin [[$iterm getInst] findITerm CLK]
        if { $clock_pin != "NULL" && [$clock_pin getNet] != "NULL" && [lsearch -exact $clock_new_nets [[$clock_pin getNet] getName]] >= 0 } {
          set margin [expr { $margin + $hold_clock_extra }]
        }
      }
      if { [get_property $path slack] >= $margin } {
        continue
      }
      if { [get_property $pin is_port] } {
        puts "eco_route: hold [format %.2f [get_property $path slack]] ps at port [get_full_name $pin] left"
        continue
      }
      set name [get_full_name $pin]
      if { ![dict exists $endpoints $name] || [get_property $path slack] < [lindex [dict get $endpoints $name] 0] } {
        dict set endpoints $name [list [get_property $path slack] $pin]
      }
    }
  }
  set added 0
  dict for {name entry} $endpoints {
    lassign $entry slack pin
    set setup [get_property $pin slack_max]
    if { $setup != "INF" && $setup < $hold_guard } {
      puts "eco_route: hold [format %.2f $slack] ps at $name left: setup slack [format %.2f $setup] ps"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    eco_insert $hold_cell [list $iterm] [eco_center [$iterm getInst]] eco_hold \
      "hold [format %.2f $slack] ps, round $round"
    incr added
  }
  incr hold_added $added
  if { $added == 0 || $dry_run } {
    break
  }
}

# Nets to route again
# Those named in ECO_REROUTE_NETS (the earlier passes' choices,
# flow/common/eco_violations.py), and with ECO_REROUTE_SLEW_LEFT = 1 every
# net without a port whose slew stays over the limit because no row lies on
# its path for a repeater: run top-15's two hops along u_part4's south edge
# (332 and 346 ps at SS on M2), over the partition on M6. A hop may have
# more than one load in its station: run rel-1's hop_1279 feeds a flip-flop
# and the station's clock gate, and kept 354 ps at SS when only two-pin
# nets were routed again.
set reroute_names {}
# Split on white space, not as a Tcl list, which would take the
# backslashes out of escaped names such as u_broadcast.data_s2\[21\]
if { [info exists ::env(ECO_REROUTE_NETS)] } {
  set reroute_names [regexp -all -inline {\S+} $::env(ECO_REROUTE_NETS)]
}
if { [info exists ::env(ECO_REROUTE_SLEW_LEFT)] && $::env(ECO_REROUTE_SLEW_LEFT) } {
  foreach net $slew_no_row {
    if { [llength [$net getBTerms]] == 0 && [lsearch -exact $reroute_names [$net getName]] < 0 } {
      lappend reroute_names [$net getName]
    }
  }
}
set reroute {}
if { 1 } {
  foreach name $reroute_names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 991 "eco_route: no net $name to route again"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
      }
    }
    if { [llength [$net getITerms]] < 2 || $drivers != 1 || [llength [$net getBTerms]] != 0 } {
      utl::error FLW 995 "eco_route: $name to be routed again has a port, no load or other than one driver"
    }
    puts "eco_route: $name to be routed again"
    dict set touched_nets $name 1
    lappend reroute $net
  }
}

# Space the nets routed again on their run layer
# A long hop on M6 whose neighbours lie on the adjacent tracks takes most of
# its load from them: 360 ps of slew at SS at 227 um, against 87 ps alone
# (run top-17). ECO_REROUTE_SPACING_UM gives the nets routed again that
# spacing on ECO_REROUTE_LAYER, and the layers' own elsewhere; the rule
# names every routing layer, since the parasitics estimate reads one for
# each layer of a net with a rule.
if { [llength $reroute] > 0 && [info exists ::env(ECO_REROUTE_SPACING_UM)] && $::env(ECO_REROUTE_SPACING_UM) > 0 } {
  set tech [ord::get_db_tech]
  set spacing_rule [odb::dbTechNonDefaultRule_create $block ECO_REROUTE_SPACING]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] > $top_level } {
      continue
    }
    set layer_rule [odb::dbTechLayerRule_create $spacing_rule $layer]
    $layer_rule setWidth [$layer getWidth]
    if { [$layer getName] == [eco_env ECO_REROUTE_LAYER] } {
      $layer_rule setSpacing [expr { round($::env(ECO_REROUTE_SPACING_UM) * $dbu) }]
    } else {
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  foreach net $reroute {
    $net setNonDefaultRule $spacing_rule
  }
  puts "eco_route: [llength $reroute] nets routed again [eco_env ECO_REROUTE_SPACING_UM] um from their neighbours on [eco_env ECO_REROUTE_LAYER]"
}
# Nets that the source's detailed routing left with a violation
# (ECO_SOURCE_DRC, the router's report of the routed database) are routed
# again as touched nets: run top-15's one short (net5723 to net5731 on M2)
# stayed through the swap ECO, which changes no wire.
set source_drc_nets 0
if { [info exists ::env(ECO_SOURCE_DRC)] && $::env(ECO_SOURCE_DRC) != "" } {
  if { ![file exists $::env(ECO_SOURCE_DRC)] } {
    utl::error FLW 996 "eco_route: no report $::env(ECO_SOURCE_DRC)"
  }
  set report [open $::env(ECO_SOURCE_DRC)]
  foreach line [split [read $report] "\n"] {
    if { ![regexp {^\s*srcs:} $line] } {
      continue
    }
    foreach token [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if { ![string match net:* $token] } {
        continue
      }
      set name [string range $token 4 end]
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 997 "eco_route: no net $name of $::env(ECO_SOURCE_DRC)"
      }
      if { [$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] >= 0 || [dict exists $touched_nets $name] } {
        continue
      }
      puts "eco_route: $name routed again for a violation in the source's detailed routing"
      dict set touched_nets $name 1
      incr source_drc_nets
    }
  }
  close $report
}
puts "eco_route: $hold_added hold buffers, $slew_added repeaters, $clock_added clock buffers, $segment_swaps cells swapped to SLVT, $source_drc_nets nets with a violation in the source, [dict size $touched_nets] nets to route"
if { $dry_run } {
  puts "eco_route: dry run, nothing changed"
  exit
}
eco_report "after the edits, before routing (new wires not yet extracted)"

# Detailed placement of the new cells alone
set status [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] >= 0 } {
    continue
  }
  set placement [$inst getPlacementStatus]
  if { $placement == "PLACED" } {
    dict set status [$inst getName] $placement
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
foreach inst $new_insts {
  puts "eco_route: [$inst getName] [[$inst getMaster] getName] placed at [eco_fmt [eco_center $inst]]"
}
check_placement -verbose

# Route the touched nets again
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_fix_congestion.rpt

# Guides for the nets routed again
# Detailed routing follows the guides. Incremental global routing gave both
# of run top-15's shorted hops guides on M2 and M4 along the core's south
# edge again, in the strip where the short lay, and detailed routing put
# them back there on M2 with the same short: ECO_EDGE_CLOSE_UM's region
# adjustments did not hold in incremental mode. Each net to route again gets
# a guide on ECO_REROUTE_LAYER, three gcell rows high, about
# ECO_REROUTE_OFFSET_UM or more inside the core and clear of the supply
# shapes on that layer, between via stacks at its pins;
# ECO_REROUTE_LAYER must run horizontally.
if { [llength $reroute] > 0 } {
  set tech [ord::get_db_tech]
  set run_layer [$tech findLayer [eco_env ECO_REROUTE_LAYER]]
  set offset [expr { round([eco_env ECO_REROUTE_OFFSET_UM] * $dbu) }]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set core [$block getCoreArea]
  # The gcell span that holds a coordinate
  proc eco_gcell { grid value } {
    set lo [lindex $grid 0]
    set hi [lindex $grid 1]
    foreach edge $grid {
      if { $edge > $value } {
        set hi $edge
        break
      }
      set lo $edge
    }
    if { $hi <= $lo } {
      set hi [expr { $lo + ([lindex $grid 1] - [lindex $grid 0]) }]
    }
    return [list $lo $hi]
  }
  set routing_layers {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] == "ROUTING" } {
      lappend routing_layers $layer
    }
    if { $layer == $run_layer } {
      break
    }
  }
  # Supply shapes on the run layer, as {y_lo y_hi x_lo x_hi}
  # A guide band over a supply pair leaves the router a few free tracks: run
  # rel-1's hop_234 was guided over the M6 pair at y = 157.5 to 158.2 um,
  # took an M6 track beside it with an M7 jog at every strap via, and went
  # from 339 to 381 ps at SS when routed again.
  set supply_boxes {}
  foreach supply [$block getNets] {
    if { [$supply getSigType] != "POWER" && [$supply getSigType] != "GROUND" } {
      continue
    }
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] != $run_layer } {
          continue
        }
        lappend supply_boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  puts "eco_route: [llength $supply_boxes] supply shapes on [$run_layer getName] kept out of the guide bands"
  foreach net $reroute {
    $net clearGuides
    set ends {}
    set ys 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      lappend ends [list [eco_gcell $grid_x $x] [eco_gcell $grid_y $y]]
      incr ys $y
    }
    set xs {}
    foreach end $ends {
      lappend xs {*}[lindex $end 0]
    }
    set x_lo [tcl::mathfunc::min {*}$xs]
    set x_hi [tcl::mathfunc::max {*}$xs]
    # The band: three gcell rows around the pins' mean height, moved by whole
    # rows, nearest first, until no supply shape on the run layer lies in it
    set run_y [expr { $ys / [llength $ends] }]
    set run_y [expr { max($run_y, [$core yMin] + $offset) }]
    set run_y [expr { min($run_y, [$core yMax] - $offset) }]
    lassign [eco_gcell $grid_y $run_y] row_lo row_hi
    set row_h [expr { $row_hi - $row_lo }]
    set band ""
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set lo [expr { $row_lo + ($shift - 1) * $row_h }]
      set hi [expr { $row_hi + ($shift + 1) * $row_h }]
      if { $lo < [$core yMin] + $offset - $row_h || $hi > [$core yMax] - $offset + $row_h } {
        continue
      }
      set clear 1
      foreach supply_box $supply_boxes {
        lassign $supply_box s_ylo s_yhi s_xlo s_xhi
        if { $s_yhi > $lo && $s_ylo < $hi && $s_xhi > $x_lo && $s_xlo < $x_hi } {
          set clear 0
          break
        }
      }
      if { $clear } {
        set band [list $lo $hi $shift]
        break
      }
    }
    if { $band == "" } {
      utl::error FLW 998 "eco_route: no band free of supply shapes on [$run_layer getName] within six gcell rows of [$net getName]'s pins"
    }
    lassign $band run_lo run_hi shift
    if { $shift != 0 } {
      puts "eco_route: [$net getName] band moved by $shift gcell rows, off the supply shapes on [$run_layer getName]"
    }
    foreach end $ends {
      lassign $end column row
      lassign $column cx_lo cx_hi
      lassign $row ry_lo ry_hi
      set index 0
      foreach layer $routing_layers {
        set above [lindex $routing_layers [expr { $index + 1 }]]
        if { $layer == $run_layer } {
          break
        }
        if { $index == 0 } {
          set guide [odb::dbGuide_create $net $layer $above [odb::new_Rect $cx_lo $ry_lo $cx_hi $ry_hi] 0]
          $guide setIsConnectedToTerm 1
        } else {
          odb::dbGuide_create $net $layer $above \
            [odb::new_Rect $cx_lo [expr { min($ry_lo, $run_lo) }] $cx_hi [expr { max($ry_hi, $run_hi) }]] 0
        }
        incr index
      }
    }
    odb::dbGuide_create $net $run_layer $run_layer [odb::new_Rect $x_lo $run_lo $x_hi $run_hi] 0
    puts "eco_route: [$net getName] guided on [$run_layer getName] from x [format %.2f [expr { $x_lo / double($dbu) }]] to [format %.2f [expr { $x_hi / double($dbu) }]] um, y [format %.2f [expr { $run_lo / double($dbu) }]] to [format %.2f [expr { $run_hi / double($dbu) }]] um"
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts "eco_route:   guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Pin access for every pin, the new cells' included, while every net is
# still a plain net: detailed routing with frozen nets then reuses it
# (-no_pin_access), since writing its own access points back stopped on the
# frozen nets' pins (free(): invalid pointer in dbITerm::setAccessPoint,
# run top-15's third trial)
set pa_args ""
append_env_var pa_args dbProcessNode -db_process_node 1
append_env_var pa_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pa_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$pa_args

# The edited database, for detailed routing with the untouched nets frozen
# (flow/common/eco_freeze.py, flow/common/eco_detail_route.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_fix_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_fix_edit.sdc
