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
  # Each output chain's last station sends its partition's two saturation
  # flags into the credit return's first station
  for {set part 0} {$part < 8} {incr part} {
    set from u_gather.u_out_p${part}_s3
    lappend found [list credit "p$part s3-credit" $from ${station}1 [list from $from to ${station}1]]
  }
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

# Routed length (um) of a net's wire on each layer
proc bus_plan::wire_lengths { net micron } {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $lengths
  }
  set previous {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) +
                           abs([lindex $point 1] - [lindex $previous 1])) / double($micron)}]
        if {$length > 0} {
          set layer [[$decoder getLayer] getName]
          set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
          dict set lengths $layer [expr {$sum + $length}]
        }
      }
      set previous $point
    } elseif {$opcode in $starts} {
      set previous {}
    }
  }
  return $lengths
}

# Add one dict of lengths to another
proc bus_plan::add_lengths { total lengths } {
  dict for {layer length} $lengths {
    set sum [expr {[dict exists $total $layer] ? [dict get $total $layer] : 0.0}]
    dict set total $layer [expr {$sum + $length}]
  }
  return $total
}

proc bus_plan::format_lengths { lengths } {
  set items {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend items [format "%s:%.1f" $layer [dict get $lengths $layer]]
  }
  return [join $items ,]
}

# Zones, channels and spine from the partitions' outlines (DBU)
proc bus_plan::floorplan { block } {
  variable outline
  set outline {}
  set boxes {}
  for {set part 0} {$part < 8} {incr part} {
    set inst [$block findInst u_part$part]
    if {$inst eq "NULL"} {
      return "no partition u_part$part"
    }
    set box [$inst getBBox]
    lappend boxes [list u_part$part [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set outline parts $boxes
  dict set outline west [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  dict set outline east [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  dict set outline spine [list \
    [tcl::mathfunc::max {*}[lmap box [lsearch -all -inline -regexp $boxes {^u_part[0246] }] { lindex $box 4 }]] \
    [tcl::mathfunc::min {*}[lmap box [lsearch -all -inline -regexp $boxes {^u_part[1357] }] { lindex $box 2 }]]]
  set channels {}
  for {set pair 0} {$pair < 3} {incr pair} {
    set west_pair [lrange $boxes [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set east_pair [lrange $boxes [expr {2 * $pair + 2}] [expr {2 * $pair + 3}]]
    lappend channels [list [tcl::mathfunc::max {*}[lmap box $west_pair { lindex $box 3 }]] \
                        [tcl::mathfunc::min {*}[lmap box $east_pair { lindex $box 1 }]]]
  }
  dict set outline channels $channels
  return ""
}

# Region of a point (DBU): west zone, channel N (east of pair N), spine, east zone
proc bus_plan::place { x y } {
  variable outline
  if {$x < [dict get $outline west]} {
    return "west zone"
  }
  if {$x > [dict get $outline east]} {
    return "east zone"
  }
  set channel 0
  foreach span [dict get $outline channels] {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return "channel $channel"
    }
    incr channel
  }
  lassign [dict get $outline spine] y0 y1
  if {$y >= $y0 && $y <= $y1} {
    return spine
  }
  foreach box [dict get $outline parts] {
    lassign $box name x0 box_y0 x1 box_y1
    if {$x >= $x0 && $x <= $x1 && $y >= $box_y0 && $y <= $box_y1} {
      return "over $name"
    }
  }
  return [expr {$y > $y1 ? "north edge" : "south edge"}]
}

# Count instances by region, as "place:count,..."
proc bus_plan::places { insts } {
  set counts {}
  foreach inst $insts {
    set box [$inst getBBox]
    dict incr counts [place [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [join [lmap {name count} $counts { string cat $name : $count }] ,]
}

# Hold buffers among repeaters, by the name that repair gives them
proc bus_plan::holds { insts } {
  return [llength [lsearch -all -regexp [lmap inst $insts { $inst getName }] {^hold\d+$}]]
}

proc bus_plan::centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Mean centre (DBU) of a partition's pins that match the patterns
proc bus_plan::pins_centre { inst patterns } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [centre [$iterm getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Buffers and inverters, and whether the flow added them (synthesis names its own _N_)
proc bus_plan::is_repeater { inst } {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]}]
}

proc bus_plan::is_added { inst } {
  return [expr {![regexp {^_\d+_$} [$inst getName]]}]
}

# Follow a net through buffers and inverters to its loads
# Returns the net that drives each net's repeater, keyed by net id, and the
# loads as {iterm-or-bterm net}.
proc bus_plan::trace { root } {
  set parents [dict create [$root getId] [list $root {} {}]]
  set loads {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        lappend loads [list $iterm $net]
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $parents [$next getId]]} {
          dict set parents [$next getId] [list $next $net $inst]
          lappend queue $next
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list $bterm $net]
      }
    }
  }
  return [list $parents $loads]
}

# Nets and added repeaters from the root of a trace to one load's net
proc bus_plan::chain { parents net } {
  set nets {}
  set repeaters {}
  while {$net ne ""} {
    lassign [dict get $parents [$net getId]] - parent repeater
    lappend nets $net
    if {$repeater ne "" && [is_added $repeater]} {
      lappend repeaters $repeater
    }
    set net $parent
  }
  return [list $nets $repeaters]
}

# Name of a load: instance/pin, or the port's name
proc bus_plan::load_name { load } {
  if {[catch {$load getInst} inst]} {
    return [$load getName]
  }
  return "[$inst getName]/[[$load getMTerm] getName]"
}

# One distribution hop over several bits, each {driver target}
# The driver is an output iterm or an input port, and the target a glob on
# the load's name. Wire is summed over the nets that the bits use, once each.
proc bus_plan::hop { group name from to bits micron } {
  set nets {}
  set repeaters {}
  set span 0.0
  foreach bit $bits {
    lassign $bit driver target
    set root [$driver getNet]
    if {$root eq "NULL"} {
      return [list error "$group $name: no net on [load_name $driver]"]
    }
    lassign [trace $root] parents loads
    set found {}
    foreach load $loads {
      if {[string match $target [string map {\\ ""} [load_name [lindex $load 0]]]]} {
        set found $load
        break
      }
    }
    if {$found eq ""} {
      return [list error "$group $name: [load_name $driver] does not reach $target"]
    }
    lassign $found load net
    lassign [chain $parents $net] bit_nets bit_repeaters
    foreach net $bit_nets {
      dict set nets [$net getId] $net
    }
    foreach repeater $bit_repeaters {
      dict set repeaters [$repeater getId] $repeater
    }
    lassign [centre [$driver getBBox]] x0 y0
    lassign [centre [$load getBBox]] x1 y1
    set span [expr {$span + (abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
  }
  set lengths {}
  set wire 0.0
  set longest 0.0
  set unrouted 0
  foreach net [dict values $nets] {
    set net_lengths [wire_lengths $net $micron]
    if {[dict size $net_lengths] == 0} {
      incr unrouted
    }
    set net_wire [tcl::mathop::+ 0.0 {*}[dict values $net_lengths]]
    set wire [expr {$wire + $net_wire}]
    set longest [expr {max($longest, $net_wire)}]
    set lengths [add_lengths $lengths $net_lengths]
  }
  set count [llength $bits]
  return [list hop $group $name $from $to $count [format %.1f [expr {$span / $count}]] \
            [format %.1f $wire] [format %.1f $longest] [format_lengths $lengths] $unrouted \
            [dict size $repeaters] [holds [dict values $repeaters]] [places [dict values $repeaters]]]
}

# A net's whole tree: loads, partition pins, nets, added repeaters, wire
proc bus_plan::tree { group name root micron } {
  lassign [trace $root] parents loads
  set pins 0
  foreach load $loads {
    if {![catch {[lindex $load 0] getInst} inst] && [[$inst getMaster] isBlock]} {
      incr pins
    }
  }
  set lengths {}
  set unrouted 0
  set repeaters {}
  dict for {id entry} $parents {
    lassign $entry net - repeater
    set net_lengths [wire_lengths $net $micron]
    if {[dict size $net_lengths] == 0} {
      incr unrouted
    }
    set lengths [add_lengths $lengths $net_lengths]
    if {$repeater ne "" && [is_added $repeater]} {
      lappend repeaters $repeater
    }
  }
  return [list tree $group $name [llength $loads] $pins [dict size $parents] \
            [format %.1f [tcl::mathop::+ 0.0 {*}[dict values $lengths]]] [format_lengths $lengths] \
            $unrouted [llength $repeaters] [holds $repeaters] [places $repeaters]]
}

# Output pin of a station's control flip-flop
proc bus_plan::control_output { index station bit } {
  set key "$station $bit"
  if {![dict exists $index $key]} {
    return ""
  }
  foreach iterm [[dict get $index $key] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Write the budget, regions, and reset, saturation and test distribution (one row a line)
proc bus_plan::distribution { block micron file } {
  variable outline
  variable budget
  set rows [list [list budget $budget]]
  set problems {}

  # Regions of the floorplan (um)
  set die [$block getDieArea]
  set um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($micron)} }]
  lassign $um die_x0 die_y0 die_x1 die_y1
  set edges [list $die_x0 [expr {[dict get $outline west] / double($micron)}]]
  set names [list "west zone"]
  set channel 0
  foreach span [dict get $outline channels] {
    lappend edges [expr {[lindex $span 0] / double($micron)}] [expr {[lindex $span 1] / double($micron)}]
    lappend names "pair $channel" "channel $channel"
    incr channel
  }
  lappend edges [expr {[dict get $outline east] / double($micron)}] $die_x1
  lappend names "pair $channel" "east zone"
  foreach name $names x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    lappend rows [list region $name [format %.2f $x0] [format %.2f $x1] [format %.2f $die_y0] [format %.2f $die_y1]]
  }
  lassign [dict get $outline spine] spine_y0 spine_y1
  lappend rows [list region spine [format %.2f [expr {[dict get $outline west] / double($micron)}]] \
                  [format %.2f [expr {[dict get $outline east] / double($micron)}]] \
                  [format %.2f [expr {$spine_y0 / double($micron)}]] [format %.2f [expr {$spine_y1 / double($micron)}]]]

  # Index the stations' control flip-flops by station and bit
  set index {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(u_[a-z]+\.u_[a-z0-9_]+)\.ctrl_out(?:\[(\d+)\])?\$} $name -> station bit]} {
      dict set index "$station [expr {$bit eq "" ? 0 : $bit}]" $inst
    }
  }

  # Reset: the synchroniser, then bit 2 of the broadcast stations
  foreach stage {stage1 stage2} {
    set inst [$block findInst "u_rst_sync.$stage\$_DFF_P_"]
    if {$inst eq "NULL"} {
      lappend problems "reset: no flip-flop u_rst_sync.$stage"
      continue
    }
    lassign [centre [$inst getBBox]] x y
    lappend rows [list point reset u_rst_sync.$stage [format %.2f [expr {$x / $micron}]] \
                    [format %.2f [expr {$y / $micron}]] [place $x $y]]
  }
  set port [$block findBTerm rst_n]
  if {$port eq "NULL"} {
    lappend problems "reset: no port rst_n"
  } else {
    lappend rows [hop reset port-sync rst_n u_rst_sync [list [list $port "u_rst_sync.stage1*/D"]] $micron]
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set stations [list u_broadcast.u_west]
    foreach stage {1 2 3} {
      lappend stations u_broadcast.u_bc_q${pair}_s$stage
    }
    foreach from [lrange $stations 0 end-1] to [lrange $stations 1 end] label {west-s1 s1-s2 s2-s3} {
      set driver [control_output $index $from 2]
      if {$driver eq ""} {
        lappend problems "reset: no reset flip-flop in $from"
        continue
      }
      lappend rows [hop reset "q$pair $label" $from $to [list [list $driver "$to.ctrl_out*2*/D"]] $micron]
    }
    set driver [control_output $index [lindex $stations end] 2]
    if {$driver eq ""} {
      lappend problems "reset: no reset flip-flop in [lindex $stations end]"
      continue
    }
    foreach part [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      lappend rows [hop reset "q$pair s3-p$part" [lindex $stations end] u_part$part \
                      [list [list $driver "u_part$part/rst_n"]] $micron]
    }
  }

  # Saturation flags: each output chain's last station to the credit return
  for {set part 0} {$part < 8} {incr part} {
    set from u_gather.u_out_p${part}_s3
    set bits {}
    foreach bit {1 2} {
      set driver [control_output $index $from $bit]
      if {$driver eq ""} {
        lappend problems "saturation: no flag flip-flop $bit in $from"
        continue
      }
      lappend bits [list $driver "u_gather.u_credit_s1.ctrl_out*/D"]
    }
    if {[llength $bits] > 0} {
      lappend rows [hop saturation "p$part s3-credit" $from u_gather.u_credit_s1 $bits $micron]
    }
  }
  set port [$block findBTerm out_credit]
  if {$port eq "NULL"} {
    lappend problems "saturation: no port out_credit"
  } else {
    lappend rows [hop saturation "port-s1" out_credit u_gather.u_credit_s1 \
                    [list [list $port "u_gather.u_credit_s1.ctrl_out*/D"]] $micron]
  }

  # Test: scan enable and test mode trees, then the scan links between partitions
  foreach signal {scan_en test_mode} {
    set port [$block findBTerm $signal]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "test: no port $signal"
      continue
    }
    lappend rows [tree test $signal [$port getNet] $micron]
    for {set part 0} {$part < 8} {incr part} {
      lappend rows [hop test "$signal p$part" $signal u_part$part [list [list $port "u_part$part/$signal"]] $micron]
    }
  }
  set order {0 2 4 6 7 5 3 1}
  set links [list [list scan_in u_part0]]
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lappend links [list u_part$from u_part$to]
  }
  lappend links [list u_part[lindex $order end] scan_out]
  foreach link $links {
    lassign $link from to
    set bits {}
    for {set chain 0} {$chain < 4} {incr chain} {
      if {$from eq "scan_in"} {
        set driver [$block findBTerm "scan_in\[$chain\]"]
      } else {
        set driver [[$block findInst $from] findITerm "scan_out\[$chain\]"]
      }
      set target [expr {$to eq "scan_out" ? "scan_out\\\[$chain\\\]" : "$to/scan_in\\\[$chain\\\]"}]
      if {$driver eq "NULL" || $driver eq ""} {
        lappend problems "scan: no chain $chain out of $from"
        continue
      }
      lappend bits [list $driver $target]
    }
    if {[llength $bits] > 0} {
      lappend rows [hop scan "$from-$to" $from $to $bits $micron]
    }
  }

  set out [open $file w]
  foreach row $rows {
    if {[lindex $row 0] eq "error"} {
      lappend problems [lindex $row 1]
      continue
    }
    puts $out [join $row "\t"]
  }
  close $out
  return $problems
}

# Centre (DBU) of a segment's end: a station, the sequencer, or the partition pins it passes
proc bus_plan::end_centre { block centres query end } {
  if {[dict exists $centres $end]} {
    return [dict get $centres $end]
  }
  if {[regexp {^u_part\d+$} $end]} {
    set patterns {}
    foreach pattern [dict get $query through] {
      if {[regexp "^$end/(.+)$" $pattern -> pin]} {
        lappend patterns $pin
      }
    }
    return [pins_centre [$block findInst $end] $patterns]
  }
  return {}
}

# One row of the segment table, or {error message}
proc bus_plan::segment_row { block micron centres query segment lengths longest unrouted } {
  lassign $segment - group name from to paths slack start end nets repeaters
  set ends {}
  foreach station [list $from $to] {
    set centre [end_centre $block $centres $query $station]
    if {$centre eq ""} {
      return [list error "no position for $station"]
    }
    lappend ends $centre
  }
  lassign $ends a b
  set span [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($micron)}]
  set insts {}
  foreach repeater [split $repeaters " "] {
    if {$repeater eq ""} {
      continue
    }
    set inst [$block findInst [lindex [split $repeater :] 0]]
    if {$inst eq "NULL"} {
      return [list error "no repeater $repeater"]
    }
    lappend insts $inst
  }
  return [list $group $name $from $to $paths $slack [llength [split $nets " "]] [format %.1f $span] \
            [format %.1f [tcl::mathop::+ 0.0 {*}[dict values $lengths]]] [format %.1f $longest] \
            [format_lengths $lengths] $unrouted [llength $insts] [holds $insts] [places $insts] $start $end]
}

# Report the plan from the database and check the budget (OpenROAD)
# With a table folder, also write the stations, segments and distribution
# there as TSV for scripts/bus_plan_doc.py.
proc bus_plan::report { odb_file segment_file detail_file {table_dir ""} } {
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
  set tables [expr {$table_dir ne ""}]
  if {$tables} {
    set problem [floorplan $block]
    if {$problem ne ""} {
      puts "bus_plan: FAIL: $problem"
      return 1
    }
    file mkdir $table_dir
    set station_table [open $table_dir/stations.tsv w]
    puts $station_table [join {group station cells x_um y_um place paths} "\t"]
    set segment_table [open $table_dir/segments.tsv w]
    puts $segment_table [join {group segment from to paths slack_ps nets span_um wire_um longest_um \
                                 layers_um unrouted repeaters hold places start end} "\t"]
    set queries {}
    foreach segment [segments] {
      dict set queries [lrange $segment 0 1] [lindex $segment 4]
    }
  }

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

  # Index the station cells by prefix, and the sequencer's
  set station_cells {}
  foreach inst [$block getInsts] {
    set station [owner [$inst getName]]
    if {[string match u_*.u_* $station] || $station eq "u_sequencer"} {
      dict lappend station_cells $station $inst
    }
  }
  set centres {}
  if {[dict exists $station_cells u_sequencer]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [dict get $station_cells u_sequencer] {
      lassign [centre [$inst getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [dict get $station_cells u_sequencer]]
    dict set centres u_sequencer [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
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
      dict set centres $station [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      if {$tables} {
        puts $station_table [join [list $group $station $count [format %.2f [expr {$sum_x / $count / $micron}]] \
                                     [format %.2f [expr {$sum_y / $count / $micron}]] \
                                     [place [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $paths] "\t"]
      }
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
      set lengths {}
      set longest 0.0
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
        if {$tables} {
          set net_lengths [wire_lengths $net $micron]
          set lengths [add_lengths $lengths $net_lengths]
          set longest [expr {max($longest, [tcl::mathop::+ 0.0 {*}[dict values $net_lengths]])}]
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
      if {$tables} {
        if {[dict exists $queries [list $group $name]]} {
          set row [segment_row $block $micron $centres [dict get $queries [list $group $name]] $segment \
                     $lengths $longest $unrouted]
        } else {
          set row [list error "not a segment of the plan"]
        }
        if {[lindex $row 0] eq "error"} {
          puts "bus_plan: FAIL: $group $name: [lindex $row 1]"
          incr failures
        } else {
          puts $segment_table [join $row "\t"]
        }
      }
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
  if {$tables} {
    close $station_table
    close $segment_table
    foreach problem [distribution $block $micron $table_dir/distribution.tsv] {
      puts "bus_plan: FAIL: $problem"
      incr failures
    }
    puts "bus_plan: tables in $table_dir"
  }
  puts ""
  return $failures
}

# Run the report when OpenROAD runs this file
if {[info commands ord::get_db] ne "" && [info exists ::env(BUS_PLAN_ODB)]} {
  set table_dir [expr {[info exists ::env(BUS_PLAN_TABLES)] ? $::env(BUS_PLAN_TABLES) : ""}]
  set failures [bus_plan::report $::env(BUS_PLAN_ODB) $::env(BUS_PLAN_SEGMENTS) $::env(BUS_PLAN_REPEATERS) \
                  $table_dir]
  if {$failures > 0} {
    puts "bus_plan: FAIL, $failures problems"
    exit 1
  }
  puts "bus_plan: PASS, every segment at least $bus_plan::budget ps"
  exit 0
}
