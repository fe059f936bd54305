# Layout figures of a routed block
#
# Environment: LAYOUT_ODB, LAYOUT_LIBS (one corner), LAYOUT_CORNER (a name
# for the report), LAYOUT_SDC, LAYOUT_SPEF (optional; without it wires are
# estimated from the placement and the report says so), LAYOUT_SLVT_LIMIT
# (percent). Exits 1 on an SLVT share above the limit or on missing input.

proc fail { message } {
  puts "report_layout: FAIL $message"
  exit 1
}

proc note { message } {
  puts "report_layout: $message"
}

foreach name {LAYOUT_ODB LAYOUT_LIBS LAYOUT_CORNER LAYOUT_SDC LAYOUT_SLVT_LIMIT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
foreach path [concat $::env(LAYOUT_ODB) $::env(LAYOUT_SDC) $::env(LAYOUT_LIBS)] {
  if { ![file exists $path] } {
    fail "missing $path"
  }
}

# Read the block
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
note "database $::env(LAYOUT_ODB), corner $::env(LAYOUT_CORNER)"

# Count cells and area
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] } {
    incr physical
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
if { $cells == 0 } {
  fail "no standard cells in the database"
}
set utilisation [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
set share [expr { 100.0 * $slvt / $cells }]
note [format "core %.0f um2, macros %.0f um2, cells %d (%.0f um2), utilisation %.1f%% of the area outside macros" \
  $core_area $macro_area $cells $cell_area $utilisation]
note [format "SLVT %d of %d cells, %.1f%% (limit %s%%); %d fill, tap and decap cells not counted" \
  $slvt $cells $share $::env(LAYOUT_SLVT_LIMIT) $physical]

# Measure the channels between block instances in a row
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mdx_part" } {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
if { [llength $boxes] > 0 } {
  set rows [dict create]
  foreach box $boxes {
    dict lappend rows [lindex $box 1] $box
  }
  set row_bottoms [lsort -integer [dict keys $rows]]
  foreach bottom $row_bottoms {
    set row [lsort -integer -index 0 [dict get $rows $bottom]]
    set gaps {}
    for { set i 1 } { $i < [llength $row] } { incr i } {
      lappend gaps [format %.3f [expr { double([lindex $row $i 0] - [lindex $row [expr { $i - 1 }] 2]) / $dbu }]]
    }
    note "channels in the row at y [format %.3f [expr { double($bottom) / $dbu }]] um: $gaps um"
  }
  if { [llength $row_bottoms] == 2 } {
    set south_top [lindex [lindex [dict get $rows [lindex $row_bottoms 0]] 0] 3]
    set north_bottom [lindex $row_bottoms 1]
    note "spine [format %.3f [expr { double($north_bottom - $south_top) / $dbu }]] um between the rows"
  }
}

# Time the clock tree
read_sdc $::env(LAYOUT_SDC)
if { [info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) != "" } {
  if { ![file exists $::env(LAYOUT_SPEF)] } {
    fail "missing $::env(LAYOUT_SPEF)"
  }
  read_spef $::env(LAYOUT_SPEF)
  note "parasitics from $::env(LAYOUT_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  note "parasitics estimated from the placement, not extracted"
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  dict for {clock_name pins} [::clock_arrival::latencies] {
    if { $clock_name != $name } {
      continue
    }
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        lappend arrivals [expr { $seconds * 1e12 }]
      }
    }
  }
  if { [llength $arrivals] == 0 } {
    fail "no register arrivals for clock $name"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals] }]
  note [format "clock %s: %d registers, insertion %.1f ps mean, %.1f to %.1f ps, spread %.1f ps" \
    $name [llength $arrivals] $mean $low $high [expr { $high - $low }]]
}
report_clock_skew -digits 1

if { $share > $::env(LAYOUT_SLVT_LIMIT) } {
  fail [format "SLVT share %.1f%% is above %s%%" $share $::env(LAYOUT_SLVT_LIMIT)]
}
note PASS
