# Top after floorplan

# Swap plain flip-flops for scan flip-flops
source $::env(COMMON_DIR)/scan.tcl
scan_replace

# Time the new scan inputs for hold only
# Their setup belongs to the 10 ns shift mode, and a chain stitched by
# location has hops across the die that no func-period repair should chase.
# The exception goes into the flow's own constraints, not the sign-off SDC.
set scan_inputs [get_pins -quiet */SI]
if { [llength $scan_inputs] == 0 } {
  utl::error FLW 956 "no scan inputs after scan_replace"
}
set_false_path -setup -to $scan_inputs
