include = "signoff/qpc_slice.limits.toml"
design = "designs/qpc_slice-eco.json"

# the ECO revision's build folder; the sources are the copy that make eco-tree patches
[vars]
layout = "build/qpc_slice-eco"

[files]
synth = "$layout/synth/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
