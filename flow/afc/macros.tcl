# Slice placement and blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Return the least common multiple of two lengths in database units.
proc afc_common_step {first second} {
  set a $first
  set b $second
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [expr {$first / $a * $second}]
}

# Find the steps that keep the slices' pins on the top's tracks. A slice's own
# tracks start at its origin with the same offsets as the top's at the die's, so
# its origin must lie on a multiple of each pin layer's pitch: x on the M5 pitch
# of the north and south pins and on the site width, y on the M4 and M6 pitches
# of the bus pins.
proc afc_track_pitch {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set coords [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [expr {[lindex $coords 1] - [lindex $coords 0]}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set step_x [afc_common_step $site_width [afc_track_pitch M5 x]]
set step_y [afc_common_step [afc_track_pitch M4 y] [afc_track_pitch M6 y]]

# Put slice s east of the top logic and of s + 1 channels, above the lane
# buffer rows at the core's south edge, so that its lane pins lie just above
# their buffers and the die's pins. Every slice is one whole number of x steps
# from the next, so the channels stay equal.
set slice_y [expr {ceil(($core_y + $lane_band) * $dbu / $step_y) * $step_y / $dbu}]
set first_x [expr {round(($core_x + $logic_width + $afc_channel) * $dbu / $step_x) * $step_x}]
set pitch_x [expr {round(($slice_width + $afc_channel) * $dbu / $step_x) * $step_x}]
set slice_boxes {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    error "macros: no slice u_slice$index"
  }
  set x [expr {($first_x + $index * $pitch_x) / double($dbu)}]
  place_macro -macro_name u_slice$index -location [list [format %.3f $x] [format %.3f $slice_y]] -orientation R0 -exact
  lappend slice_boxes [list $x [expr {$x + $slice_width}]]
}
puts [format "macros: slices on a %.3f by %.3f um grid, %.3f um apart" [expr {$step_x / double($dbu)}] \
  [expr {$step_y / double($dbu)}] [expr {$pitch_x / double($dbu)}]]

set slice_top [expr {$slice_y + $slice_height}]

# Block the corridor east of the top logic, the channels that hold no stage and
# the strip east of slice 7. The blockages are soft, so that repeaters of the
# long test and reset nets, and tie cells, can still stand there.
set core_x1 [expr {[$core xMax] / double($dbu)}]
create_blockage -soft -region [list [format %.3f [expr {[lindex $slice_boxes 0 0] - $afc_macro_halo}]] \
  [format %.3f [expr {$slice_top + $afc_macro_halo}]] [format %.3f $core_x1] [format %.3f $core_top]]
set strips [list [list [lindex $slice_boxes 7 1] $core_x1]]
foreach west {0 2 4 6} {
  lappend strips [list [lindex $slice_boxes $west 1] [lindex $slice_boxes [expr {$west + 1}] 0]]
}
foreach strip $strips {
  lassign $strip x0 x1
  create_blockage -soft -region [list [format %.3f $x0] [format %.3f $core_y] [format %.3f $x1] \
    [format %.3f [expr {$slice_top + $afc_macro_halo}]]]
}
puts [format "macros: corridor above %.1f um and channels 0|1 2|3 4|5 6|7 7|east kept for repeaters and ties" $slice_top]
