include = "signoff/qpc_top.limits.toml"
design = "designs/qpc_top-eco.json"

# the ECO revision's build folders and the slice views of that revision; the sources are the
# copy that make eco-tree patches
[vars]
layout = "build/qpc_top-eco"
slice_lef = "build/qpc_top-eco/views/qpc_slice.lef"
slice_gds = "build/qpc_slice-eco/final.gds"
slice_slow = "build/qpc_slice-eco/views/qpc_slice_SS.lib"
slice_typical = "build/qpc_slice-eco/views/qpc_slice_TT.lib"
slice_fast = "build/qpc_slice-eco/views/qpc_slice_FF.lib"

[files]
synth = "$layout/synth/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "qpc_slice"
lef = "$slice_lef"
gds = "$slice_gds"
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
