# Top after the clock tree

# Meet the partitions' register arrival at each tap
source $::env(COMMON_DIR)/clock_tree.tcl
source $::env(TOP_DIR)/clock_trunk.tcl
set arrival_file [open $::env(PART_VIEWS)/mdx_part_slow.arrival]
set part_latency [string trim [read $arrival_file]]
close $arrival_file
trunk::balance $part_latency placement

# Hang the code table, read the constraints again and repair
mdx_cts_finish

# Buffer the test_mode tree
# The flow's constraints hold test_mode at 0, and repair passes over a
# constant net, so its unbuffered 1 mm tree reached 1.89 ns of slew (run
# top-9). Repeaters go at most 100 um apart.
estimate_parasitics -placement
rsz::repair_net_cmd [get_nets test_mode] 100e-6 0.15 0.0
detailed_placement
check_placement -verbose
