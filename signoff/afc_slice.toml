# Becard-AFC slice partition
include = "signoff/afc_slice.limits.toml"
design = "designs/afc_slice.json"

[files]
synth = "build/afc_slice/synth/afc_slice.v"
def = "build/afc_slice/layout/afc_slice.def"
gds = "build/afc_slice/layout/afc_slice.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan chains are stitched after placement. The RTL ties scan_out low and leaves scan_in unread."

[power]
workload = "test=workload"
