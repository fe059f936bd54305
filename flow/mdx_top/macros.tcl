# Top macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y1 [expr { [$die yMax] / double($dbu) }]
set west $::env(TOP_WEST_ZONE)
set pair_pitch $::env(TOP_PAIR_PITCH)
set spine $::env(TOP_SPINE)
set margin $::env(TOP_EDGE_MARGIN)

proc um_of { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# Find the partitions by master, numbered by their instance names
set parts {}
set ram {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "mdx_part" } {
    if { ![regexp {u_part([0-9]+)$} [$inst getName] -> index] } {
      utl::error FLW 940 "macros: partition [$inst getName] has no index"
    }
    dict set parts $index $inst
  } elseif { $master == "fakeram_256x64" } {
    lappend ram $inst
  }
}
if { [dict size $parts] != 8 || [llength $ram] != 1 } {
  utl::error FLW 941 "macros: found [dict size $parts] partitions and [llength $ram] code-table macros, expected 8 and 1"
}
set part_master [[dict get $parts 0] getMaster]
set part_width [um_of [$part_master getWidth]]
set part_height [um_of [$part_master getHeight]]

# Place partition p in pair p/2, even ones south (R0), odd ones north (MX)
# Both rows touch the spine, so every partition's pins face it.
dict for {index inst} $parts {
  set pair [expr { $index / 2 }]
  set x [expr { $west + $pair * $pair_pitch }]
  if { $index % 2 == 0 } {
    set orientation R0
    set y $margin
  } else {
    set orientation MX
    set y [expr { $margin + $part_height + $spine }]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Place the code table flush with the west edge, just south of the spine, pins east
# Its pins are on the west edge of the master, so MY turns them to the logic.
set ram_master [[lindex $ram 0] getMaster]
set ram_height [um_of [$ram_master getHeight]]
set ram_x 0.0
set ram_y [expr { $margin + 0.27 * floor(($part_height - $ram_height - 2.0) / 0.27) }]
place_macro -macro_name [[lindex $ram 0] getName] -location [list $ram_x $ram_y] -orientation MY

utl::info FLW 942 "macros: 8 partitions of [format %.2f $part_width] x [format %.2f $part_height] um and the code table placed"
