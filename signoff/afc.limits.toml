# Becard-AFC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                  # twice the top logic's planned 15,000

[limits]
ir_drop_pct = 1.8              # of 2.4% at peak (3% at 1.25 times peak), bumps to slice pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.943              # 1.06 GHz, BIST at core speed
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tck"]
period_ns = 20.0               # 50 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["cmd_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["lane*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_min_fit_subblocks_per_kcycle"
min = 888.0                    # eight subblocks every 9 cycles while unions fit

[[goal]]
figure = "bench_max_cmd_to_ar_cycles"
max = 20.0                     # command accepted to first AXI request

[[goal]]
figure = "die_area_um2"
max = 202000.0                 # outline at RTL freeze: slices at 53%, channels, top logic west
