# Edge pin placement

# Return the tracks of a layer between lo and hi microns (y on a horizontal layer,
# x on a vertical one) that keep clear of supply wires on that layer and of the
# given keep-out spans, taking every step-th free track.
proc afc_pin_tracks {layer_name lo hi step {keepouts {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set coords [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]

  # Collect the supply wires across the layer direction
  set clearance 0.1
  set blocked $keepouts
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$horizontal} {
          lappend blocked [list [expr {[$box yMin] / double($dbu) - $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box xMax] / double($dbu) + $clearance}]]
        }
      }
    }
  }

  # Keep the free tracks
  set free {}
  foreach coord $coords {
    set value [expr {$coord / double($dbu)}]
    if {$value < $lo || $value > $hi} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$value >= [lindex $span 0] && $value <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $value
    }
  }
  set picked {}
  for {set index 0} {$index < [llength $free]} {incr index $step} {
    lappend picked [lindex $free $index]
  }
  return $picked
}

# Place one pin on the die edge at the given track coordinate.
proc afc_edge_pin {name layer_name side coord length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer_name] getWidth] / double($dbu)}]
  set half [expr {$length / 2.0}]
  switch $side {
    west {
      set location [list [expr {[$die xMin] / double($dbu) + $half}] $coord]
      set size [list $length $width]
    }
    east {
      set location [list [expr {[$die xMax] / double($dbu) - $half}] $coord]
      set size [list $length $width]
    }
    north {
      set location [list $coord [expr {[$die yMax] / double($dbu) - $half}]]
      set size [list $width $length]
    }
    south {
      set location [list $coord [expr {[$die yMin] / double($dbu) + $half}]]
      set size [list $width $length]
    }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# Take the free track nearest to x out of the named list and return it.
proc afc_take_track {list_name x} {
  upvar 1 $list_name tracks
  set best -1
  set best_gap 1e9
  set index 0
  foreach track $tracks {
    set gap [expr {abs($track - $x)}]
    if {$gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
    incr index
  }
  if {$best < 0} {
    error "afc_take_track: no free track left near $x"
  }
  set track [lindex $tracks $best]
  set tracks [lreplace $tracks $best $best]
  return $track
}

# Return the bit count of a bus port.
proc afc_bus_width {name} {
  return [llength [get_ports -quiet "${name}\[*\]"]]
}
