# Top global routing layers

# Derate the lower layers for pin access and leave the upper ones open
# The transport buses run along the 10 um spine and spread onto M6 over the
# partitions. The platform's flat 0.25 left the spine overflowing at its
# west end, where every input and broadcast bus runs side by side.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take the tree builder's non-default rules off the clock nets
# With them, global routing counted single clock nets of the spine up to 195
# tracks over capacity in the gcell row at the north partitions' edge, and
# never converged.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "fastroute: non-default rules taken off $ndr_nets clock nets"

# Close the edge strips over the partitions to global routing on M2 to M5
# The strips carry routing obstructions on M1 to M5 (flow/mdx_top/pdn.tcl),
# but a strip is narrower than a gcell, and global routing still counted
# some of its tracks: run top-13 ended detailed routing with 5 violations,
# all on one net whose guide ran along the north strip over u_part1 at
# (211.45, 218.96) um. The gcells that hold a strip lie over a partition,
# whose own obstructions already close M1 to M5 there, so nothing else is
# lost.
# Off by default (TOP_EDGE_GRT_CLOSE = 0): with it, run top-14's first
# global routing had no overflow, but the incremental routing after the
# first repair pass (2,194 repeaters) ran in maze routing for 55 minutes
# without an end, and was stopped.
if { $::env(TOP_EDGE_BLOCKAGE) && [info exists ::env(TOP_EDGE_GRT_CLOSE)] && $::env(TOP_EDGE_GRT_CLOSE) } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set strips 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "mdx_part" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMax] == [$core yMax] } {
      set region [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    } elseif { [$box yMin] == [$core yMin] } {
      set region [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
    } else {
      continue
    }
    set region_um {}
    foreach value $region {
      lappend region_um [expr { $value / double($dbu) }]
    }
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $region_um -layer $layer -adjustment 1.0
    }
    incr strips
  }
  puts "fastroute: $strips edge strips closed to global routing on M2 to M5"
}
