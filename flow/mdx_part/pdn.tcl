# Partition power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Build the core grid: M1 and M2 rails, M5 straps as the supply pins
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}

# Connect the macros' M4 rails to the M5 straps that cross them
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro \
  -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {macros} -layers {M4 M5}
