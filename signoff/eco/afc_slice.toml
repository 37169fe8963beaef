# Becard-AFC slice partition after its spares and hold repair
include = "signoff/afc_slice.limits.toml"
design = "designs/afc_slice.json"

[files]
synth = "build/afc_slice/synth/afc_slice.v"
def = "build/eco/afc_slice/layout/afc_slice.def"
gds = "build/eco/afc_slice/layout/afc_slice.gds"

# The stage adds spares and hold buffers to the routed layout and moves nothing
[frozen]
start = "build/afc_slice/layout/afc_slice.def"
keep = ["logic", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "The spare clusters are new cells that no function uses, with every input tied low and every output open."

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/afc_slice.sdc"]
vars = { AFC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/afc_slice.sdc"]
vars = { AFC_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/afc_slice.sdc"]
vars = { AFC_MODE = "bist" }

# Port budgets of the slice, derived from the top's in the slice constraints
[[timing.port]]
name = ["rst_n", "dsp_west_i*", "ret_west_i*", "rcr_west_i*", "req_east_i*", "dcr_east_i*"]
input_ns = [0.0, 0.338]        # 37% of the period less setup uncertainty

[[timing.port]]
name = ["dsp_east_o*", "ret_east_o*", "rcr_east_o*", "req_west_o*", "dcr_west_o*"]
output_ns = [0.0, 0.338]

[[timing.port]]
name = ["lane_*"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["slice_id*"]
input_ns = [0.0, 0.05]         # tied at the top

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 0.565]        # 60% of the period
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan chains are stitched after placement. The RTL ties scan_out low and leaves scan_in unread."

# The rtl check's reading names bit 13 of the row box's first origin register
# by the slice net it drives (left_oy[13]), where synthesis keeps the
# register's own name (u_rowbox.origin_y_q[0][13]), so neither has a partner
# and the union's box registers that read it differed in the first whole run
# of release 1.4.
[[retimed]]
registers = ["left_oy[13]"]
reason = "The RTL's reading names this bit of u_rowbox.origin_y_q[0] by the net it drives, and synthesis keeps the register under its own name, so the two are not paired. The project's equivalence run (make eq-slice) proves the synthesized slice equal to the RTL, and the sign-off's equiv check proves the final netlist equal to it."

[power]
workload = "test=workload"
