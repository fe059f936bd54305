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
