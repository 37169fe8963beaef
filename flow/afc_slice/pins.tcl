# Slice pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set corner 2.0

# Keep M4 pins out of the SRAM band, where the macros block M4.
set band_lo 1e9
set band_hi -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set band_lo [expr {min($band_lo, [$box yMin] / double($dbu) - $afc_macro_halo)}]
    set band_hi [expr {max($band_hi, [$box yMax] / double($dbu) + $afc_macro_halo)}]
  }
}

# East-west buses
# Both edges share one list of slots, every second free track on M4 and M6, from
# north to south. Bit i of a west port and bit i of its east partner take the same
# slot, so that neighbouring slices meet straight across a channel. For the request,
# start and credit lanes this pairs lane m on the west with lane m on the east,
# and the lane shift is routed inside the slice.
set slots {}
foreach layer $afc_bus_layers {
  set keepouts {}
  if {$layer eq "M4"} {
    set keepouts [list [list $band_lo $band_hi]]
  }
  foreach y [afc_pin_tracks $layer [expr {$die_y0 + $corner}] [expr {$die_y1 - $corner}] 2 $keepouts] {
    lappend slots [list $y $layer]
  }
}
set slots [lsort -real -decreasing -index 0 $slots]

set buses {
  dsp_west_i dsp_east_o
  ret_west_i ret_east_o
  rcr_west_i rcr_east_o
  req_west_o req_east_i
  dcr_west_o dcr_east_i
}
set needed 0
foreach {west east} $buses {
  incr needed [expr {max([afc_bus_width $west], [afc_bus_width $east])}]
}
if {$needed > [llength $slots]} {
  error "pins: $needed bus bits for [llength $slots] edge slots"
}

# Spread the bits evenly over the slots, the dispatch and return buses first, so
# that they enter beside the north band.
set taken 0
foreach {west east} $buses {
  set west_width [afc_bus_width $west]
  set east_width [afc_bus_width $east]
  for {set bit 0} {$bit < max($west_width, $east_width)} {incr bit} {
    lassign [lindex $slots [expr {$taken * [llength $slots] / $needed}]] y layer
    if {$bit < $west_width} {
      afc_edge_pin "${west}\[$bit\]" $layer west $y $afc_pin_length
    }
    if {$bit < $east_width} {
      afc_edge_pin "${east}\[$bit\]" $layer east $y $afc_pin_length
    }
    incr taken
  }
}
puts "pins: $taken bus slots of [llength $slots] used"

# North edge: clock, reset, index and test controls near the middle, and each
# chain's scan ports above the quarter of the slice that the chain covers
set north [afc_pin_tracks $afc_edge_layer [expr {$die_x0 + $corner}] [expr {$die_x1 - $corner}] 2]
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set quarter [expr {($die_x1 - $die_x0) / 4.0}]
set controls {clk rst_n scan_en test_mode slice_id[0] slice_id[1] slice_id[2]}
set offset 0.0
foreach name $controls {
  afc_edge_pin $name $afc_edge_layer north [afc_take_track north [expr {$middle + $offset}]] $afc_pin_length
  set offset [expr {$offset > 0 ? -$offset : 1.0 - $offset}]
}
for {set chain 0} {$chain < $afc_scan_chains} {incr chain} {
  set strip [expr {$die_x0 + $chain * $quarter}]
  afc_edge_pin "scan_in\[$chain\]" $afc_edge_layer north [afc_take_track north [expr {$strip + 0.25 * $quarter}]] $afc_pin_length
  afc_edge_pin "scan_out\[$chain\]" $afc_edge_layer north [afc_take_track north [expr {$strip + 0.75 * $quarter}]] $afc_pin_length
}

# South edge: the window lane spread over the width in bit order
set south [afc_pin_tracks $afc_edge_layer [expr {$die_x0 + $corner}] [expr {$die_x1 - $corner}] 1]
set lane_pins {}
for {set bit 0} {$bit < [afc_bus_width lane_data]} {incr bit} {
  lappend lane_pins "lane_data\[$bit\]"
}
lappend lane_pins lane_valid lane_credit
set count [llength $lane_pins]
set index 0
foreach name $lane_pins {
  set x [expr {$die_x0 + $corner + ($index + 0.5) * ($die_x1 - $die_x0 - 2 * $corner) / $count}]
  afc_edge_pin $name $afc_edge_layer south [afc_take_track south $x] $afc_pin_length
  incr index
}

# Every port must now have a place
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}
