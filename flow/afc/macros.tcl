# Slice placement and blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Put slice s east of the top logic and of s + 1 channels, on the core's south
# edge, so that its lane pins lie just above the die's. West edges go on the site
# grid, the south edge on a multiple of the M4 pitch.
set slice_y [expr {ceil($core_y / 0.048) * 0.048}]
set slice_boxes {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    error "macros: no slice u_slice$index"
  }
  set x [expr {$core_x + $logic_width + $afc_channel + $index * ($slice_width + $afc_channel)}]
  set x [expr {$core_x + round(($x - $core_x) / 0.054) * 0.054}]
  place_macro -macro_name u_slice$index -location [list [format %.3f $x] [format %.3f $slice_y]] -orientation R0 -exact
  lappend slice_boxes [list $x [expr {$x + $slice_width}]]
}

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
