# Slice final layout, netlist and parasitics

source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/stage.tcl
source flow/afc_slice/setup.tcl
source flow/afc_slice/route_setup.tcl
set afc_results $::env(AFC_RESULTS)
set afc_layout $::env(AFC_LAYOUT)
file mkdir $afc_results/reports $afc_layout
set_thread_count 4

afc_read_corners $afc_repair_corners
read_db $afc_results/6_1_fill.odb
afc_set_wire_estimates
set ::clock_tree_built 1
read_sdc constraints/afc_slice.sdc
set_propagated_clock [all_clocks]

# Write the layout before extraction, which drops the router's patches
write_db $afc_layout/afc_slice.odb
write_def $afc_layout/afc_slice.def

# Leave fillers and taps out of the netlist, because they have no logic
write_verilog -remove_cells {FILLER* TAPCELL*} $afc_layout/afc_slice.v

# Extract once, since the kit has one set of wire rules for every corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $afc_layout/afc_slice.spef
read_spef $afc_layout/afc_slice.spef

report_check_types -max_slew -max_capacitance -max_fanout -violators > $afc_results/reports/6_final.limits.rpt
report_clock_skew > $afc_results/reports/6_final.skew.rpt
report_clock_skew -hold >> $afc_results/reports/6_final.skew.rpt
afc_report_corners $afc_results 6_final $afc_repair_corners
afc_report_stage $afc_results 6_final
