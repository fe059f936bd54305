# Top before global placement

# Fix the transport stations along the spine
source $::env(TOP_DIR)/stations.tcl
place_stations
