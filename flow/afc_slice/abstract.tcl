# Slice abstract for the top

source flow/lib/views.tcl
source flow/afc_slice/setup.tcl
set afc_results $::env(AFC_RESULTS)
set_thread_count 4

# Time the placed slice without the clock port's driver, which a view would
# count into every arc
afc_read_views
read_db $afc_results/2_place.odb
set ::env(AFC_VIEWS) 1
read_sdc constraints/afc_slice.sdc
afc_set_wire_estimates
estimate_parasitics -placement

# Write the LEF and the slow-corner timing model
write_abstract_lef -bloat_occupied_layers $afc_results/afc_slice.lef
write_timing_model -library_name afc_slice_slow $afc_results/afc_slice_slow.lib
