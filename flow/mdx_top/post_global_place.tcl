# Top after global placement

# Release the stations for legalisation and repair
source $::env(TOP_DIR)/stations.tcl
release_stations

# Stitch the top's own scan chains by location
source $::env(COMMON_DIR)/scan.tcl
scan_stitch
estimate_parasitics -placement
