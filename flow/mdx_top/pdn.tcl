# Top power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Take out the rows that touch a partition's edge, with their taps
# Their outer M2 rail lies half over the partition, on its M2 obstruction
# (8 shorts in run top-9, one at each partition's spine edge).
set block [ord::get_db_block]
set part_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mdx_part" } {
    set box [$inst getBBox]
    lappend part_edges [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set removed_rows 0
set removed_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set touches 0
  foreach edge $part_edges {
    lassign $edge y0 y1 x0 x1
    if { ([$box yMin] == $y1 || [$box yMax] == $y0) && [$box xMin] < $x1 && [$box xMax] > $x0 } {
      set touches 1
    }
  }
  if { !$touches } {
    continue
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] } {
      odb::dbInst_destroy $inst
      incr removed_taps
    }
  }
  odb::dbRow_destroy $row
  incr removed_rows
}
utl::info FLW 964 "pdn: $removed_rows rows on partition edges taken out with $removed_taps cells"

# Build the core grid: rails, M5 straps where the top's cells sit, M6 and
# M7 straps up to the M8 and M9 mesh, which carries the supply pins
# The mesh takes 60% of M8 and M9, with three straps of each rail under
# every 16 um bump. At a 21.6 um pitch of 1.6 um straps the drop from the
# bumps was 8.05% (run top-9).
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {2.7}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {5.4}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.128} -pitch {10.8} -offset {5.4}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.1} -pitch {5.4} -offset {2.7}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.1} -pitch {5.4} -offset {2.7}

# A pair of M6 straps across the middle of each row of partitions
# Sign-off's drop analysis feeds a partition's current into each of its M5
# supply pins at the pin's middle. The regular M6 straps crossed the pins
# 3.4 um from there, and that length of 0.12 um M5 strap gave 15 of the
# 26 mV of drop at the partitions (run top-10). On the floorplan, with the
# partitions' and the code table's power of run top-10, the pair took the
# partitions from 3.74% to 1.64%.
set part_master [[ord::get_db] findMaster mdx_part]
set pin_y0 {}
set pin_y1 {}
foreach mpin [[$part_master findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if { [[$box getTechLayer] getName] == "M5" } {
      lappend pin_y0 [$box yMin]
      lappend pin_y1 [$box yMax]
    }
  }
}
set pin_middle [expr { ([tcl::mathfunc::min {*}$pin_y0] + [tcl::mathfunc::max {*}$pin_y1]) / 2.0 }]
set middles {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $part_master } {
    set box [$inst getBBox]
    if { [$inst getOrient] == "R0" } {
      lappend middles [expr { [$box yMin] + $pin_middle }]
    } else {
      lappend middles [expr { [$box yMax] - $pin_middle }]
    }
  }
}
set middles [lsort -real -unique $middles]
if { [llength $middles] != 2 } {
  utl::error FLW 969 "pdn: partition pins' middles at $middles, two rows expected"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]
set core_y1 [[$block getCoreArea] yMax]
set middle_width 0.288
set middle_spacing 0.096
set middle_offset [expr { ([lindex $middles 0] - $core_y0) / $dbu - ($middle_width + $middle_spacing) / 2.0 }]
set middle_pitch [expr { ([lindex $middles 1] - [lindex $middles 0]) / $dbu }]
add_pdn_stripe -grid {core} -layer {M6} -width $middle_width -spacing $middle_spacing -starts_with GROUND \
  -pitch [format %.3f $middle_pitch] -offset [format %.3f $middle_offset] -number_of_straps 2
utl::info FLW 973 "pdn: M6 pairs at [lmap y $middles { format %.3f [expr { $y / double($dbu) }] }] um"
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Space the upper cuts as the DRC deck needs, because pdngen's default arrays
# put V6 cuts 34 nm apart and V8 cuts too close for the GDS
# Four by four V8 cuts at each of the mesh's 13,000 crossings keep the GDS
# and the DRC run small.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.4 0.4}

# Join the partitions' M5 supply straps to the M6 straps that cross them
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {mdx_part}
add_pdn_connect -grid {partitions} -layers {M5 M6}

# Join the code table's M4 rails through M5 straps over it
# Three 0.12 um straps of each rail at a 5.4 um pitch carried its 8.6 mA
# with 14.5 mV of drop (2.08%); 0.312 um straps at 2.7 um gave 11.8 mV
# (on the floorplan, as above).
define_pdn_grid -name {code_table} -voltage_domains {CORE} -macro -cells {fakeram_256x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {code_table} -layer {M5} -width {0.312} -spacing {0.072} -pitch {2.7} -offset {1.35}
add_pdn_connect -grid {code_table} -layers {M4 M5}
add_pdn_connect -grid {code_table} -layers {M5 M6}

# Keep the router out of the edge strips beyond the partitions on M1 to M5
# The core ends 1.08 um inside the north and south edges, and the strip
# between the partitions and the die edge has no obstruction. Global routing
# took hops between channels along it on M2, about 46 ohm/um (213 um of M2
# on one net, 0.53 ns of slew at its repeater, run top-11), where M6 over the
# partitions gives about 12. The channels' ends stay open.
# On by default (TOP_EDGE_BLOCKAGE = 1): a trial of run top-11's revision
# with it had no slew or capacitance violation left after repair at global
# routing, against 50 without it.
# The obstructions reach TOP_EDGE_INSET_UM into each partition as well:
# the partition's abstract obstructs M1 to M5 only from 0.139 um inside its
# outer edge, and run top-15's one short (net5723 to net5731 on M2 at
# y = 1.125 um, 0.045 um inside u_part4) lay in that sliver. The
# partition's pins lie on its spine edge and its supply pins start 1.071 um
# inside the outer edge, so the inset covers no pin.
set obstructed 0
set die [$block getDieArea]
set inset [expr { round([expr { [info exists ::env(TOP_EDGE_INSET_UM)] ? $::env(TOP_EDGE_INSET_UM) : 0 }] * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { !$::env(TOP_EDGE_BLOCKAGE) || [$inst getMaster] != $part_master } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] == $core_y1 } {
    set strip [list [$box xMin] [expr { [$box yMax] - $inset }] [$box xMax] [$die yMax]]
  } elseif { [$box yMin] == $core_y0 } {
    set strip [list [$box xMin] [$die yMin] [$box xMax] [expr { [$box yMin] + $inset }]]
  } else {
    continue
  }
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip
    incr obstructed
  }
}
utl::info FLW 975 "pdn: $obstructed routing obstructions in the edge strips over the partitions"
