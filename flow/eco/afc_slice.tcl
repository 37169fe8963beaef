# Slice spares and hold repair on the routed layout

source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/stage.tcl
source flow/lib/eco.tcl
source flow/afc_slice/setup.tcl
source flow/afc_slice/route_setup.tcl
source flow/eco/setup.tcl
source flow/eco/spares.tcl
set afc_results $::env(AFC_RESULTS)
file mkdir $afc_results/reports
set_thread_count 4
set started [clock seconds]

# Read the routed layout and the sign-off's parasitics of it
afc_read_corners $afc_repair_corners
read_db $::env(AFC_BASE)/afc_slice.odb
foreach corner $afc_repair_corners {
  read_spef -corner $corner $::env(AFC_BASE_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/afc_slice.sdc
set_propagated_clock [all_clocks]
afc_report_stage $afc_results 7_eco_before
puts "eco: read the routed slice in [expr {[clock seconds] - $started}] s"

# Place the spares in the free space of the rows, every start cell held
set before [afc_eco_snapshot]
remove_fillers
global_route -start_incremental
set spares [afc_place_spares $afc_spare_tile $afc_spare_share]
set_dont_touch $spares
puts "eco: [llength $spares] spare cells, [afc_legalize_new $before] moved to legal sites"

# Repair hold where it misses the margin, and legalize the new buffers alone
set cells [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $afc_eco_hold_margin {*}$afc_hold_options
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] hold buffers added"
puts "eco: [afc_legalize_new $before] new cells moved to legal sites"
afc_report_stage $afc_results 7_eco_placed

# Route the touched nets again. The router keeps the wires of the others.
set cleared [afc_clear_touched_nets $before]
puts "eco: $cleared nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $afc_route_bottom -top_routing_layer $afc_route_top \
  -output_drc $afc_results/reports/7_eco.drc.rpt -verbose 1

# Fill the rows again
filler_placement $afc_fillers
global_connect
check_placement
afc_save_stage $afc_results 6_1_fill
puts "eco: slice stage took [expr {[clock seconds] - $started}] s"
