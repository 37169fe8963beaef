# Becard-AFC slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the slice's planned 22,000

[limits]
ir_drop_pct = 0.6              # of 2.4% at peak (3% at 1.25 times peak), slice pins to cells

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0 # every SRAM accessed every cycle at peak

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 20650.0                  # outline at RTL freeze: 53% utilization of cells and SRAMs
