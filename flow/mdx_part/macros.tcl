# Partition macro placement

# Find the macros by master
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc macros_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}
set rams [macros_of fakeram_256x64]
set delay_64 [macros_of fakeregfile_64x64]
set delay_32 [macros_of fakeregfile_32x46]
if { [llength $rams] != 4 || [llength $delay_64] != 1 || [llength $delay_32] != 1 } {
  utl::error FLW 930 "macros: expected 4 fakeram_256x64, 1 fakeregfile_64x64 and 1 fakeregfile_32x46,\
    found [llength $rams], [llength $delay_64] and [llength $delay_32]"
}

set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set site_width 0.054
proc snap { value step } {
  return [expr { round($value / $step) * $step }]
}

# Place the tile buffer RAMs along the south edge in two mirrored pairs
# The RAMs' pins are on their west edge, so the west RAM of each pair is
# mirrored and both face the pair's shared pin channel.
set ram_width [expr { [[[lindex $rams 0] getMaster] getWidth] / double($dbu) }]
set channel $::env(RAM_CHANNEL)
set pair_width [expr { 2 * $ram_width + $channel }]
set pair_west [list $core_x0 [expr { $core_x1 - $pair_width }]]
set channels {}
foreach pair {0 1} {
  set x [lindex $pair_west $pair]
  set west_ram [lindex $rams [expr { 2 * $pair }]]
  set east_ram [lindex $rams [expr { 2 * $pair + 1 }]]
  place_macro -macro_name [$west_ram getName] -orientation MY \
    -location [list [snap $x $site_width] $core_y0]
  set channel_x0 [expr { $x + $ram_width }]
  set east_x [snap [expr { $channel_x0 + $channel }] $site_width]
  place_macro -macro_name [$east_ram getName] -orientation R0 \
    -location [list $east_x $core_y0]
  lappend channels [list $channel_x0 $east_x]
}

# Place the FFT delay lines between the pairs, pins west toward their stages
# Stage 1 (64 x 64) feeds stage 2 (32 x 46) from the west, so each macro gets
# a third of the middle band of logic on its pin side.
set middle_x0 [expr { $core_x0 + $pair_width }]
set middle_width [expr { $core_x1 - $pair_width - $middle_x0 }]
place_macro -macro_name [[lindex $delay_64 0] getName] -orientation R0 \
  -location [list [snap [expr { $middle_x0 + $middle_width / 3.0 }] $site_width] $core_y0]
place_macro -macro_name [[lindex $delay_32 0] getName] -orientation R0 \
  -location [list [snap [expr { $middle_x0 + 2 * $middle_width / 3.0 }] $site_width] $core_y0]

# Keep the global placer out of the RAMs' pin channels
# The blockages are soft, so repair and hold buffers can still use the rows.
set ram_height [expr { [[[lindex $rams 0] getMaster] getHeight] / double($dbu) }]
foreach span $channels {
  lassign $span x0 x1
  set blockage [odb::dbBlockage_create $block \
    [expr { round($x0 * $dbu) }] [expr { round($core_y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round(($core_y0 + $ram_height) * $dbu) }]]
  $blockage setSoft
}
utl::info FLW 931 "macros: 6 macros placed, [llength $channels] pin channels of $channel um kept soft"
