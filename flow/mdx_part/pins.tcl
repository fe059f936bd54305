# Partition pins on the spine edge

# Group the ports along the north edge, west to east, in data-flow order
set pin_groups {
  {in_*}
  {seq_*}
  {ph_*}
  {cfg_*}
  {clk rst_n test_mode scan_en scan_in* scan_out*}
  {out_*}
  {st_*}
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc pin_bus_key { name } {
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] } {
    return [list $base $bit]
  }
  return [list $name 0]
}

# Collect the ports of each group in bus order, bit 0 first
set bterms [lmap bterm [$block getBTerms] { expr { [$bterm getSigType] == "SIGNAL" ? $bterm : [continue] } }]
set placed {}
set ordered_groups {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    set base_order {}
    set entries {}
    foreach bterm $bterms {
      set name [$bterm getName]
      lassign [pin_bus_key $name] base bit
      if { ![string match $pattern $base] || [lsearch -exact $placed $name] >= 0 } {
        continue
      }
      if { [lsearch -exact $base_order $base] < 0 } {
        lappend base_order $base
      }
      lappend entries [list [lsearch -exact $base_order $base] $bit $name]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
      lappend names [lindex $entry 2]
      lappend placed [lindex $entry 2]
    }
  }
  lappend ordered_groups $names
}
set missing [lmap bterm $bterms { expr { [lsearch -exact $placed [$bterm getName]] < 0 ? [$bterm getName] : [continue] } }]
if { [llength $missing] > 0 } {
  utl::error FLW 920 "pins: ports in no group: $missing"
}

# Find the free M5 tracks, clear of the supply straps
set track_pitch 0.048
set track_offset 0.012
set strap_pitch $::env(PDN_STRAP_PITCH)
set strap_offset $::env(PDN_STRAP_OFFSET)
set strap_span 0.312
set clearance 0.15
set core_x0 [expr { [$core xMin] / double($dbu) }]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]
set edge_margin 3.0
set free_tracks {}
for { set x $track_offset } { $x < $die_x1 } { set x [expr { $x + $track_pitch }] } {
  if { $x < $edge_margin || $x > $die_x1 - $edge_margin } {
    continue
  }
  set phase [expr { fmod($x - $core_x0 - $strap_offset + 10 * $strap_pitch, $strap_pitch) }]
  if { $phase > $strap_pitch - $clearance || $phase < $strap_span + $clearance } {
    continue
  }
  lappend free_tracks [format %.3f $x]
}

# Spread the pins evenly, with two empty slots between groups
set pin_count [llength $placed]
set gap_slots 2
set slot_count [expr { $pin_count + $gap_slots * ([llength $ordered_groups] - 1) }]
set slot_pitch [expr { ($die_x1 - 2 * $edge_margin) / double($slot_count) }]
set slot 0
set track_index 0
foreach names $ordered_groups {
  foreach name $names {
    set target [expr { $edge_margin + ($slot + 0.5) * $slot_pitch }]
    while { $track_index < [llength $free_tracks] - 1 &&
            [lindex $free_tracks $track_index] < $target } {
      incr track_index
    }
    if { $track_index >= [llength $free_tracks] } {
      utl::error FLW 921 "pins: no free M5 track left for $name"
    }
    set x [lindex $free_tracks $track_index]
    place_pin -pin_name $name -layer M5 -location [list $x $die_y1] \
      -pin_size {0.024 0.48} -force_to_die_boundary
    incr track_index
    incr slot
  }
  incr slot $gap_slots
}
utl::info FLW 922 "pins: $pin_count pins on the north edge at a pitch of [format %.2f $slot_pitch] um"
