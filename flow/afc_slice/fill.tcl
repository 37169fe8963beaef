# Slice fill

source flow/lib/views.tcl
source flow/lib/stage.tcl
source flow/afc_slice/setup.tcl
source flow/afc_slice/route_setup.tcl
set afc_results $::env(AFC_RESULTS)
file mkdir $afc_results/reports
set_thread_count 4

afc_read_views
read_db $afc_results/5_2_eco.odb

# Fill the gaps in the rows with fillers alone. Decap cells carry M1 shapes
# beyond the rails, which can break spacing to the routed wires.
filler_placement $afc_fillers
global_connect
check_placement

afc_save_stage $afc_results 6_1_fill
