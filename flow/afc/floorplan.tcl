# Top floorplan

source flow/lib/views.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/stage.tcl
source flow/afc/setup.tcl
set afc_results $::env(AFC_RESULTS)
file mkdir $afc_results/reports
set_thread_count 4

# Read the netlist with the placed slice's abstract and timing model
afc_read_views
read_lef $::env(AFC_SLICE_LEF)
read_liberty $::env(AFC_SLICE_LIB)
read_verilog $::env(AFC_NETLIST)
link_design $afc_design
read_sdc constraints/afc.sdc
afc_set_wire_estimates

# Sum the top logic's placed area, scan flops in place of plain ones. The stages
# in the channels between slices are left out, since they have room of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^u_stage[1-3]\.} [$inst getName]]} {
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the die: the top logic at the west end, then the eight slices in a row
# with their channels, and the corridor above them
set slice_master [[ord::get_db] findMaster afc_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set core_height [expr {$slice_height + $afc_corridor}]
set rows [expr {int(ceil($core_height / 0.27))}]
set core_height [expr {$rows * 0.27}]
set logic_width [expr {$logic_area * (1.0 + $afc_repair_growth) / $afc_logic_utilization / $core_height}]
set core_width [expr {$logic_width + 8 * ($afc_channel + $slice_width)}]
set sites [expr {int(ceil($core_width / 0.054))}]
puts [format "floorplan: top logic %.1f um2 in %.1f um, core %d rows of %d sites" $logic_area $logic_width $rows $sites]
initialize_floorplan -rows $rows -sites $sites -core_space $afc_core_space -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $afc_signal_layers -clock $afc_clock_layers

# Place the slices and fence the bus stages
source flow/afc/macros.tcl
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $afc_macro_halo -halo_width_y $afc_macro_halo

# Build the power grid and place the pins clear of it
source flow/afc/pdn.tcl
source flow/afc/pins.tcl

# Swap the flops for scan flops, except the test clock's and the reset
# synchronizer's, which are not scanned
set skip {}
foreach cell [all_registers -clock tck -cells] {
  lappend skip [[sta::sta_to_db_inst $cell] getName]
}
set swapped [afc_scan_swap scan_en $skip]
puts "floorplan: $swapped flops swapped for scan flops, [llength $skip] test clock flops kept"

afc_report_stage $afc_results 1_floorplan
afc_save_stage $afc_results 1_floorplan
