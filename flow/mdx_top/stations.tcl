# Transport station placement
#
# Each station's cells are packed legally into a box at its place along the
# spine and held FIRM (fixed) through global placement, so that the placer builds
# the rest of the top around the transport. release_stations hands them back
# to legalisation and repair afterwards.

namespace eval stations {
  variable occupied
  variable fixed {}
  variable site 0
  variable row 0
}

proc stations::um { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc stations::dbu { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# Record the sites that placed cells already take, row by row
proc stations::map_rows { } {
  variable occupied
  array unset occupied
  measure_site
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED} || [[$inst getMaster] isBlock] } {
      continue
    }
    mark [$inst getBBox]
  }
}

proc stations::mark { box } {
  variable occupied
  variable site
  variable row
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row } {
    for { set x [$box xMin] } { $x < [$box xMax] } { incr x $site } {
      set occupied($x,$y) 1
    }
  }
}

# Take the site size once, because each query of the rows builds a long list
proc stations::measure_site { } {
  variable site
  variable row
  set first [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site [$first getWidth]
  set row [$first getHeight]
}

# Rows whose span lies in y0..y1 (um), each as {y x0 x1 orientation} in DBU
proc stations::rows_between { y0 y1 } {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= [dbu $y0] && [$box yMax] <= [dbu $y1] } {
      lappend found [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  return $found
}

# The cells of one station, found by their instance name prefix
proc stations::cells_of { prefix } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first "$prefix." [$inst getName]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 950 "stations: no cells under $prefix"
  }
  return $found
}

# Pack the cells into free sites of the rows in y0..y1, nearest to x first
proc stations::pack { prefix x y0 y1 } {
  variable occupied
  variable fixed
  variable site
  set cells [lsort -command stations::by_width [cells_of $prefix]]
  set rows [rows_between $y0 $y1]
  set target [dbu $x]
  set reach 0
  set placed 0
  set limit [dbu 60.0]
  while { $placed < [llength $cells] } {
    # Widen the window by a micron each round, on both sides of the target
    set reach [expr { $reach + [dbu 1.0] }]
    if { $reach > $limit } {
      utl::error FLW 951 "stations: $prefix does not fit within 60 um of x $x"
    }
    foreach row $rows {
      lassign $row y row_x0 row_x1 orient
      set x0 [expr { max($row_x0, $target - $reach) }]
      set x0 [expr { $row_x0 + (($x0 - $row_x0) / $site) * $site }]
      set x1 [expr { min($row_x1, $target + $reach) }]
      for { set sx $x0 } { $sx < $x1 && $placed < [llength $cells] } { incr sx $site } {
        set inst [lindex $cells $placed]
        set width [[$inst getMaster] getWidth]
        if { $sx + $width > $x1 || ![free $sx $y $width] } {
          continue
        }
        $inst setOrient $orient
        $inst setLocation $sx $y
        $inst setPlacementStatus FIRM
        mark [$inst getBBox]
        lappend fixed [$inst getName]
        incr placed
        set sx [expr { $sx + $width - $site }]
      }
    }
  }
  return $placed
}

proc stations::by_width { a b } {
  return [expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] }]
}

proc stations::free { x y width } {
  variable occupied
  variable site
  for { set sx $x } { $sx < $x + $width } { incr sx $site } {
    if { [info exists occupied($sx,$y)] } {
      return 0
    }
  }
  return 1
}

# Mean x (um) of a partition's pins whose names match the patterns
proc stations::pins_x { part patterns } {
  set inst [[ord::get_db_block] findInst $part]
  if { $inst == "NULL" } {
    utl::error FLW 952 "stations: no partition $part"
  }
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set box [$iterm getBBox]
        set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 953 "stations: $part has no pins $patterns"
  }
  return [um [expr { $sum / $count }]]
}

proc place_stations { } {
  set die [[ord::get_db_block] getDieArea]
  set die_x1 [stations::um [$die xMax]]
  set die_y1 [stations::um [$die yMax]]
  set part_height [stations::um [[[ord::get_db] findMaster mdx_part] getHeight]]
  set spine_y0 [expr { $::env(TOP_EDGE_MARGIN) + $part_height }]
  set spine_y1 [expr { $spine_y0 + $::env(TOP_SPINE) }]
  set west $::env(TOP_WEST_ZONE)
  set east [expr { $die_x1 - $::env(TOP_EAST_ZONE) }]
  stations::map_rows

  # Pack the edge registers in the zones, spread about the spine
  set west_x [expr { $west - 6.0 }]
  set east_x [expr { $east + $::env(TOP_EAST_ZONE) / 2.0 }]
  set zone_y0 [expr { $spine_y0 - 40.0 }]
  set zone_y1 [expr { $spine_y1 + 40.0 }]
  set count 0
  incr count [stations::pack u_scatter.u_west $west_x $zone_y0 $zone_y1]
  incr count [stations::pack u_broadcast.u_west $west_x $zone_y0 $zone_y1]
  incr count [stations::pack u_gather.u_east $east_x $zone_y0 $zone_y1]

  # Space each partition's three input stations evenly from the west register to its in_ pins
  for { set part 0 } { $part < 8 } { incr part } {
    set target [stations::pins_x u_part$part {in_*}]
    for { set stage 1 } { $stage <= 3 } { incr stage } {
      set x [expr { $west_x + ($target - $west_x) * $stage / 4.0 }]
      incr count [stations::pack u_scatter.u_in_p${part}_s$stage $x $spine_y0 $spine_y1]
    }
  }

  # Space each pair's broadcast stations toward its command, phasor and settings pins
  for { set pair 0 } { $pair < 4 } { incr pair } {
    set target [stations::pins_x u_part[expr { 2 * $pair }] {seq_* ph_* cfg_* rst_n}]
    for { set stage 1 } { $stage <= 3 } { incr stage } {
      set x [expr { $west_x + ($target - $west_x) * $stage / 4.0 }]
      incr count [stations::pack u_broadcast.u_bc_q${pair}_s$stage $x $spine_y0 $spine_y1]
    }
  }

  # Space each partition's output stations from its out_ pins to the east register
  for { set part 0 } { $part < 8 } { incr part } {
    set source [stations::pins_x u_part$part {out_* st_*}]
    for { set stage 1 } { $stage <= 3 } { incr stage } {
      set x [expr { $source + ($east_x - $source) * $stage / 4.0 }]
      incr count [stations::pack u_gather.u_out_p${part}_s$stage $x $spine_y0 $spine_y1]
    }
  }

  # Space the credit return evenly from the east zone to the west zone
  for { set stage 1 } { $stage <= 4 } { incr stage } {
    set x [expr { $east_x + ($west_x - $east_x) * $stage / 5.0 }]
    incr count [stations::pack u_gather.u_credit_s$stage $x $spine_y0 $spine_y1]
  }
  utl::info FLW 954 "stations: $count cells of [expr { 3 + 24 + 12 + 24 + 4 }] stations fixed along the spine"
}

proc release_stations { } {
  set block [ord::get_db_block]
  set count 0
  foreach name $stations::fixed {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  if { $count == 0 } {
    # A fresh session: release every fixed standard cell but the taps
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock] &&
           [[$inst getMaster] getType] != "CORE_WELLTAP" } {
        $inst setPlacementStatus PLACED
        incr count
      }
    }
  }
  utl::info FLW 955 "stations: $count station cells released"
}
