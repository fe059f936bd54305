# Netlist for the scan flush
read_db $::env(SCAN_FLUSH_ODB)

# Leave out masters without a signal pin (taps, fill, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_FLUSH_NETLIST)
puts "scan_flush: wrote $::env(SCAN_FLUSH_NETLIST) without [llength $physical] physical-only masters"
