include = "signoff/qpc_top.limits.toml"
design = "design.json"

# the slice's views; an early run may point them at the interim views of the placed slice
[vars]
slice_lef = "build/qpc_slice/views/qpc_slice.lef"
slice_slow = "build/qpc_slice/views/qpc_slice_SS.lib"
slice_typical = "build/qpc_slice/views/qpc_slice_TT.lib"
slice_fast = "build/qpc_slice/views/qpc_slice_FF.lib"

[files]
synth = "build/qpc_top/synth/netlist.v"
def = "build/qpc_top/final.def"
gds = "build/qpc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpc_top.shift.sdc"]

# scan ports in the functional mode, where they carry nothing and share the admin budget of the south edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in shift mode, held to the tightest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[macro]]
name = "qpc_slice"
lef = "$slice_lef"
gds = "build/qpc_slice/final.gds"
lib = { slow = "$slice_slow", typical = "$slice_typical", fast = "$slice_fast" }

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
