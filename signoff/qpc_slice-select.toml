include = "signoff/qpc_slice.limits.toml"
design = "designs/qpc_slice-select.json"

# the select revision's build folder; the sources are the copy that make select-tree patches
[vars]
layout = "build/qpc_slice-select"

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

# The revision is the ECO revision's routed layout changed in metal and via layers alone: the
# same cells in the same places, fill and taps included, and the same clock tree, ports, pins
# and outline. The patch only connects spare cells beside the merge buffer, which keep their
# names, masters and places, so no kept item sees them change and none is excepted. The layers
# that the patch does not touch are held as well, since each layer is a mask.
[frozen]
start = "build/qpc_slice-eco/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]

# no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# fields that the interface manual leaves unread by the slice
[[allow]]
what = "unread_input"
names = ["cpl_data[8]", "cpl_data[9]", "cpl_data[10]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]",
         "cpl_data[15]", "cpl_data[31]"]
reason = "the slice number of the command tag, by which the top has already steered the completion, and the completion's reserved bits"

[[allow]]
what = "unread_input"
names = ["fill_data[115]", "fill_data[116]", "fill_data[117]", "fill_data[118]", "fill_data[119]",
         "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]",
         "fill_data[125]", "fill_data[126]", "fill_data[127]"]
reason = "bits 111 to 99 of the context record, which the interface manual gives as zero"

# The supply is fed only where the top's M7 straps cross the slice's M6 straps, so that the drop
# along the M6 straps between taps counts in the slice's share. The points are those of the
# base slice's configuration, since the revision keeps the base's grid and outline.
[power]
sources.VDD = [
  ["M6", 1.872, 0.897], ["M6", 10.32, 0.897], ["M6", 18.768, 0.897], ["M6", 27.216, 0.897], ["M6", 35.664, 0.897], ["M6", 44.112, 0.897], ["M6", 52.56, 0.897], ["M6", 61.008, 0.897], ["M6", 69.456, 0.897], ["M6", 77.904, 0.897], ["M6", 86.352, 0.897], ["M6", 94.8, 0.897], ["M6", 103.248, 0.897], ["M6", 111.696, 0.897], ["M6", 120.144, 0.897], ["M6", 128.592, 0.897], ["M6", 137.04, 0.897],
  ["M6", 1.872, 6.297], ["M6", 10.32, 6.297], ["M6", 18.768, 6.297], ["M6", 27.216, 6.297], ["M6", 35.664, 6.297], ["M6", 44.112, 6.297], ["M6", 52.56, 6.297], ["M6", 61.008, 6.297], ["M6", 69.456, 6.297], ["M6", 77.904, 6.297], ["M6", 86.352, 6.297], ["M6", 94.8, 6.297], ["M6", 103.248, 6.297], ["M6", 111.696, 6.297], ["M6", 120.144, 6.297], ["M6", 128.592, 6.297], ["M6", 137.04, 6.297],
  ["M6", 1.872, 11.697], ["M6", 10.32, 11.697], ["M6", 18.768, 11.697], ["M6", 27.216, 11.697], ["M6", 35.664, 11.697], ["M6", 44.112, 11.697], ["M6", 52.56, 11.697], ["M6", 61.008, 11.697], ["M6", 69.456, 11.697], ["M6", 77.904, 11.697], ["M6", 86.352, 11.697], ["M6", 94.8, 11.697], ["M6", 103.248, 11.697], ["M6", 111.696, 11.697], ["M6", 120.144, 11.697], ["M6", 128.592, 11.697], ["M6", 137.04, 11.697],
  ["M6", 1.872, 17.097], ["M6", 10.32, 17.097], ["M6", 18.768, 17.097], ["M6", 27.216, 17.097], ["M6", 35.664, 17.097], ["M6", 44.112, 17.097], ["M6", 52.56, 17.097], ["M6", 61.008, 17.097], ["M6", 69.456, 17.097], ["M6", 77.904, 17.097], ["M6", 86.352, 17.097], ["M6", 94.8, 17.097], ["M6", 103.248, 17.097], ["M6", 111.696, 17.097], ["M6", 120.144, 17.097], ["M6", 128.592, 17.097], ["M6", 137.04, 17.097],
  ["M6", 1.872, 22.497], ["M6", 10.32, 22.497], ["M6", 18.768, 22.497], ["M6", 27.216, 22.497], ["M6", 35.664, 22.497], ["M6", 44.112, 22.497], ["M6", 52.56, 22.497], ["M6", 61.008, 22.497], ["M6", 69.456, 22.497], ["M6", 77.904, 22.497], ["M6", 86.352, 22.497], ["M6", 94.8, 22.497], ["M6", 103.248, 22.497], ["M6", 111.696, 22.497], ["M6", 120.144, 22.497], ["M6", 128.592, 22.497], ["M6", 137.04, 22.497],
  ["M6", 1.872, 27.897], ["M6", 10.32, 27.897], ["M6", 18.768, 27.897], ["M6", 27.216, 27.897], ["M6", 35.664, 27.897], ["M6", 44.112, 27.897], ["M6", 52.56, 27.897], ["M6", 61.008, 27.897], ["M6", 69.456, 27.897], ["M6", 77.904, 27.897], ["M6", 86.352, 27.897], ["M6", 94.8, 27.897], ["M6", 103.248, 27.897], ["M6", 111.696, 27.897], ["M6", 120.144, 27.897], ["M6", 128.592, 27.897], ["M6", 137.04, 27.897],
  ["M6", 1.872, 33.297], ["M6", 10.32, 33.297], ["M6", 18.768, 33.297], ["M6", 27.216, 33.297], ["M6", 35.664, 33.297], ["M6", 44.112, 33.297], ["M6", 52.56, 33.297], ["M6", 61.008, 33.297], ["M6", 69.456, 33.297], ["M6", 77.904, 33.297], ["M6", 86.352, 33.297], ["M6", 94.8, 33.297], ["M6", 103.248, 33.297], ["M6", 111.696, 33.297], ["M6", 120.144, 33.297], ["M6", 128.592, 33.297], ["M6", 137.04, 33.297],
  ["M6", 1.872, 34.96], ["M6", 10.32, 34.96], ["M6", 18.768, 34.96], ["M6", 137.04, 34.96],
  ["M6", 1.872, 38.697], ["M6", 10.32, 38.697], ["M6", 18.768, 38.697], ["M6", 27.216, 38.697], ["M6", 35.664, 38.697], ["M6", 44.112, 38.697], ["M6", 52.56, 38.697], ["M6", 61.008, 38.697], ["M6", 69.456, 38.697], ["M6", 77.904, 38.697], ["M6", 86.352, 38.697], ["M6", 94.8, 38.697], ["M6", 103.248, 38.697], ["M6", 111.696, 38.697], ["M6", 120.144, 38.697], ["M6", 128.592, 38.697], ["M6", 137.04, 38.697],
  ["M6", 1.872, 44.097], ["M6", 10.32, 44.097], ["M6", 18.768, 44.097], ["M6", 27.216, 44.097], ["M6", 35.664, 44.097], ["M6", 44.112, 44.097], ["M6", 52.56, 44.097], ["M6", 61.008, 44.097], ["M6", 69.456, 44.097], ["M6", 77.904, 44.097], ["M6", 86.352, 44.097], ["M6", 94.8, 44.097], ["M6", 103.248, 44.097], ["M6", 111.696, 44.097], ["M6", 120.144, 44.097], ["M6", 128.592, 44.097], ["M6", 137.04, 44.097],
  ["M6", 1.872, 49.497], ["M6", 10.32, 49.497], ["M6", 18.768, 49.497], ["M6", 27.216, 49.497], ["M6", 35.664, 49.497], ["M6", 44.112, 49.497], ["M6", 52.56, 49.497], ["M6", 61.008, 49.497], ["M6", 69.456, 49.497], ["M6", 77.904, 49.497], ["M6", 86.352, 49.497], ["M6", 94.8, 49.497], ["M6", 103.248, 49.497], ["M6", 111.696, 49.497], ["M6", 120.144, 49.497], ["M6", 128.592, 49.497], ["M6", 137.04, 49.497],
  ["M6", 1.872, 54.897], ["M6", 10.32, 54.897], ["M6", 18.768, 54.897], ["M6", 27.216, 54.897], ["M6", 35.664, 54.897], ["M6", 44.112, 54.897], ["M6", 52.56, 54.897], ["M6", 61.008, 54.897], ["M6", 69.456, 54.897], ["M6", 77.904, 54.897], ["M6", 86.352, 54.897], ["M6", 94.8, 54.897], ["M6", 103.248, 54.897], ["M6", 111.696, 54.897], ["M6", 120.144, 54.897], ["M6", 128.592, 54.897], ["M6", 137.04, 54.897],
  ["M6", 1.872, 60.297], ["M6", 10.32, 60.297], ["M6", 18.768, 60.297], ["M6", 27.216, 60.297], ["M6", 35.664, 60.297], ["M6", 44.112, 60.297], ["M6", 52.56, 60.297], ["M6", 61.008, 60.297], ["M6", 69.456, 60.297], ["M6", 77.904, 60.297], ["M6", 86.352, 60.297], ["M6", 94.8, 60.297], ["M6", 103.248, 60.297], ["M6", 111.696, 60.297], ["M6", 120.144, 60.297], ["M6", 128.592, 60.297], ["M6", 137.04, 60.297],
  ["M6", 1.872, 65.697], ["M6", 10.32, 65.697], ["M6", 18.768, 65.697], ["M6", 27.216, 65.697], ["M6", 35.664, 65.697], ["M6", 44.112, 65.697], ["M6", 52.56, 65.697], ["M6", 61.008, 65.697], ["M6", 69.456, 65.697], ["M6", 77.904, 65.697], ["M6", 86.352, 65.697], ["M6", 94.8, 65.697], ["M6", 103.248, 65.697], ["M6", 111.696, 65.697], ["M6", 120.144, 65.697], ["M6", 128.592, 65.697], ["M6", 137.04, 65.697],
  ["M6", 1.872, 71.097], ["M6", 10.32, 71.097], ["M6", 18.768, 71.097], ["M6", 27.216, 71.097], ["M6", 35.664, 71.097], ["M6", 44.112, 71.097], ["M6", 52.56, 71.097], ["M6", 61.008, 71.097], ["M6", 69.456, 71.097], ["M6", 77.904, 71.097], ["M6", 86.352, 71.097], ["M6", 94.8, 71.097], ["M6", 103.248, 71.097], ["M6", 111.696, 71.097], ["M6", 120.144, 71.097], ["M6", 128.592, 71.097], ["M6", 137.04, 71.097],
  ["M6", 1.872, 76.497], ["M6", 10.32, 76.497], ["M6", 18.768, 76.497], ["M6", 27.216, 76.497], ["M6", 35.664, 76.497], ["M6", 44.112, 76.497], ["M6", 52.56, 76.497], ["M6", 61.008, 76.497], ["M6", 69.456, 76.497], ["M6", 77.904, 76.497], ["M6", 86.352, 76.497], ["M6", 94.8, 76.497], ["M6", 103.248, 76.497], ["M6", 111.696, 76.497], ["M6", 120.144, 76.497], ["M6", 128.592, 76.497], ["M6", 137.04, 76.497],
  ["M6", 1.872, 81.897], ["M6", 10.32, 81.897], ["M6", 18.768, 81.897], ["M6", 27.216, 81.897], ["M6", 35.664, 81.897], ["M6", 44.112, 81.897], ["M6", 52.56, 81.897], ["M6", 61.008, 81.897], ["M6", 69.456, 81.897], ["M6", 77.904, 81.897], ["M6", 86.352, 81.897], ["M6", 94.8, 81.897], ["M6", 103.248, 81.897], ["M6", 111.696, 81.897], ["M6", 120.144, 81.897], ["M6", 128.592, 81.897], ["M6", 137.04, 81.897],
  ["M6", 1.872, 87.297], ["M6", 10.32, 87.297], ["M6", 18.768, 87.297], ["M6", 27.216, 87.297], ["M6", 35.664, 87.297], ["M6", 44.112, 87.297], ["M6", 52.56, 87.297], ["M6", 61.008, 87.297], ["M6", 69.456, 87.297], ["M6", 77.904, 87.297], ["M6", 86.352, 87.297], ["M6", 94.8, 87.297], ["M6", 103.248, 87.297], ["M6", 111.696, 87.297], ["M6", 120.144, 87.297], ["M6", 128.592, 87.297], ["M6", 137.04, 87.297],
  ["M6", 1.872, 92.697], ["M6", 10.32, 92.697], ["M6", 18.768, 92.697], ["M6", 27.216, 92.697], ["M6", 35.664, 92.697], ["M6", 44.112, 92.697], ["M6", 52.56, 92.697], ["M6", 61.008, 92.697], ["M6", 69.456, 92.697], ["M6", 77.904, 92.697], ["M6", 86.352, 92.697], ["M6", 94.8, 92.697], ["M6", 103.248, 92.697], ["M6", 111.696, 92.697], ["M6", 120.144, 92.697], ["M6", 128.592, 92.697], ["M6", 137.04, 92.697],
  ["M6", 1.872, 98.097], ["M6", 10.32, 98.097], ["M6", 18.768, 98.097], ["M6", 27.216, 98.097], ["M6", 35.664, 98.097], ["M6", 44.112, 98.097], ["M6", 52.56, 98.097], ["M6", 61.008, 98.097], ["M6", 69.456, 98.097], ["M6", 77.904, 98.097], ["M6", 86.352, 98.097], ["M6", 94.8, 98.097], ["M6", 103.248, 98.097], ["M6", 111.696, 98.097], ["M6", 120.144, 98.097], ["M6", 128.592, 98.097], ["M6", 137.04, 98.097],
  ["M6", 1.872, 103.497], ["M6", 10.32, 103.497], ["M6", 18.768, 103.497], ["M6", 27.216, 103.497], ["M6", 35.664, 103.497], ["M6", 44.112, 103.497], ["M6", 52.56, 103.497], ["M6", 61.008, 103.497], ["M6", 69.456, 103.497], ["M6", 77.904, 103.497], ["M6", 86.352, 103.497], ["M6", 94.8, 103.497], ["M6", 103.248, 103.497], ["M6", 111.696, 103.497], ["M6", 120.144, 103.497], ["M6", 128.592, 103.497], ["M6", 137.04, 103.497],
  ["M6", 1.872, 108.897], ["M6", 10.32, 108.897], ["M6", 18.768, 108.897], ["M6", 27.216, 108.897], ["M6", 35.664, 108.897], ["M6", 44.112, 108.897], ["M6", 52.56, 108.897], ["M6", 61.008, 108.897], ["M6", 69.456, 108.897], ["M6", 77.904, 108.897], ["M6", 86.352, 108.897], ["M6", 94.8, 108.897], ["M6", 103.248, 108.897], ["M6", 111.696, 108.897], ["M6", 120.144, 108.897], ["M6", 128.592, 108.897], ["M6", 137.04, 108.897],
  ["M6", 1.872, 114.297], ["M6", 10.32, 114.297], ["M6", 18.768, 114.297], ["M6", 27.216, 114.297], ["M6", 35.664, 114.297], ["M6", 44.112, 114.297], ["M6", 52.56, 114.297], ["M6", 61.008, 114.297], ["M6", 69.456, 114.297], ["M6", 77.904, 114.297], ["M6", 86.352, 114.297], ["M6", 94.8, 114.297], ["M6", 103.248, 114.297], ["M6", 111.696, 114.297], ["M6", 120.144, 114.297], ["M6", 128.592, 114.297], ["M6", 137.04, 114.297],
  ["M6", 1.872, 119.697], ["M6", 10.32, 119.697], ["M6", 18.768, 119.697], ["M6", 27.216, 119.697], ["M6", 35.664, 119.697], ["M6", 44.112, 119.697], ["M6", 52.56, 119.697], ["M6", 61.008, 119.697], ["M6", 69.456, 119.697], ["M6", 77.904, 119.697], ["M6", 86.352, 119.697], ["M6", 94.8, 119.697], ["M6", 103.248, 119.697], ["M6", 111.696, 119.697], ["M6", 120.144, 119.697], ["M6", 128.592, 119.697], ["M6", 137.04, 119.697],
  ["M6", 1.872, 125.097], ["M6", 10.32, 125.097], ["M6", 18.768, 125.097], ["M6", 27.216, 125.097], ["M6", 35.664, 125.097], ["M6", 44.112, 125.097], ["M6", 52.56, 125.097], ["M6", 61.008, 125.097], ["M6", 69.456, 125.097], ["M6", 77.904, 125.097], ["M6", 86.352, 125.097], ["M6", 94.8, 125.097], ["M6", 103.248, 125.097], ["M6", 111.696, 125.097], ["M6", 120.144, 125.097], ["M6", 128.592, 125.097], ["M6", 137.04, 125.097],
  ["M6", 1.872, 130.497], ["M6", 10.32, 130.497], ["M6", 18.768, 130.497], ["M6", 27.216, 130.497], ["M6", 35.664, 130.497], ["M6", 44.112, 130.497], ["M6", 52.56, 130.497], ["M6", 61.008, 130.497], ["M6", 69.456, 130.497], ["M6", 77.904, 130.497], ["M6", 86.352, 130.497], ["M6", 94.8, 130.497], ["M6", 103.248, 130.497], ["M6", 111.696, 130.497], ["M6", 120.144, 130.497], ["M6", 128.592, 130.497], ["M6", 137.04, 130.497],
  ["M6", 1.872, 135.897], ["M6", 10.32, 135.897], ["M6", 18.768, 135.897], ["M6", 27.216, 135.897], ["M6", 35.664, 135.897], ["M6", 44.112, 135.897], ["M6", 52.56, 135.897], ["M6", 61.008, 135.897], ["M6", 69.456, 135.897], ["M6", 77.904, 135.897], ["M6", 86.352, 135.897], ["M6", 94.8, 135.897], ["M6", 103.248, 135.897], ["M6", 111.696, 135.897], ["M6", 120.144, 135.897], ["M6", 128.592, 135.897], ["M6", 137.04, 135.897],
  ["M6", 1.872, 141.297], ["M6", 10.32, 141.297], ["M6", 18.768, 141.297], ["M6", 27.216, 141.297], ["M6", 35.664, 141.297], ["M6", 44.112, 141.297], ["M6", 52.56, 141.297], ["M6", 61.008, 141.297], ["M6", 69.456, 141.297], ["M6", 77.904, 141.297], ["M6", 86.352, 141.297], ["M6", 94.8, 141.297], ["M6", 103.248, 141.297], ["M6", 111.696, 141.297], ["M6", 120.144, 141.297], ["M6", 128.592, 141.297], ["M6", 137.04, 141.297],
  ["M6", 1.872, 146.697], ["M6", 10.32, 146.697], ["M6", 18.768, 146.697], ["M6", 27.216, 146.697], ["M6", 35.664, 146.697], ["M6", 44.112, 146.697], ["M6", 52.56, 146.697], ["M6", 61.008, 146.697], ["M6", 69.456, 146.697], ["M6", 77.904, 146.697], ["M6", 86.352, 146.697], ["M6", 94.8, 146.697], ["M6", 103.248, 146.697], ["M6", 111.696, 146.697], ["M6", 120.144, 146.697], ["M6", 128.592, 146.697], ["M6", 137.04, 146.697],
]
sources.VSS = [
  ["M6", 6.032, 0.513], ["M6", 14.48, 0.513], ["M6", 22.928, 0.513], ["M6", 31.376, 0.513], ["M6", 39.824, 0.513], ["M6", 48.272, 0.513], ["M6", 56.72, 0.513], ["M6", 65.168, 0.513], ["M6", 73.616, 0.513], ["M6", 82.064, 0.513], ["M6", 90.512, 0.513], ["M6", 98.96, 0.513], ["M6", 107.408, 0.513], ["M6", 115.856, 0.513], ["M6", 124.304, 0.513], ["M6", 132.752, 0.513], ["M6", 141.2, 0.513],
  ["M6", 6.032, 5.913], ["M6", 14.48, 5.913], ["M6", 22.928, 5.913], ["M6", 31.376, 5.913], ["M6", 39.824, 5.913], ["M6", 48.272, 5.913], ["M6", 56.72, 5.913], ["M6", 65.168, 5.913], ["M6", 73.616, 5.913], ["M6", 82.064, 5.913], ["M6", 90.512, 5.913], ["M6", 98.96, 5.913], ["M6", 107.408, 5.913], ["M6", 115.856, 5.913], ["M6", 124.304, 5.913], ["M6", 132.752, 5.913], ["M6", 141.2, 5.913],
  ["M6", 6.032, 11.313], ["M6", 14.48, 11.313], ["M6", 22.928, 11.313], ["M6", 31.376, 11.313], ["M6", 39.824, 11.313], ["M6", 48.272, 11.313], ["M6", 56.72, 11.313], ["M6", 65.168, 11.313], ["M6", 73.616, 11.313], ["M6", 82.064, 11.313], ["M6", 90.512, 11.313], ["M6", 98.96, 11.313], ["M6", 107.408, 11.313], ["M6", 115.856, 11.313], ["M6", 124.304, 11.313], ["M6", 132.752, 11.313], ["M6", 141.2, 11.313],
  ["M6", 6.032, 16.713], ["M6", 14.48, 16.713], ["M6", 22.928, 16.713], ["M6", 31.376, 16.713], ["M6", 39.824, 16.713], ["M6", 48.272, 16.713], ["M6", 56.72, 16.713], ["M6", 65.168, 16.713], ["M6", 73.616, 16.713], ["M6", 82.064, 16.713], ["M6", 90.512, 16.713], ["M6", 98.96, 16.713], ["M6", 107.408, 16.713], ["M6", 115.856, 16.713], ["M6", 124.304, 16.713], ["M6", 132.752, 16.713], ["M6", 141.2, 16.713],
  ["M6", 6.032, 22.113], ["M6", 14.48, 22.113], ["M6", 22.928, 22.113], ["M6", 31.376, 22.113], ["M6", 39.824, 22.113], ["M6", 48.272, 22.113], ["M6", 56.72, 22.113], ["M6", 65.168, 22.113], ["M6", 73.616, 22.113], ["M6", 82.064, 22.113], ["M6", 90.512, 22.113], ["M6", 98.96, 22.113], ["M6", 107.408, 22.113], ["M6", 115.856, 22.113], ["M6", 124.304, 22.113], ["M6", 132.752, 22.113], ["M6", 141.2, 22.113],
  ["M6", 6.032, 27.513], ["M6", 14.48, 27.513], ["M6", 22.928, 27.513], ["M6", 31.376, 27.513], ["M6", 39.824, 27.513], ["M6", 48.272, 27.513], ["M6", 56.72, 27.513], ["M6", 65.168, 27.513], ["M6", 73.616, 27.513], ["M6", 82.064, 27.513], ["M6", 90.512, 27.513], ["M6", 98.96, 27.513], ["M6", 107.408, 27.513], ["M6", 115.856, 27.513], ["M6", 124.304, 27.513], ["M6", 132.752, 27.513], ["M6", 141.2, 27.513],
  ["M6", 6.032, 32.913], ["M6", 14.48, 32.913], ["M6", 22.928, 32.913], ["M6", 31.376, 32.913], ["M6", 39.824, 32.913], ["M6", 48.272, 32.913], ["M6", 56.72, 32.913], ["M6", 65.168, 32.913], ["M6", 73.616, 32.913], ["M6", 82.064, 32.913], ["M6", 90.512, 32.913], ["M6", 98.96, 32.913], ["M6", 107.408, 32.913], ["M6", 115.856, 32.913], ["M6", 124.304, 32.913], ["M6", 132.752, 32.913], ["M6", 141.2, 32.913],
  ["M6", 6.032, 35.344], ["M6", 14.48, 35.344], ["M6", 132.752, 35.344], ["M6", 141.2, 35.344],
  ["M6", 6.032, 38.313], ["M6", 14.48, 38.313], ["M6", 22.928, 38.313], ["M6", 31.376, 38.313], ["M6", 39.824, 38.313], ["M6", 48.272, 38.313], ["M6", 56.72, 38.313], ["M6", 65.168, 38.313], ["M6", 73.616, 38.313], ["M6", 82.064, 38.313], ["M6", 90.512, 38.313], ["M6", 98.96, 38.313], ["M6", 107.408, 38.313], ["M6", 115.856, 38.313], ["M6", 124.304, 38.313], ["M6", 132.752, 38.313], ["M6", 141.2, 38.313],
  ["M6", 6.032, 43.713], ["M6", 14.48, 43.713], ["M6", 22.928, 43.713], ["M6", 31.376, 43.713], ["M6", 39.824, 43.713], ["M6", 48.272, 43.713], ["M6", 56.72, 43.713], ["M6", 65.168, 43.713], ["M6", 73.616, 43.713], ["M6", 82.064, 43.713], ["M6", 90.512, 43.713], ["M6", 98.96, 43.713], ["M6", 107.408, 43.713], ["M6", 115.856, 43.713], ["M6", 124.304, 43.713], ["M6", 132.752, 43.713], ["M6", 141.2, 43.713],
  ["M6", 6.032, 49.113], ["M6", 14.48, 49.113], ["M6", 22.928, 49.113], ["M6", 31.376, 49.113], ["M6", 39.824, 49.113], ["M6", 48.272, 49.113], ["M6", 56.72, 49.113], ["M6", 65.168, 49.113], ["M6", 73.616, 49.113], ["M6", 82.064, 49.113], ["M6", 90.512, 49.113], ["M6", 98.96, 49.113], ["M6", 107.408, 49.113], ["M6", 115.856, 49.113], ["M6", 124.304, 49.113], ["M6", 132.752, 49.113], ["M6", 141.2, 49.113],
  ["M6", 6.032, 54.513], ["M6", 14.48, 54.513], ["M6", 22.928, 54.513], ["M6", 31.376, 54.513], ["M6", 39.824, 54.513], ["M6", 48.272, 54.513], ["M6", 56.72, 54.513], ["M6", 65.168, 54.513], ["M6", 73.616, 54.513], ["M6", 82.064, 54.513], ["M6", 90.512, 54.513], ["M6", 98.96, 54.513], ["M6", 107.408, 54.513], ["M6", 115.856, 54.513], ["M6", 124.304, 54.513], ["M6", 132.752, 54.513], ["M6", 141.2, 54.513],
  ["M6", 6.032, 59.913], ["M6", 14.48, 59.913], ["M6", 22.928, 59.913], ["M6", 31.376, 59.913], ["M6", 39.824, 59.913], ["M6", 48.272, 59.913], ["M6", 56.72, 59.913], ["M6", 65.168, 59.913], ["M6", 73.616, 59.913], ["M6", 82.064, 59.913], ["M6", 90.512, 59.913], ["M6", 98.96, 59.913], ["M6", 107.408, 59.913], ["M6", 115.856, 59.913], ["M6", 124.304, 59.913], ["M6", 132.752, 59.913], ["M6", 141.2, 59.913],
  ["M6", 6.032, 65.313], ["M6", 14.48, 65.313], ["M6", 22.928, 65.313], ["M6", 31.376, 65.313], ["M6", 39.824, 65.313], ["M6", 48.272, 65.313], ["M6", 56.72, 65.313], ["M6", 65.168, 65.313], ["M6", 73.616, 65.313], ["M6", 82.064, 65.313], ["M6", 90.512, 65.313], ["M6", 98.96, 65.313], ["M6", 107.408, 65.313], ["M6", 115.856, 65.313], ["M6", 124.304, 65.313], ["M6", 132.752, 65.313], ["M6", 141.2, 65.313],
  ["M6", 6.032, 70.713], ["M6", 14.48, 70.713], ["M6", 22.928, 70.713], ["M6", 31.376, 70.713], ["M6", 39.824, 70.713], ["M6", 48.272, 70.713], ["M6", 56.72, 70.713], ["M6", 65.168, 70.713], ["M6", 73.616, 70.713], ["M6", 82.064, 70.713], ["M6", 90.512, 70.713], ["M6", 98.96, 70.713], ["M6", 107.408, 70.713], ["M6", 115.856, 70.713], ["M6", 124.304, 70.713], ["M6", 132.752, 70.713], ["M6", 141.2, 70.713],
  ["M6", 6.032, 76.113], ["M6", 14.48, 76.113], ["M6", 22.928, 76.113], ["M6", 31.376, 76.113], ["M6", 39.824, 76.113], ["M6", 48.272, 76.113], ["M6", 56.72, 76.113], ["M6", 65.168, 76.113], ["M6", 73.616, 76.113], ["M6", 82.064, 76.113], ["M6", 90.512, 76.113], ["M6", 98.96, 76.113], ["M6", 107.408, 76.113], ["M6", 115.856, 76.113], ["M6", 124.304, 76.113], ["M6", 132.752, 76.113], ["M6", 141.2, 76.113],
  ["M6", 6.032, 81.513], ["M6", 14.48, 81.513], ["M6", 22.928, 81.513], ["M6", 31.376, 81.513], ["M6", 39.824, 81.513], ["M6", 48.272, 81.513], ["M6", 56.72, 81.513], ["M6", 65.168, 81.513], ["M6", 73.616, 81.513], ["M6", 82.064, 81.513], ["M6", 90.512, 81.513], ["M6", 98.96, 81.513], ["M6", 107.408, 81.513], ["M6", 115.856, 81.513], ["M6", 124.304, 81.513], ["M6", 132.752, 81.513], ["M6", 141.2, 81.513],
  ["M6", 6.032, 86.913], ["M6", 14.48, 86.913], ["M6", 22.928, 86.913], ["M6", 31.376, 86.913], ["M6", 39.824, 86.913], ["M6", 48.272, 86.913], ["M6", 56.72, 86.913], ["M6", 65.168, 86.913], ["M6", 73.616, 86.913], ["M6", 82.064, 86.913], ["M6", 90.512, 86.913], ["M6", 98.96, 86.913], ["M6", 107.408, 86.913], ["M6", 115.856, 86.913], ["M6", 124.304, 86.913], ["M6", 132.752, 86.913], ["M6", 141.2, 86.913],
  ["M6", 6.032, 92.313], ["M6", 14.48, 92.313], ["M6", 22.928, 92.313], ["M6", 31.376, 92.313], ["M6", 39.824, 92.313], ["M6", 48.272, 92.313], ["M6", 56.72, 92.313], ["M6", 65.168, 92.313], ["M6", 73.616, 92.313], ["M6", 82.064, 92.313], ["M6", 90.512, 92.313], ["M6", 98.96, 92.313], ["M6", 107.408, 92.313], ["M6", 115.856, 92.313], ["M6", 124.304, 92.313], ["M6", 132.752, 92.313], ["M6", 141.2, 92.313],
  ["M6", 6.032, 97.713], ["M6", 14.48, 97.713], ["M6", 22.928, 97.713], ["M6", 31.376, 97.713], ["M6", 39.824, 97.713], ["M6", 48.272, 97.713], ["M6", 56.72, 97.713], ["M6", 65.168, 97.713], ["M6", 73.616, 97.713], ["M6", 82.064, 97.713], ["M6", 90.512, 97.713], ["M6", 98.96, 97.713], ["M6", 107.408, 97.713], ["M6", 115.856, 97.713], ["M6", 124.304, 97.713], ["M6", 132.752, 97.713], ["M6", 141.2, 97.713],
  ["M6", 6.032, 103.113], ["M6", 14.48, 103.113], ["M6", 22.928, 103.113], ["M6", 31.376, 103.113], ["M6", 39.824, 103.113], ["M6", 48.272, 103.113], ["M6", 56.72, 103.113], ["M6", 65.168, 103.113], ["M6", 73.616, 103.113], ["M6", 82.064, 103.113], ["M6", 90.512, 103.113], ["M6", 98.96, 103.113], ["M6", 107.408, 103.113], ["M6", 115.856, 103.113], ["M6", 124.304, 103.113], ["M6", 132.752, 103.113], ["M6", 141.2, 103.113],
  ["M6", 6.032, 108.513], ["M6", 14.48, 108.513], ["M6", 22.928, 108.513], ["M6", 31.376, 108.513], ["M6", 39.824, 108.513], ["M6", 48.272, 108.513], ["M6", 56.72, 108.513], ["M6", 65.168, 108.513], ["M6", 73.616, 108.513], ["M6", 82.064, 108.513], ["M6", 90.512, 108.513], ["M6", 98.96, 108.513], ["M6", 107.408, 108.513], ["M6", 115.856, 108.513], ["M6", 124.304, 108.513], ["M6", 132.752, 108.513], ["M6", 141.2, 108.513],
  ["M6", 6.032, 113.913], ["M6", 14.48, 113.913], ["M6", 22.928, 113.913], ["M6", 31.376, 113.913], ["M6", 39.824, 113.913], ["M6", 48.272, 113.913], ["M6", 56.72, 113.913], ["M6", 65.168, 113.913], ["M6", 73.616, 113.913], ["M6", 82.064, 113.913], ["M6", 90.512, 113.913], ["M6", 98.96, 113.913], ["M6", 107.408, 113.913], ["M6", 115.856, 113.913], ["M6", 124.304, 113.913], ["M6", 132.752, 113.913], ["M6", 141.2, 113.913],
  ["M6", 6.032, 119.313], ["M6", 14.48, 119.313], ["M6", 22.928, 119.313], ["M6", 31.376, 119.313], ["M6", 39.824, 119.313], ["M6", 48.272, 119.313], ["M6", 56.72, 119.313], ["M6", 65.168, 119.313], ["M6", 73.616, 119.313], ["M6", 82.064, 119.313], ["M6", 90.512, 119.313], ["M6", 98.96, 119.313], ["M6", 107.408, 119.313], ["M6", 115.856, 119.313], ["M6", 124.304, 119.313], ["M6", 132.752, 119.313], ["M6", 141.2, 119.313],
  ["M6", 6.032, 124.713], ["M6", 14.48, 124.713], ["M6", 22.928, 124.713], ["M6", 31.376, 124.713], ["M6", 39.824, 124.713], ["M6", 48.272, 124.713], ["M6", 56.72, 124.713], ["M6", 65.168, 124.713], ["M6", 73.616, 124.713], ["M6", 82.064, 124.713], ["M6", 90.512, 124.713], ["M6", 98.96, 124.713], ["M6", 107.408, 124.713], ["M6", 115.856, 124.713], ["M6", 124.304, 124.713], ["M6", 132.752, 124.713], ["M6", 141.2, 124.713],
  ["M6", 6.032, 130.113], ["M6", 14.48, 130.113], ["M6", 22.928, 130.113], ["M6", 31.376, 130.113], ["M6", 39.824, 130.113], ["M6", 48.272, 130.113], ["M6", 56.72, 130.113], ["M6", 65.168, 130.113], ["M6", 73.616, 130.113], ["M6", 82.064, 130.113], ["M6", 90.512, 130.113], ["M6", 98.96, 130.113], ["M6", 107.408, 130.113], ["M6", 115.856, 130.113], ["M6", 124.304, 130.113], ["M6", 132.752, 130.113], ["M6", 141.2, 130.113],
  ["M6", 6.032, 135.513], ["M6", 14.48, 135.513], ["M6", 22.928, 135.513], ["M6", 31.376, 135.513], ["M6", 39.824, 135.513], ["M6", 48.272, 135.513], ["M6", 56.72, 135.513], ["M6", 65.168, 135.513], ["M6", 73.616, 135.513], ["M6", 82.064, 135.513], ["M6", 90.512, 135.513], ["M6", 98.96, 135.513], ["M6", 107.408, 135.513], ["M6", 115.856, 135.513], ["M6", 124.304, 135.513], ["M6", 132.752, 135.513], ["M6", 141.2, 135.513],
  ["M6", 6.032, 140.913], ["M6", 14.48, 140.913], ["M6", 22.928, 140.913], ["M6", 31.376, 140.913], ["M6", 39.824, 140.913], ["M6", 48.272, 140.913], ["M6", 56.72, 140.913], ["M6", 65.168, 140.913], ["M6", 73.616, 140.913], ["M6", 82.064, 140.913], ["M6", 90.512, 140.913], ["M6", 98.96, 140.913], ["M6", 107.408, 140.913], ["M6", 115.856, 140.913], ["M6", 124.304, 140.913], ["M6", 132.752, 140.913], ["M6", 141.2, 140.913],
  ["M6", 6.032, 146.313], ["M6", 14.48, 146.313], ["M6", 22.928, 146.313], ["M6", 31.376, 146.313], ["M6", 39.824, 146.313], ["M6", 48.272, 146.313], ["M6", 56.72, 146.313], ["M6", 65.168, 146.313], ["M6", 73.616, 146.313], ["M6", 82.064, 146.313], ["M6", 90.512, 146.313], ["M6", 98.96, 146.313], ["M6", 107.408, 146.313], ["M6", 115.856, 146.313], ["M6", 124.304, 146.313], ["M6", 132.752, 146.313], ["M6", 141.2, 146.313],
]
