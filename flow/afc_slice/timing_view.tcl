# Slice timing view of one corner

source flow/lib/corners.tcl
source flow/afc_slice/setup.tcl
source flow/afc_slice/route_setup.tcl
set afc_layout $::env(AFC_LAYOUT)
set afc_corner $::env(AFC_CORNER)
set_thread_count 4

# Load this corner alone. With several corners loaded, every view would get
# the slow corner's clock-to-output, which hides hold at the top.
afc_read_corners [list $afc_corner]
read_db $afc_layout/afc_slice.odb
set ::clock_tree_built 1
read_sdc [afc_views_sdc constraints/afc_slice.sdc $afc_layout]
set_propagated_clock [all_clocks]
read_spef $afc_layout/afc_slice.spef

write_timing_model -library_name afc_slice_$afc_corner $afc_layout/afc_slice_$afc_corner.lib
puts "views: wrote $afc_layout/afc_slice_$afc_corner.lib"
