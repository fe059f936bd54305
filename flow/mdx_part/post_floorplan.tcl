# Partition after floorplan

# Swap plain flip-flops for scan flip-flops
source $::env(COMMON_DIR)/scan.tcl
scan_replace
