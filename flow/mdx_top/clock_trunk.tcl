# Top clock trunk
#
# clk comes in at the north edge over the centre channel and drives a root
# at the centre of the spine. The trunk runs west and east along the spine,
# through a repeater and a branch buffer on each side, to one tap at the
# middle of each pair. A tap drives its two partitions' clk pins through one
# buffer, and the top's own registers nearest to it through a delay chain
# and the tree that clock_tree_synthesis builds below the chain. The first
# three taps also drive the stations in the channel east of their pair
# through a chain and a tree of their own, and the end taps the registers of
# the west and east zones.
#
# Each group of registers has two chains: one for the clock gates, whose
# registers sit a gate and a gated tree lower, and one for the registers
# hung on the clock directly. The tree builder does not balance the two (the
# east port register on the directly clocked side was 105 ps ahead of the
# gated ones in run top-10).
#
# A chain is a few delay stages beside its tap, which set its delay, and
# repeaters at most 40 um apart out to its registers. From a tap with
# long branches the first stage of the west zone's chain took 131 ps behind
# a 74 fF load in run top-10, against 67 ps in the east.
#
# The partitions' registers sit a whole partition tree below their clk pins,
# so the chain holds the top's registers back by about that much. After the
# tree is built, and again on the global routes, the delay stages are added
# or taken out until the top's registers of each chain meet the partitions'
# mean register arrival at their tap.

namespace eval trunk {
  variable chains
  variable buffer BUFx12f_ASAP7_75t_L
  variable delay_buffer BUFx4_ASAP7_75t_L
  variable hop 40.0
}

proc trunk::dbu { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc trunk::um { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc trunk::add_buffer { name master x y input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $net
}

proc trunk::pair_centre { pair } {
  set width [um [[[ord::get_db] findMaster mdx_part] getWidth]]
  return [expr { $::env(TOP_WEST_ZONE) + $pair * $::env(TOP_PAIR_PITCH) + $width / 2.0 }]
}

# Centre x (um) of the channel after pair 0, 1 or 2
proc trunk::channel_centre { channel } {
  set width [um [[[ord::get_db] findMaster mdx_part] getWidth]]
  return [expr { [pair_centre $channel] + $width / 2.0 + ($::env(TOP_PAIR_PITCH) - $width) / 2.0 }]
}

# The channel that holds a point outside the spine, or ""
proc trunk::channel_of { x y spine_y } {
  set half [expr { $::env(TOP_PAIR_PITCH) / 2.0 }]
  if { abs($y - $spine_y) < $::env(TOP_SPINE) / 2.0 + 1.0 } {
    return ""
  }
  for { set channel 0 } { $channel < 3 } { incr channel } {
    if { abs($x - [channel_centre $channel]) < 6.0 } {
      return $channel
    }
  }
  return ""
}

# The zone that holds a point, west or east of the pairs, or ""
proc trunk::zone_of { x } {
  set die_x [um [[[ord::get_db_block] getDieArea] xMax]]
  if { $x < $::env(TOP_WEST_ZONE) } {
    return w
  }
  if { $x > $die_x - $::env(TOP_EAST_ZONE) } {
    return e
  }
  return ""
}

# The pair whose partitions a chain is balanced to
proc trunk::pair_of { key } {
  set key [string trimright $key u]
  switch -- $key {
    w { return 0 }
    e { return 3 }
  }
  return [string trimleft $key c]
}

# A free instance name from a stem
proc trunk::free_name { stem } {
  set block [ord::get_db_block]
  set index 0
  while { [$block findInst ${stem}$index] != "NULL" } {
    incr index
  }
  return ${stem}$index
}

# A delay chain from a tap to a register net near x on the spine: delay
# stages beside the tap, then repeaters out to the register buffer
proc trunk::add_chain { key tap tap_x x spine_y chain_length } {
  variable chains
  variable buffer
  variable delay_buffer
  variable hop
  set y [expr { $spine_y - 1.0 }]
  set side [expr { $x < $tap_x - 1.0 ? -1 : 1 }]
  set net $tap
  set cells {}
  for { set stage 0 } { $stage < $chain_length } { incr stage } {
    set name clk_delay_${key}_$stage
    set net [add_buffer $name $delay_buffer [expr { $tap_x + $side * (2.0 + $stage * 0.5) }] $y $net]
    lappend cells $name
  }
  set hops {}
  set count [expr { int(ceil(abs($x - $tap_x) / $hop)) - 1 }]
  for { set index 1 } { $index <= $count } { incr index } {
    set name clk_hop_${key}_$index
    set net [add_buffer $name $buffer [expr { $tap_x + ($x - $tap_x) * $index / ($count + 1.0) }] $y $net]
    lappend hops $name
  }
  set regs [add_buffer clk_regs_$key $buffer [expr { $x - 1.0 }] $y $net]
  dict set chains $key [list $tap $cells $hops $regs]
}

# The chains of a placed trunk, read back from the database
proc trunk::recover_chains { } {
  variable chains
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if { ![regexp {^clk_regs_(.+)$} [$inst getName] -> key] } {
      continue
    }
    set cells {}
    set hops {}
    set net [[$inst findITerm A] getNet]
    while { 1 } {
      set driver [[$net getFirstOutput] getInst]
      set name [$driver getName]
      if { [string match clk_hop_* $name] } {
        set hops [linsert $hops 0 $name]
      } elseif { [string match clk_delay_* $name] } {
        set cells [linsert $cells 0 $name]
      } else {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict set chains $key [list $net $cells $hops [[$inst findITerm Y] getNet]]
  }
  utl::info FLW 966 "trunk: [dict size $chains] chains read back"
}

# Build the trunk and move every sink of clk to its tap
proc trunk::build { chain_length } {
  variable chains
  variable buffer
  variable delay_buffer
  set block [ord::get_db_block]
  set clock_net [$block findNet clk]
  set part_master [[ord::get_db] findMaster mdx_part]
  set part_height [um [$part_master getHeight]]
  set spine_y [expr { $::env(TOP_EDGE_MARGIN) + $part_height + $::env(TOP_SPINE) / 2.0 - 0.5 }]
  set pitch $::env(TOP_PAIR_PITCH)

  # Take the sinks off clk before the trunk joins it
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
  }

  # Root at the spine centre, under the clock pin
  set root_x [expr { ([pair_centre 1] + [pair_centre 2]) / 2.0 }]
  set root_net [add_buffer clk_root $buffer $root_x $spine_y $clock_net]

  # Repeater and branch buffer on each side, a tap at each pair
  set taps {}
  foreach side {west east} sign {-1 1} first {0 2} {
    set repeater_x [expr { $root_x + $sign * $pitch / 2.0 }]
    set branch_x [expr { $root_x + $sign * $pitch }]
    set repeater_net [add_buffer clk_trunk_${side}_repeater $buffer $repeater_x $spine_y $root_net]
    set branch_net [add_buffer clk_trunk_${side} $buffer $branch_x $spine_y $repeater_net]
    foreach pair [list $first [expr { $first + 1 }]] {
      dict set taps $pair [add_buffer clk_tap_$pair $buffer [pair_centre $pair] $spine_y $branch_net]
    }
  }

  # Partition clk pins through one buffer a pair, at the pins
  set parts {}
  foreach inst [$block getInsts] {
    if { [$inst getMaster] == $part_master } {
      regexp {u_part([0-9]+)$} [$inst getName] -> index
      dict set parts $index $inst
    }
  }
  for { set pair 0 } { $pair < 4 } { incr pair } {
    set south [[dict get $parts [expr { 2 * $pair }]] findITerm clk]
    set north [[dict get $parts [expr { 2 * $pair + 1 }]] findITerm clk]
    set box [$south getBBox]
    set pin_x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set net [add_buffer clk_part_$pair $buffer $pin_x [expr { $spine_y + 1.0 }] [dict get $taps $pair]]
    $south connect $net
    $north connect $net
  }

  # Delay chain from each tap to the top's registers near it, and one more
  # from each of the first three taps to the stations in the channel east of
  # its pair, each balanced on its own after the tree
  # Channel stations on the pairs' own trees were clocked up to 140 ps apart
  # from their neighbours in the same channel, and the west register's gate
  # hung on a leaf in a channel, 78 um away.
  set chains {}
  foreach kind {"" u} {
    for { set pair 0 } { $pair < 4 } { incr pair } {
      add_chain $pair$kind [dict get $taps $pair] [pair_centre $pair] [pair_centre $pair] $spine_y $chain_length
    }
    for { set channel 0 } { $channel < 3 } { incr channel } {
      add_chain c$channel$kind [dict get $taps $channel] [pair_centre $channel] [channel_centre $channel] \
        $spine_y $chain_length
    }
  }

  # And one from each end tap to the port registers of its zone
  # On the nearest pair's tree the east zone's registers were clocked 138 ps
  # before the mean of the port registers (run top-9).
  set die_x [um [[$block getDieArea] xMax]]
  foreach kind {"" u} {
    add_chain w$kind [dict get $taps 0] [pair_centre 0] [expr { $::env(TOP_WEST_ZONE) / 2.0 }] $spine_y \
      $chain_length
    add_chain e$kind [dict get $taps 3] [pair_centre 3] [expr { $die_x - $::env(TOP_EAST_ZONE) / 2.0 - 2.0 }] \
      $spine_y $chain_length
  }

  # Hang every register and gate on the register net of the nearest tap
  # The code table goes back on clk, to be hung on the tree after it is built.
  set moved 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { [$inst getMaster] == $part_master } {
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      $iterm connect $clock_net
      continue
    }
    lassign [$inst getLocation] x y
    set nearest 0
    for { set pair 1 } { $pair < 4 } { incr pair } {
      if { abs([um $x] - [pair_centre $pair]) < abs([um $x] - [pair_centre $nearest]) } {
        set nearest $pair
      }
    }
    set channel [channel_of [um $x] [um $y] $spine_y]
    if { $channel != "" } {
      set nearest c$channel
    }
    set zone [zone_of [um $x]]
    if { $zone != "" } {
      set nearest $zone
    }
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      append nearest u
    }
    $iterm connect [lindex [dict get $chains $nearest] 3]
    incr moved
  }

  # Take out the chains that got no sinks
  dict for {key chain} $chains {
    lassign $chain tap cells hops regs
    if { [llength [$regs getITerms]] > 1 } {
      continue
    }
    foreach name [concat $cells $hops clk_regs_$key] {
      set inst [$block findInst $name]
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }
    dict unset chains $key
  }
  set hop_count 0
  dict for {key chain} $chains {
    incr hop_count [llength [lindex $chain 2]]
  }
  utl::info FLW 960 "trunk: root, 4 branch buffers, 4 taps, [dict size $chains] delay chains of $chain_length stages\
    with $hop_count repeaters, $moved sinks moved to the chains"
}

# Nets that the tree builder must buffer: the register nets, every gated
# clock below them, and reg_clk
proc trunk::tree_nets { } {
  variable chains
  set block [ord::get_db_block]
  set nets {}
  dict for {pair chain} $chains {
    lappend nets [[lindex $chain 3] getName]
  }
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm GCLK] getNet]
      if { $net != "NULL" } {
        lappend nets [$net getName]
      }
    }
  }
  lappend nets [[[$block findBTerm reg_clk] getNet] getName]
  return $nets
}

# Arrival (ps) of the rising clock at a pin, at the slow corner
proc trunk::arrival { pin } {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set values {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    dict for {corner seconds} $corners {
      if { $corner == "slow" || [llength [dict keys $corners]] == 1 } {
        lappend values $seconds
      }
    }
  }
  if { [llength $values] == 0 } {
    utl::error FLW 962 "trunk: no clock arrival at $pin"
  }
  return [expr { [tcl::mathfunc::max {*}$values] * 1e12 }]
}

# Mean arrival (ps) at register clock pins
proc trunk::mean_arrival { pins } {
  if { [llength $pins] == 0 } {
    utl::error FLW 963 "trunk: no registers below a tap"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Register clock pins below a net, through buffers and clock gates
proc trunk::register_pins { net } {
  set pins {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(DFF|SDF)} $master] } {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif { [regexp {^(BUF|INV|ICG)} $master] } {
        set out [expr { [string match ICG* $master] ? "GCLK" : "Y" }]
        set next [[$inst findITerm $out] getNet]
        if { $next != "NULL" } {
          lappend queue $next
        }
      }
    }
  }
  return $pins
}

# Lengthen or shorten each chain so that the top's registers at a tap meet
# the partitions' mean register arrival: measure every chain on the
# parasitics given (placement or global_routing, or none for those already
# estimated), then change them. Returns the number of chains changed.
proc trunk::balance { part_latency parasitics } {
  return [balance_apply [balance_plan $part_latency $parasitics]]
}

# The stages to add (positive) or take out (negative) for each chain that
# needs a change
proc trunk::balance_plan { part_latency parasitics } {
  variable chains
  set block [ord::get_db_block]
  recover_chains
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]
  if { $parasitics != "none" } {
    estimate_parasitics -$parasitics
  }
  sta::worst_slack_cmd max
  set changes {}
  dict for {key chain} $chains {
    lassign $chain tap cells hops regs
    set part_pin u_part[expr { 2 * [pair_of $key] }]/clk
    set target [expr { [arrival $part_pin] + $part_latency }]
    set pins [register_pins $regs]
    if { [llength $pins] == 0 } {
      utl::warn FLW 968 "trunk: chain $key clocks no register, left as it is"
      continue
    }
    set actual [mean_arrival $pins]
    # A stage between two others, as an added one will be
    set stage_delay 30.0
    if { [llength $cells] > 0 } {
      set stage [lindex $cells [expr { [llength $cells] >= 3 ? 1 : "end" }]]
      set stage_delay [expr { [arrival $stage/Y] - [arrival $stage/A] }]
    }
    # A change of one stage must leave the chain nearer its target than
    # before, or the chain swings between two lengths: so the chain is off
    # by more than half a stage. (With 0.65 of a stage, the west zone's
    # chain stayed 21.4 ps late at 35.8 ps a stage, and its input registers
    # missed hold by 1.6 ps at FF, run top-12.)
    set change 0
    if { abs($target - $actual) > 0.5 * $stage_delay } {
      set change [expr { max(-8, min(8, round(($target - $actual) / $stage_delay))) }]
    }
    utl::info FLW 961 "trunk: chain $key registers at [format %.1f $actual] ps, partitions'\
      at [format %.1f $target] ps, [format %.1f $stage_delay] ps a stage, $change stages"
    if { $change != 0 } {
      dict set changes $key $change
    }
  }
  return $changes
}

# Add stages beside the tap, or take them from the front; the repeaters stay
proc trunk::balance_apply { changes } {
  variable chains
  variable delay_buffer
  set block [ord::get_db_block]
  recover_chains
  set changed 0
  dict for {key change} $changes {
    lassign [dict get $chains $key] tap cells hops regs
    if { $change > 0 } {
      set tap_driver [[$tap getFirstOutput] getInst]
      lassign [$tap_driver getLocation] x y
      set first_input [expr { [llength $cells] > 0 ? [lindex $cells 0] :
        [lindex [concat $hops [list clk_regs_$key]] 0] }]
      set first_input [[$block findInst $first_input] findITerm A]
      set input $tap
      for { set added 0 } { $added < $change } { incr added } {
        set name [free_name clk_delay_${key}_x]
        set input [add_buffer $name $delay_buffer [expr { [um $x] + 0.5 * ($added + 1) }] [expr { [um $y] - 1.0 }] \
          $input]
      }
      $first_input connect $input
      incr changed
    } elseif { [llength $cells] > 0 } {
      set removed [expr { min(-$change, [llength $cells]) }]
      set keep [lrange $cells $removed end]
      set drop [lrange $cells 0 [expr { $removed - 1 }]]
      set next [lindex [concat $keep $hops [list clk_regs_$key]] 0]
      [[$block findInst $next] findITerm A] connect $tap
      foreach name $drop {
        set inst [$block findInst $name]
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
      }
      incr changed
    }
  }
  recover_chains
  return $changed
}

# Registers of the chains on port paths: in the fanout of a data input, or
# in the fanin of a data output; the scan and test ports and the
# asynchronous resets aside
proc trunk::port_register_pins { } {
  variable chains
  set test_ports {scan_en test_mode scan_in scan_out rst_n reg_rst_n}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [lsearch -exact $test_ports [regsub {\[.*} [get_full_name $port] {}]] < 0 } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { [lsearch -exact $test_ports [regsub {\[.*} [get_full_name $port] {}]] < 0 } {
      lappend outputs $port
    }
  }
  set registers {}
  foreach inst [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    dict set registers [[sta::sta_to_db_inst $inst] getName] 1
  }
  set pins {}
  dict for {key chain} $chains {
    foreach pin [register_pins [lindex $chain 3]] {
      if { [dict exists $registers [file dirname $pin]] } {
        lappend pins $pin
      }
    }
  }
  utl::info FLW 980 "trunk: [llength $inputs] data inputs, [llength $outputs] data outputs,\
    [dict size $registers] cells on their paths, [llength $pins] of them registers below the chains"
  return $pins
}

# Hold back port registers that their leaf clocks early
# Sign-off holds the registers on port paths within 5% of the period (47
# ps) of their mean arrival at every corner. The chains set each group's
# mean; within a chain's tree one leaf can still come early (u_gather's
# credit register, 62 ps before the mean at SS, run top-11). A register
# more than trim_ps before the mean gets buffers of its own in front of its
# clock pin, one for about each trim_stage_ps; a late one is reported only.
# One delay buffer in front of one clock pin added 28 to 29 ps at SS on
# placement parasitics (a trial with the stand-in partition views).
# Measures on the parasitics already estimated. Returns the buffers added.
proc trunk::trim_ports { { trim_ps 20.0 } { trim_stage_ps 28.0 } } {
  variable delay_buffer
  set block [ord::get_db_block]
  recover_chains
  source /opt/signoff/sdc.tcl
  sta::worst_slack_cmd max
  set pins [port_register_pins]
  if { [llength $pins] == 0 } {
    utl::error FLW 976 "trunk: no port register below the chains"
  }
  set arrivals {}
  foreach pin $pins {
    dict set arrivals $pin [arrival $pin]
  }
  set mean [mean_arrival $pins]
  set lo [tcl::mathfunc::min {*}[dict values $arrivals]]
  set hi [tcl::mathfunc::max {*}[dict values $arrivals]]
  utl::info FLW 977 "trunk: [llength $pins] port registers at [format %.1f $mean] ps mean,\
    [format %.1f $lo] to [format %.1f $hi] ps"
  set added 0
  dict for {pin value} $arrivals {
    set early [expr { $mean - $value }]
    if { $early > $trim_ps } {
      set stages [expr { max(1, round($early / $trim_stage_ps)) }]
      set inst [$block findInst [file dirname $pin]]
      set iterm [$inst findITerm [file tail $pin]]
      set net [$iterm getNet]
      lassign [$inst getLocation] x y
      for { set stage 0 } { $stage < $stages } { incr stage } {
        set net [add_buffer [free_name clk_trim_[incr added]_x] $delay_buffer [um $x] [um $y] $net]
      }
      $iterm connect $net
      utl::info FLW 978 "trunk: $pin [format %.1f $early] ps early, $stages buffers"
    } elseif { -$early > $trim_ps } {
      utl::info FLW 979 "trunk: $pin [format %.1f [expr { -$early }]] ps late, left as it is"
    }
  }
  return $added
}
