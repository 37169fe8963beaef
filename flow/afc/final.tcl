# Top final layout, netlist and parasitics

source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/stage.tcl
source flow/afc/setup.tcl
source flow/afc/route_setup.tcl
source flow/afc/corners.tcl
set afc_results $::env(AFC_RESULTS)
set afc_layout $::env(AFC_LAYOUT)
file mkdir $afc_results/reports $afc_layout
set_thread_count $afc_threads

afc_read_top_corners $afc_repair_corners
read_db $afc_results/6_1_fill.odb
afc_set_wire_estimates

# Rename the nets that carry a port's bit name but not that port, such as the
# tie net that a scan output left behind when its chain was stitched. Written
# out, each would read as the port's own net in the netlist, SPEF and SDC.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set term [$block findBTerm $name]
  if {$term ne "NULL" && [$term getNet] ne $net} {
    $net rename [string map {[ _ ] _} $name]inner
    incr renamed
  }
}
puts "final: $renamed nets named after ports they do not carry renamed"

# Write the layout before extraction, which drops the router's patches
write_db $afc_layout/afc.odb
write_def $afc_layout/afc.def

# Leave fillers and taps out of the netlist, because they have no logic
write_verilog -remove_cells {FILLER* TAPCELL*} $afc_layout/afc.v

# Extract once, since the kit has one set of wire rules for every corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $afc_layout/afc.spef
read_spef $afc_layout/afc.spef

# Read the constraints on the extracted wires, as sign-off does, so that the
# port budgets count from the same register
set ::clock_tree_built 1
read_sdc constraints/afc.sdc
set_propagated_clock [all_clocks]

# Hand the constraints on as the flow read them
write_sdc $afc_layout/afc.sdc

report_check_types -max_slew -max_capacitance -max_fanout -violators > $afc_results/reports/6_final.limits.rpt
report_clock_skew > $afc_results/reports/6_final.skew.rpt
report_clock_skew -hold >> $afc_results/reports/6_final.skew.rpt
report_clock_latency -include_internal_latency >> $afc_results/reports/6_final.skew.rpt
afc_report_corners $afc_results 6_final $afc_repair_corners
afc_report_stage $afc_results 6_final
