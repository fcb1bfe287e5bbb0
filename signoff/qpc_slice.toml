include = "signoff/qpc_slice.limits.toml"
design = "designs/qpc_slice.json"

[files]
synth = "build/qpc_slice/synth/netlist.v"
def = "build/qpc_slice/final.def"
gds = "build/qpc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qpc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpc_slice.shift.sdc"]

# spine budgets, derived in constraints/qpc_slice.common.sdc
[[timing.port]]
name = "*"
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
