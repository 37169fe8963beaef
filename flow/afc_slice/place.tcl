# Slice placement

source flow/lib/views.tcl
source flow/lib/scan.tcl
source flow/lib/stage.tcl
source flow/afc_slice/setup.tcl
set afc_results $::env(AFC_RESULTS)
file mkdir $afc_results/reports
set_thread_count 4

afc_read_views
read_db $afc_results/1_floorplan.odb
read_sdc constraints/afc_slice.sdc
afc_set_wire_estimates

# Place once for locations, then stitch the chains by them
global_placement -density $afc_place_density -random_seed $afc_seed
afc_scan_stitch $afc_scan_chains scan_in scan_out 5.0 $afc_results/reports/scan_chains.txt
afc_save_stage $afc_results 2_1_scan

# Put a buffer on every port, so that no port meets logic directly and the
# neighbour's wire sees one known load
buffer_ports -inputs -outputs

# Place for timing from there, with the clock tree's latency foreseen
global_placement -timing_driven -virtual_cts -skip_initial_place -density $afc_place_density \
  -random_seed $afc_seed
estimate_parasitics -placement
afc_report_stage $afc_results 2_2_global

# Repair slew, load and fanout, then legalize
repair_design
detailed_placement
estimate_parasitics -placement
afc_report_stage $afc_results 2_3_legal

# Repair setup on the legal placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
estimate_parasitics -placement
afc_report_stage $afc_results 2_place
afc_save_stage $afc_results 2_place
write_verilog $afc_results/2_place.v
