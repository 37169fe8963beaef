# Becard-AFC top level
include = "signoff/afc.limits.toml"
design = "designs/afc.json"

[files]
synth = "build/afc/synth/afc.v"
def = "build/afc/layout/afc.def"
gds = "build/afc/layout/afc.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "afc_slice"
lef = "build/afc_slice/layout/afc_slice.lef"
gds = "build/afc_slice/layout/afc_slice.gds"
lib = { slow = "build/afc_slice/layout/afc_slice_slow.lib", typical = "build/afc_slice/layout/afc_slice_typical.lib", fast = "build/afc_slice/layout/afc_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/afc.sdc"]
vars = { AFC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/afc.sdc"]
vars = { AFC_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/afc.sdc"]
vars = { AFC_MODE = "bist" }

# Port budgets that the specification leaves to the project, and the
# functional budgets kept in mode shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 0.471]        # half the period
output_ns = [0.0, 0.471]

[[timing.port]]
name = ["scan_*", "test_mode", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 10.0]         # driven on the falling edge of tck
output_ns = [0.0, 5.0]         # launched on the falling edge, sampled on the rising one

[[timing.port]]
name = ["cmd_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["m_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["lane*"]
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer. In mode shift test_mode bypasses it and rst_n is timed as a scan input."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP directly. A release near a tck edge is safe while tms is high, because the TAP then stays in Test-Logic-Reset with every register at its reset value."

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.u_tap.ctrl", "u_bist.u_tap.ack_o", "u_bist.u_sync_req.stage2"]
reason = "BIST controls, the readout acknowledge and the request echo enter clk through two-flop synchronizers. The controls are static while a run is on."

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.u_seq.req_o", "u_bist.u_seq.any_fail", "u_bist.u_seq.done_seen", "u_bist.ctrl_q"]
reason = "The readout request and the BIST status enter tck through two-flop synchronizers."

[[crossing]]
scheme = "other"
from = ["u_bist.u_seq.record"]
reason = "The fail record is held from before its request rises until the acknowledge returns. The TAP loads it with the synchronized request as its valid bit, so a record loaded while it may change is marked invalid."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan chains are stitched after placement. The RTL ties scan_out low and leaves scan_in unread."

[power]
workload = "test=workload"
