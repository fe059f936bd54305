# Top after the clock tree

# Meet the partitions' register arrival at each tap
source $::env(COMMON_DIR)/clock_tree.tcl
source $::env(TOP_DIR)/clock_trunk.tcl
set arrival_file [open $::env(PART_VIEWS)/mdx_part_slow.arrival]
set part_latency [string trim [read $arrival_file]]
close $arrival_file
trunk::balance $part_latency

# Hang the code table, read the constraints again and repair
mdx_cts_finish
