# Top settings

set afc_design afc

# Floorplan
set afc_logic_utilization 0.6
set afc_core_space 1.08
set afc_channel 10.0
set afc_corridor 6.0
set afc_macro_halo 1.08
# Rows beneath the slices, clear of their halo, that hold the lane port buffers
set afc_lane_rows 2
# Width of the strip at the top logic's east edge that holds stage 0, beside the
# channel west of slice 0
set afc_stage0_depth 8.0
# Plan the top logic on its placed area, as for the slice
set afc_repair_growth 0.085

# Routing layers
set afc_signal_layers M2-M7
set afc_clock_layers M4-M7
set afc_top_supply_layer M9

# Pins
set afc_bus_layers {M4 M6}
set afc_edge_layer M5
set afc_pin_length 0.4

# Placement
set afc_place_density 0.6
set afc_seed 1

# Scan
set afc_scan_chains 4
set afc_scan_first 32
# Band height of the scan walk. A hop zigzags about a third of a band, so with
# the top logic's 5,000 flops in 50 by 170 um the walk is shortest near 2.3 um.
set afc_scan_band 2.5
