# Slice floorplan

source flow/lib/views.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/stage.tcl
source flow/afc_slice/setup.tcl
set afc_results $::env(AFC_RESULTS)
file mkdir $afc_results/reports
set_thread_count 4

# Read the netlist and constraints
afc_read_views
read_verilog $::env(AFC_NETLIST)
link_design $afc_design
read_sdc constraints/afc_slice.sdc
afc_set_wire_estimates

# Sum the placed area: scan flops in place of plain ones, macros by their LEF
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization at the plan's aspect ratio
set core_area [expr {($cell_area * (1.0 + $afc_repair_growth) + $macro_area) / ($afc_utilization - $afc_tap_share)}]
set core_width [expr {sqrt($core_area / $afc_aspect)}]
set sites [expr {int(round($core_width / 0.054))}]
set rows [expr {2 * int(round($core_area / ($sites * 0.054) / 0.27 / 2.0))}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 as %d rows of %d sites" \
  $cell_area $macro_area $core_area $rows $sites]
initialize_floorplan -rows $rows -sites $sites -core_space $afc_core_space -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $afc_signal_layers -clock $afc_clock_layers

# Place the SRAMs and cut the rows around them
source flow/afc_slice/macros.tcl
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $afc_macro_halo -halo_width_y $afc_macro_halo

# Build the power grid and place the pins clear of it
source flow/afc_slice/pdn.tcl
source flow/afc_slice/pins.tcl

# Swap the flops for scan flops
set swapped [afc_scan_swap scan_en]
puts "floorplan: $swapped flops swapped for scan flops"

afc_report_stage $afc_results 1_floorplan
afc_save_stage $afc_results 1_floorplan
