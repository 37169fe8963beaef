# Top abstract and pin order

source flow/lib/corners.tcl
source flow/afc/setup.tcl
source flow/afc/route_setup.tcl
source flow/afc/corners.tcl
set afc_layout $::env(AFC_LAYOUT)

afc_read_top_corners slow
read_db $afc_layout/afc.odb
write_abstract_lef -bloat_occupied_layers $afc_layout/afc.lef

# Write one file per edge with its pins in order along the edge, west and east
# from south to north, north and south from west to east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges [dict create west {} east {} north {} south {}]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        dict lappend edges west [list [$term getName] $layer [expr {$y / double($dbu)}]]
      } elseif {[$box xMax] == [$die xMax]} {
        dict lappend edges east [list [$term getName] $layer [expr {$y / double($dbu)}]]
      } elseif {[$box yMax] == [$die yMax]} {
        dict lappend edges north [list [$term getName] $layer [expr {$x / double($dbu)}]]
      } elseif {[$box yMin] == [$die yMin]} {
        dict lappend edges south [list [$term getName] $layer [expr {$x / double($dbu)}]]
      } else {
        error "edges: pin [$term getName] is on no edge"
      }
    }
  }
}
dict for {edge pins} $edges {
  set path $afc_layout/afc.$edge.pins
  set channel [open $path w]
  puts $channel "# pin layer offset_um"
  foreach pin [lsort -real -index 2 $pins] {
    puts $channel [format "%s %s %.3f" {*}$pin]
  }
  close $channel
  puts "views: [llength $pins] pins on the $edge edge in $path"
}
