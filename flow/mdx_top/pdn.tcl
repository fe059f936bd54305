# Top power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Build the core grid: rails, M5 straps where the top's cells sit, short M6
# and M7 straps up to the M8 and M9 mesh, which carries the supply pins
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {2.7}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {5.4}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.128} -pitch {21.6} -offset {10.8}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {0.4} -pitch {21.6} -offset {10.8}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {0.4} -pitch {21.6} -offset {10.8}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Space the upper cuts as the DRC deck needs, because pdngen's default arrays
# put V6 cuts 34 nm apart and V8 cuts too close for the GDS
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M5 supply straps to the M6 straps that cross them
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {mdx_part}
add_pdn_connect -grid {partitions} -layers {M5 M6}

# Join the code table's M4 rails through M5 straps over it
define_pdn_grid -name {code_table} -voltage_domains {CORE} -macro -cells {fakeram_256x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {code_table} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {2.7}
add_pdn_connect -grid {code_table} -layers {M4 M5}
add_pdn_connect -grid {code_table} -layers {M5 M6}
