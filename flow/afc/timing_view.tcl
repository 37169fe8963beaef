# Top timing view of one corner

source flow/lib/corners.tcl
source flow/afc/setup.tcl
source flow/afc/route_setup.tcl
source flow/afc/corners.tcl
set afc_layout $::env(AFC_LAYOUT)
set afc_corner $::env(AFC_CORNER)
set_thread_count $afc_threads

# Load this corner alone, with the slices' view of the same corner. With several
# corners loaded, every view would get the slow corner's clock-to-output.
afc_read_top_corners [list $afc_corner]
read_db $afc_layout/afc.odb
set ::clock_tree_built 1
read_sdc [afc_views_sdc constraints/afc.sdc $afc_layout]
set_propagated_clock [all_clocks]
read_spef $afc_layout/afc.spef

write_timing_model -library_name afc_$afc_corner $afc_layout/afc_$afc_corner.lib
puts "views: wrote $afc_layout/afc_$afc_corner.lib"
