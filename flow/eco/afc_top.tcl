# Top spares and hold repair on the routed layout

source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/stage.tcl
source flow/lib/eco.tcl
source flow/afc/setup.tcl
source flow/afc/route_setup.tcl
source flow/afc/corners.tcl
source flow/eco/setup.tcl
source flow/eco/spares.tcl
set afc_results $::env(AFC_RESULTS)
file mkdir $afc_results/reports
set_thread_count $afc_threads
set started [clock seconds]

# Read the routed layout and the sign-off's parasitics of it, with the views of
# the slice after its own spares and hold repair
afc_read_top_corners $afc_repair_corners
read_db $::env(AFC_BASE)/afc.odb
foreach corner $afc_repair_corners {
  read_spef -corner $corner $::env(AFC_BASE_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/afc.sdc
set_propagated_clock [all_clocks]
afc_report_stage $afc_results 7_eco_before
puts "eco: read the routed top in [expr {[clock seconds] - $started}] s"

# Ask 12 ps more hold of the core clock's inputs. The flat timing check counts
# the port budgets from the mean clock arrival over every register of the
# block, which at FF lies 10.1 ps earlier than over the top's own registers, so
# an input's hold there is that much shorter than this session reads it
# (scan_in[32] to u_coalescer.u_return_router.beat_data[71]: -3.2 ps in the flat
# run, +6.9 ps in the top's own, on the first layout of release 1.4).
set afc_input_hold_extra 12
set_input_delay {*}$afc_clk_ref -min -$afc_input_hold_extra [concat $afc_cmd_in $afc_axi_in $afc_lane_in $afc_scan_in]

# Place the spares in the free space of the rows, every start cell held
set before [afc_eco_snapshot]
remove_fillers
global_route -start_incremental
set spares [afc_place_spares $afc_spare_tile $afc_spare_share]
set_dont_touch $spares
puts "eco: [llength $spares] spare cells, [afc_legalize_new $before] moved to legal sites"

# Buffer the nets over their slew limit on the sign-off's parasitics
repair_design

# Buffer, next to its load, each pin that the sign-off's slew check of the
# routed top found over its limit. The slices' feedthroughs of tied inputs
# carry constants that this session does not time, but the sign-off times
# them through the slices' arcs (u_slice6/req_east_i[102]: 296 ps against 292.8
# ps at SS, on the first layout of release 1.4).
set afc_eco_slew_buffer BUFx4_ASAP7_75t_R
set slew_pins [split [string trim [read [open $::env(AFC_SLEW_PINS)]]] "\n"]
set index 0
foreach name $slew_pins {
  set pin [get_pins $name]
  set location [[sta::sta_to_db_pin $pin] getAvgXY]
  set block [ord::get_db_block]
  set x [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[lindex $location 2] / double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell $afc_eco_slew_buffer -load_pins $pin -location [list $x $y] \
    -buffer_name eco_slew_$index -net_name eco_slew_${index}_net
  incr index
}
puts "eco: $index pins buffered for the sign-off's slew check"
puts "eco: [afc_legalize_new $before] new cells moved to legal sites after the slew repair"
set cells [llength [[ord::get_db_block] getInsts]]

# Hold every placed cell during the repair. Left free, the repair shifted six
# start cells by a site or two to make room, which the frozen table refuses.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
repair_timing -hold -hold_margin $afc_eco_hold_margin {*}$afc_hold_options
foreach inst $held {
  $inst setPlacementStatus PLACED
}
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
puts "eco: top stage took [expr {[clock seconds] - $started}] s"
