# Spare cell clusters

# Cells of one cluster as kind, count and master
set afc_spare_cluster {
  inv 2 INVx2_ASAP7_75t_R
  nand2 1 NAND2x1_ASAP7_75t_R
  nor2 1 NOR2x1_ASAP7_75t_R
  aoi22 1 AOI22x1_ASAP7_75t_R
  oai22 1 OAI22x1_ASAP7_75t_R
  xor2 1 XOR2x1_ASAP7_75t_R
  buf 1 BUFx4_ASAP7_75t_R
  dff 2 SDFHx1_ASAP7_75t_R
  tiehi 1 TIEHIx1_ASAP7_75t_R
  tielo 1 TIELOx1_ASAP7_75t_R
}

# Return 1 for a register or logic gate that spares must lie near: not a buffer,
# inverter, clock tree cell, tie, fill, tap, macro or spare.
proc afc_spare_counted {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(BUF|HB|INV|TIE|FILLER|DECAP|TAPCELL)} $name]} {
    return 0
  }
  return [expr {![regexp {^(clkbuf|clkload|spare_)} [$inst getName]]}]
}

# Place spare clusters on a grid of square tiles over the counted cells: one
# cluster in each tile that holds such cells, at the tile's centre clipped to
# those cells. The tile is the largest, up to the given size, that gives at
# least share of the level's placed cells as spares. Returns the new cells.
proc afc_place_spares {tile_max share} {
  global afc_spare_cluster
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Count the placed cells and note the counted ones
  set placed 0
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr placed
    if {[afc_spare_counted $inst]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set size 0
  foreach {kind count master_name} $afc_spare_cluster {
    incr size $count
  }
  set wanted [expr {int(ceil($share * $placed / double($size)))}]

  # Shrink the tile until enough tiles hold counted cells
  for {set tile $tile_max} {$tile >= 10.0} {set tile [expr {$tile - 1.0}]} {
    set step [expr {int($tile * $dbu)}]
    set tiles [dict create]
    foreach point $points {
      lassign $point x y
      set key [list [expr {($x - [$core xMin]) / $step}] [expr {($y - [$core yMin]) / $step}]]
      if {[dict exists $tiles $key]} {
        lassign [dict get $tiles $key] x0 y0 x1 y1
        dict set tiles $key [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      } else {
        dict set tiles $key [list $x $y $x $y]
      }
    }
    if {[dict size $tiles] >= $wanted} {
      break
    }
  }
  puts "eco: $placed placed cells, [llength $points] near which spares must lie"
  puts [format "eco: %d clusters of %d cells on tiles of %.0f um" [dict size $tiles] $size $tile]

  # Lay each cluster out in a row at its point. The legalizer then moves the
  # cells into the nearest free sites.
  set cells {}
  set number 0
  foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign $key column row
    lassign [dict get $tiles $key] x0 y0 x1 y1
    set x [expr {[$core xMin] + $column * $step + $step / 2}]
    set y [expr {[$core yMin] + $row * $step + $step / 2}]
    set x [expr {min(max($x, $x0), $x1)}]
    set y [expr {min(max($y, $y0), $y1)}]
    set prefix [format "spare_%02d" $number]
    incr number
    set members {}
    foreach {kind count master_name} $afc_spare_cluster {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name for spares"
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
        lappend members $inst
      }
    }
    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $members {
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }

    # Tie every input low from the cluster's own tie cell
    set tie [$block findInst ${prefix}_tielo0]
    set net [odb::dbNet_create $block ${prefix}_tie]
    [$tie findITerm L] connect $net
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
    lappend cells {*}$members
  }
  return $cells
}

# Legalize the cells that the snapshot lacks, with every cell of the snapshot
# held in place, and return how many moved.
proc afc_legalize_new {before} {
  set block [ord::get_db_block]
  set known [dict get $before cells]
  set held {}
  set moving {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend moving [list $inst {*}[$inst getLocation]]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set moved 0
  foreach entry $moving {
    lassign $entry inst x y
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  return $moved
}
