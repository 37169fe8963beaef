# Top fill

source flow/lib/views.tcl
source flow/lib/stage.tcl
source flow/afc/setup.tcl
source flow/afc/route_setup.tcl
set afc_results $::env(AFC_RESULTS)
file mkdir $afc_results/reports
set_thread_count $afc_threads

afc_read_views
read_lef $::env(AFC_SLICE_LEF)
read_db $afc_results/5_2_eco.odb

# Fill the gaps in the rows with fillers alone. Decap cells carry M1 shapes
# beyond the rails, which can break spacing to the routed wires.
filler_placement $afc_fillers
global_connect
check_placement

afc_save_stage $afc_results 6_1_fill
