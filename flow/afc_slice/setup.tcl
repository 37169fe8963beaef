# Slice settings

set afc_design afc_slice

# Floorplan
set afc_utilization 0.53
set afc_aspect [expr {145.0 / 118.0}]
set afc_core_space 1.08
set afc_macro_halo 1.08
set afc_sram_channel 14.0
set afc_south_share 0.4
# Plan on the placed area, which is larger than the synthesized one by the scan
# flops' extra width (counted exactly), taps, and repair buffers (measured).
set afc_tap_share 0.006
set afc_repair_growth 0.085

# Routing layers
set afc_signal_layers M2-M6
set afc_clock_layers M4-M6
set afc_top_supply_layer M6

# Pins
set afc_bus_layers {M4 M6}
set afc_edge_layer M5
set afc_pin_length 0.4

# Placement
set afc_place_density 0.6
set afc_seed 1

# Scan
set afc_scan_chains 4
