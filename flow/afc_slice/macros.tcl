# SRAM placement

# Find the four buffer SRAMs by name: u_sram0 and u_sram1 are half 0, banks 0
# and 1; u_sram2 and u_sram3 are half 1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_sram([0-3])\.} [$inst getName] -> index]} {
    dict set srams $index $inst
  }
}
if {[dict size $srams] != 4} {
  error "macros: found [dict size $srams] of the four SRAMs"
}

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set sram_master [[dict get $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Split the width left over by the two pairs and their channels equally into the
# west margin, the gap between the pairs and the east margin.
set spare [expr {($core_width - 4 * $sram_width - 2 * $afc_sram_channel) / 3.0}]
if {$spare < 2 * $afc_macro_halo} {
  error "macros: the core is too narrow for the SRAM pairs"
}
set pair_step [expr {2 * $sram_width + $afc_sram_channel + $spare}]

# Put the band's bottom on a multiple of the M4 pitch (0.048 um), so that the
# SRAM pins sit on M4 tracks, and the west edges on the site grid.
set band_y [expr {$core_y + $afc_south_share * ($core_height - $sram_height)}]
set band_y [expr {round($band_y / 0.048) * 0.048}]
foreach index {0 1 2 3} {
  set half [expr {$index / 2}]
  set bank [expr {$index % 2}]
  set x [expr {$core_x + $spare + $half * $pair_step + $bank * ($sram_width + $afc_sram_channel)}]
  set x [expr {$core_x + round(($x - $core_x) / 0.054) * 0.054}]
  # Mirror bank 0, so that its pins on the east edge face those of bank 1.
  set orientation [expr {$bank == 0 ? "MY" : "R0"}]
  set inst [dict get $srams $index]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $band_y]] \
    -orientation $orientation -exact
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $band_y $orientation]
}
