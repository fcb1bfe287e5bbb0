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

# The mutant step writes the tag word update of this module (new_tag_word[16*s2_way +: 16]) as
# an indexed part-select with a negative start, which the bench's simulator misreads. The ECO
# leaves the module as the base has it.
[[mutants.keep]]
module = "qpc_slice_lookup"
reason = "the mutant step's rewrite of the tag word update is misread by the simulator, so every run of the unmutated design fails"
