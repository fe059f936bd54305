# Top pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]
set part_master [[ord::get_db] findMaster mdx_part]
set part_width [expr { [$part_master getWidth] / double($dbu) }]
set part_height [expr { [$part_master getHeight] / double($dbu) }]
set ram_height [expr { [[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu) }]
set margin $::env(TOP_EDGE_MARGIN)
set spine_y0 [expr { $margin + $part_height }]
set spine_y1 [expr { $spine_y0 + $::env(TOP_SPINE) }]

# Collect port names by pattern, buses in bit order
proc ports_matching { patterns } {
  set found {}
  foreach pattern $patterns {
    set entries {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [$bterm getSigType] != "SIGNAL" || ![string match $pattern $name] } {
        continue
      }
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend entries [list $bit $name]
    }
    foreach entry [lsort -integer -index 0 $entries] {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

# Spread pins evenly over a span of the west or east edge (x), on M4 tracks
proc place_edge { names x y0 y1 } {
  set step [expr { ($y1 - $y0) / double([llength $names]) }]
  if { $step < 0.096 } {
    utl::error FLW 945 "pins: [llength $names] pins do not fit between $y0 and $y1 um"
  }
  set y [expr { $y0 + $step / 2.0 }]
  foreach name $names {
    set track [expr { 0.012 + 0.048 * round(($y - 0.012) / 0.048) }]
    place_pin -pin_name $name -layer M4 -location [list $x $track] -pin_size {0.48 0.024} -force_to_die_boundary
    set y [expr { $y + $step }]
  }
}

# Bring the clock in at the centre channel of the north edge, on M7
set clock_x [expr { $::env(TOP_WEST_ZONE) + 2 * $::env(TOP_PAIR_PITCH) - ($::env(TOP_PAIR_PITCH) - $part_width) / 2.0 }]
set clock_x [expr { 0.016 + 0.064 * round(($clock_x - 0.016) / 0.064) }]
place_pin -pin_name clk -layer M7 -location [list $clock_x $die_y1] -pin_size {0.064 0.64} -force_to_die_boundary

# Place the input stream on the west edge north of the spine
set stream_in [ports_matching {in_valid in_first in_data* in_ready}]
place_edge $stream_in 0.0 [expr { $spine_y1 + 0.5 }] [expr { $die_y1 - 1.0 }]

# Place the reset, register port and test pins on the west edge south of the code table
set ram_y0 [expr { $margin + 0.27 * floor(($part_height - $ram_height - 2.0) / 0.27) }]
set west_control [ports_matching {rst_n test_mode scan_en scan_in* scan_out* reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
place_edge $west_control 0.0 1.0 [expr { $ram_y0 - 1.0 }]

# Place the output stream and the credit return on the east edge around the spine
set stream_out [ports_matching {out_valid out_first out_data* out_credit}]
place_edge $stream_out $die_x1 5.0 [expr { $die_y1 - 5.0 }]

# Check that every signal port has a place
set placed [concat clk $stream_in $west_control $stream_out]
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 946 "pins: ports in no group: $missing"
}
utl::info FLW 947 "pins: [llength $placed] pins placed, clk at x [format %.3f $clock_x] um on the north edge"
