# Fences of the top logic and the bus stages

# Fence the given instances into a box.
proc afc_fence {name type box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [expr {int(round($x0 * $dbu))}] [expr {int(round($y0 * $dbu))}] \
    [expr {int(round($x1 * $dbu))}] [expr {int(round($y1 * $dbu))}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fences: %s over %.1f %.1f %.1f %.1f holds %d cells" $name $x0 $y0 $x1 $y1 [llength $insts]]
}

# Add every cell that the steps created outside a group to the fence that it
# stands in, so that legalization keeps it there. Cells in the corridor and the
# free channels stay out of every group. Returns the number of cells added.
proc afc_join_fences {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr added
        break
      }
    }
  }
  return $added
}
