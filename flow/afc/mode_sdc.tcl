# Top constraints of one mode

source flow/lib/corners.tcl
source flow/afc/setup.tcl
source flow/afc/route_setup.tcl
source flow/afc/corners.tcl
set afc_layout $::env(AFC_LAYOUT)
set afc_mode $::env(AFC_MODE)
if {[info exists ::env(AFC_THREADS)]} {
  set afc_threads $::env(AFC_THREADS)
}
set_thread_count $afc_threads

# Load every corner, so that the register that the port budgets count from is
# the one nearest the mean clock arrival at all three
afc_read_top_corners {slow typical fast}
read_db $afc_layout/afc.odb
read_spef $afc_layout/afc.spef

# Read the constraints of the mode on the extracted wires and write them out
# with the reference register named, since the source finds it by a helper
# script that an integrator lacks
set ::clock_tree_built 1
read_sdc constraints/afc.sdc
set_propagated_clock [all_clocks]
write_sdc $afc_layout/afc_$afc_mode.sdc
puts "views: constraints of mode $afc_mode with [llength [all_clocks]] clocks"
puts "views: wrote $afc_layout/afc_$afc_mode.sdc"
