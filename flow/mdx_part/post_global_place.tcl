# Partition after global placement

# Stitch the scan chains by location
source $::env(COMMON_DIR)/scan.tcl
scan_stitch
estimate_parasitics -placement
