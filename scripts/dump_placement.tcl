# Placement dump for layout pictures
#
# Usage: ODB=file.odb OUT=file.tsv openroad -no_init -exit scripts/dump_placement.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(OUT) w]

# Write the die outline
set die [$block getDieArea]
puts $out [format "die\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] * $to_um}] [expr {[$die yMin] * $to_um}] [expr {[$die xMax] * $to_um}] [expr {[$die yMax] * $to_um}]]

# Write every placed instance with the first level of its name
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match "TAPCELL*" [$inst getName]] || [string match "*FILLER*" [$master getName]]} {
    continue
  } else {
    set name [string map {"\\" ""} [$inst getName]]
    set group [lindex [split $name "./"] 0]
  }
  set box [$inst getBBox]
  puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $group [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um}] [expr {[$box xMax] * $to_um}] [expr {[$box yMax] * $to_um}]]
}
close $out
puts "dump_placement: wrote $::env(OUT)"
