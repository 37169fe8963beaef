# Slice placement and stage fences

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

# Fence stage 0 at the top logic's east edge and stages 1 to 3 in the channels
# between slices 1|2, 3|4 and 5|6. Only the stage's own cells may enter a channel
# fence, so that the top logic stays at the west end.
proc afc_stage_fence {name type x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [expr {int(round($x0 * $dbu))}] [expr {int(round($y0 * $dbu))}] \
    [expr {int(round($x1 * $dbu))}] [expr {int(round($y1 * $dbu))}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$name.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "macros: fence %s over %.1f %.1f %.1f %.1f holds %d cells" $name $x0 $y0 $x1 $y1 $members]
}

set stage0_x [lindex $slice_boxes 0 0]
afc_stage_fence u_stage0 INCLUSIVE [expr {$stage0_x - $afc_channel - 20.0}] $core_y [expr {$stage0_x - $afc_macro_halo}] $core_top
foreach {stage west} {1 1 2 3 3 5} {
  set x0 [expr {[lindex $slice_boxes $west 1] + $afc_macro_halo}]
  set x1 [expr {[lindex $slice_boxes [expr {$west + 1}] 0] - $afc_macro_halo}]
  afc_stage_fence u_stage$stage EXCLUSIVE $x0 $core_y $x1 $core_top
}
