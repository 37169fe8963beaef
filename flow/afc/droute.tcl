# Top detailed routing

source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/stage.tcl
source flow/afc/setup.tcl
source flow/afc/route_setup.tcl
source flow/afc/corners.tcl
set afc_results $::env(AFC_RESULTS)
file mkdir $afc_results/reports
set_thread_count $afc_threads

afc_read_top_corners $afc_repair_corners
read_db $afc_results/4_groute.odb
afc_set_wire_estimates
set ::clock_tree_built 1
read_sdc constraints/afc.sdc
set_propagated_clock [all_clocks]

# Route on the global routes' guides, on M2 to M7
detailed_route -bottom_routing_layer $afc_route_bottom -top_routing_layer $afc_route_top \
  -output_drc $afc_results/reports/5_1_route.drc.rpt -verbose 1

# Save before extraction, which drops the router's patches
afc_save_stage $afc_results 5_1_route

# Time on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $afc_results/5_1_route.spef
read_spef $afc_results/5_1_route.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $afc_results/reports/5_1_route.limits.rpt
afc_report_corners $afc_results 5_1_route $afc_repair_corners
afc_report_stage $afc_results 5_1_route
