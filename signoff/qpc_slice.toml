include = "signoff/qpc_slice.limits.toml"
design = "designs/qpc_slice.json"

# the slice's build folder; -D layout=DIR judges a copy of it
[vars]
layout = "build/qpc_slice"

[files]
synth = "$layout/synth/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# fields that the interface manual leaves unread by the slice
[[allow]]
what = "unread_input"
names = ["cpl_data[8]", "cpl_data[9]", "cpl_data[10]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]",
         "cpl_data[15]", "cpl_data[31]"]
reason = "the slice number of the command tag, by which the top has already steered the completion, and the completion's reserved bits"

[[allow]]
what = "unread_input"
names = ["fill_data[99]", "fill_data[100]", "fill_data[101]", "fill_data[102]", "fill_data[103]",
         "fill_data[104]", "fill_data[105]", "fill_data[106]", "fill_data[107]", "fill_data[108]",
         "fill_data[109]", "fill_data[110]", "fill_data[111]", "fill_data[112]", "fill_data[113]",
         "fill_data[114]", "fill_data[115]", "fill_data[116]", "fill_data[117]", "fill_data[118]",
         "fill_data[119]", "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]",
         "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]"]
reason = "bits 111 to 83 of the context record, which the interface manual gives as zero"

# The supply is fed only where the top's M7 straps cross the slice's M6 straps, so that the drop
# along the M6 straps between taps counts in the slice's share. The points are the top
# floorplan's via crossings over one slice, in slice coordinates, written from its slice_taps
# files by scripts/slice_taps.py (make slice-taps); make signoff checks them against the top.
[power]
sources.VDD = [
  ["M6", 1.872, 0.897], ["M6", 10.576, 0.897], ["M6", 19.28, 0.897], ["M6", 27.984, 0.897], ["M6", 36.688, 0.897], ["M6", 45.392, 0.897], ["M6", 54.096, 0.897], ["M6", 62.8, 0.897], ["M6", 71.504, 0.897], ["M6", 80.208, 0.897], ["M6", 88.912, 0.897], ["M6", 97.616, 0.897], ["M6", 106.32, 0.897], ["M6", 115.024, 0.897], ["M6", 123.728, 0.897], ["M6", 132.432, 0.897], ["M6", 141.136, 0.897],
  ["M6", 1.872, 6.297], ["M6", 10.576, 6.297], ["M6", 19.28, 6.297], ["M6", 27.984, 6.297], ["M6", 36.688, 6.297], ["M6", 45.392, 6.297], ["M6", 54.096, 6.297], ["M6", 62.8, 6.297], ["M6", 71.504, 6.297], ["M6", 80.208, 6.297], ["M6", 88.912, 6.297], ["M6", 97.616, 6.297], ["M6", 106.32, 6.297], ["M6", 115.024, 6.297], ["M6", 123.728, 6.297], ["M6", 132.432, 6.297], ["M6", 141.136, 6.297],
  ["M6", 1.872, 11.697], ["M6", 10.576, 11.697], ["M6", 19.28, 11.697], ["M6", 27.984, 11.697], ["M6", 36.688, 11.697], ["M6", 45.392, 11.697], ["M6", 54.096, 11.697], ["M6", 62.8, 11.697], ["M6", 71.504, 11.697], ["M6", 80.208, 11.697], ["M6", 88.912, 11.697], ["M6", 97.616, 11.697], ["M6", 106.32, 11.697], ["M6", 115.024, 11.697], ["M6", 123.728, 11.697], ["M6", 132.432, 11.697], ["M6", 141.136, 11.697],
  ["M6", 1.872, 17.097], ["M6", 10.576, 17.097], ["M6", 19.28, 17.097], ["M6", 27.984, 17.097], ["M6", 36.688, 17.097], ["M6", 45.392, 17.097], ["M6", 54.096, 17.097], ["M6", 62.8, 17.097], ["M6", 71.504, 17.097], ["M6", 80.208, 17.097], ["M6", 88.912, 17.097], ["M6", 97.616, 17.097], ["M6", 106.32, 17.097], ["M6", 115.024, 17.097], ["M6", 123.728, 17.097], ["M6", 132.432, 17.097], ["M6", 141.136, 17.097],
  ["M6", 1.872, 22.497], ["M6", 10.576, 22.497], ["M6", 19.28, 22.497], ["M6", 27.984, 22.497], ["M6", 36.688, 22.497], ["M6", 45.392, 22.497], ["M6", 54.096, 22.497], ["M6", 62.8, 22.497], ["M6", 71.504, 22.497], ["M6", 80.208, 22.497], ["M6", 88.912, 22.497], ["M6", 97.616, 22.497], ["M6", 106.32, 22.497], ["M6", 115.024, 22.497], ["M6", 123.728, 22.497], ["M6", 132.432, 22.497], ["M6", 141.136, 22.497],
  ["M6", 1.872, 27.897], ["M6", 10.576, 27.897], ["M6", 19.28, 27.897], ["M6", 27.984, 27.897], ["M6", 36.688, 27.897], ["M6", 45.392, 27.897], ["M6", 54.096, 27.897], ["M6", 62.8, 27.897], ["M6", 71.504, 27.897], ["M6", 80.208, 27.897], ["M6", 88.912, 27.897], ["M6", 97.616, 27.897], ["M6", 106.32, 27.897], ["M6", 115.024, 27.897], ["M6", 123.728, 27.897], ["M6", 132.432, 27.897], ["M6", 141.136, 27.897],
  ["M6", 1.872, 33.297], ["M6", 10.576, 33.297], ["M6", 19.28, 33.297], ["M6", 27.984, 33.297], ["M6", 36.688, 33.297], ["M6", 45.392, 33.297], ["M6", 54.096, 33.297], ["M6", 62.8, 33.297], ["M6", 71.504, 33.297], ["M6", 80.208, 33.297], ["M6", 88.912, 33.297], ["M6", 97.616, 33.297], ["M6", 106.32, 33.297], ["M6", 115.024, 33.297], ["M6", 123.728, 33.297], ["M6", 132.432, 33.297], ["M6", 141.136, 33.297],
  ["M6", 1.872, 34.96], ["M6", 10.576, 34.96], ["M6", 19.28, 34.96], ["M6", 141.136, 34.96],
  ["M6", 1.872, 38.697], ["M6", 10.576, 38.697], ["M6", 19.28, 38.697], ["M6", 27.984, 38.697], ["M6", 36.688, 38.697], ["M6", 45.392, 38.697], ["M6", 54.096, 38.697], ["M6", 62.8, 38.697], ["M6", 71.504, 38.697], ["M6", 80.208, 38.697], ["M6", 88.912, 38.697], ["M6", 97.616, 38.697], ["M6", 106.32, 38.697], ["M6", 115.024, 38.697], ["M6", 123.728, 38.697], ["M6", 132.432, 38.697], ["M6", 141.136, 38.697],
  ["M6", 1.872, 44.097], ["M6", 10.576, 44.097], ["M6", 19.28, 44.097], ["M6", 27.984, 44.097], ["M6", 36.688, 44.097], ["M6", 45.392, 44.097], ["M6", 54.096, 44.097], ["M6", 62.8, 44.097], ["M6", 71.504, 44.097], ["M6", 80.208, 44.097], ["M6", 88.912, 44.097], ["M6", 97.616, 44.097], ["M6", 106.32, 44.097], ["M6", 115.024, 44.097], ["M6", 123.728, 44.097], ["M6", 132.432, 44.097], ["M6", 141.136, 44.097],
  ["M6", 1.872, 49.497], ["M6", 10.576, 49.497], ["M6", 19.28, 49.497], ["M6", 27.984, 49.497], ["M6", 36.688, 49.497], ["M6", 45.392, 49.497], ["M6", 54.096, 49.497], ["M6", 62.8, 49.497], ["M6", 71.504, 49.497], ["M6", 80.208, 49.497], ["M6", 88.912, 49.497], ["M6", 97.616, 49.497], ["M6", 106.32, 49.497], ["M6", 115.024, 49.497], ["M6", 123.728, 49.497], ["M6", 132.432, 49.497], ["M6", 141.136, 49.497],
  ["M6", 1.872, 54.897], ["M6", 10.576, 54.897], ["M6", 19.28, 54.897], ["M6", 27.984, 54.897], ["M6", 36.688, 54.897], ["M6", 45.392, 54.897], ["M6", 54.096, 54.897], ["M6", 62.8, 54.897], ["M6", 71.504, 54.897], ["M6", 80.208, 54.897], ["M6", 88.912, 54.897], ["M6", 97.616, 54.897], ["M6", 106.32, 54.897], ["M6", 115.024, 54.897], ["M6", 123.728, 54.897], ["M6", 132.432, 54.897], ["M6", 141.136, 54.897],
  ["M6", 1.872, 60.297], ["M6", 10.576, 60.297], ["M6", 19.28, 60.297], ["M6", 27.984, 60.297], ["M6", 36.688, 60.297], ["M6", 45.392, 60.297], ["M6", 54.096, 60.297], ["M6", 62.8, 60.297], ["M6", 71.504, 60.297], ["M6", 80.208, 60.297], ["M6", 88.912, 60.297], ["M6", 97.616, 60.297], ["M6", 106.32, 60.297], ["M6", 115.024, 60.297], ["M6", 123.728, 60.297], ["M6", 132.432, 60.297], ["M6", 141.136, 60.297],
  ["M6", 1.872, 65.697], ["M6", 10.576, 65.697], ["M6", 19.28, 65.697], ["M6", 27.984, 65.697], ["M6", 36.688, 65.697], ["M6", 45.392, 65.697], ["M6", 54.096, 65.697], ["M6", 62.8, 65.697], ["M6", 71.504, 65.697], ["M6", 80.208, 65.697], ["M6", 88.912, 65.697], ["M6", 97.616, 65.697], ["M6", 106.32, 65.697], ["M6", 115.024, 65.697], ["M6", 123.728, 65.697], ["M6", 132.432, 65.697], ["M6", 141.136, 65.697],
  ["M6", 1.872, 71.097], ["M6", 10.576, 71.097], ["M6", 19.28, 71.097], ["M6", 27.984, 71.097], ["M6", 36.688, 71.097], ["M6", 45.392, 71.097], ["M6", 54.096, 71.097], ["M6", 62.8, 71.097], ["M6", 71.504, 71.097], ["M6", 80.208, 71.097], ["M6", 88.912, 71.097], ["M6", 97.616, 71.097], ["M6", 106.32, 71.097], ["M6", 115.024, 71.097], ["M6", 123.728, 71.097], ["M6", 132.432, 71.097], ["M6", 141.136, 71.097],
  ["M6", 1.872, 76.497], ["M6", 10.576, 76.497], ["M6", 19.28, 76.497], ["M6", 27.984, 76.497], ["M6", 36.688, 76.497], ["M6", 45.392, 76.497], ["M6", 54.096, 76.497], ["M6", 62.8, 76.497], ["M6", 71.504, 76.497], ["M6", 80.208, 76.497], ["M6", 88.912, 76.497], ["M6", 97.616, 76.497], ["M6", 106.32, 76.497], ["M6", 115.024, 76.497], ["M6", 123.728, 76.497], ["M6", 132.432, 76.497], ["M6", 141.136, 76.497],
  ["M6", 1.872, 81.897], ["M6", 10.576, 81.897], ["M6", 19.28, 81.897], ["M6", 27.984, 81.897], ["M6", 36.688, 81.897], ["M6", 45.392, 81.897], ["M6", 54.096, 81.897], ["M6", 62.8, 81.897], ["M6", 71.504, 81.897], ["M6", 80.208, 81.897], ["M6", 88.912, 81.897], ["M6", 97.616, 81.897], ["M6", 106.32, 81.897], ["M6", 115.024, 81.897], ["M6", 123.728, 81.897], ["M6", 132.432, 81.897], ["M6", 141.136, 81.897],
  ["M6", 1.872, 87.297], ["M6", 10.576, 87.297], ["M6", 19.28, 87.297], ["M6", 27.984, 87.297], ["M6", 36.688, 87.297], ["M6", 45.392, 87.297], ["M6", 54.096, 87.297], ["M6", 62.8, 87.297], ["M6", 71.504, 87.297], ["M6", 80.208, 87.297], ["M6", 88.912, 87.297], ["M6", 97.616, 87.297], ["M6", 106.32, 87.297], ["M6", 115.024, 87.297], ["M6", 123.728, 87.297], ["M6", 132.432, 87.297], ["M6", 141.136, 87.297],
  ["M6", 1.872, 92.697], ["M6", 10.576, 92.697], ["M6", 19.28, 92.697], ["M6", 27.984, 92.697], ["M6", 36.688, 92.697], ["M6", 45.392, 92.697], ["M6", 54.096, 92.697], ["M6", 62.8, 92.697], ["M6", 71.504, 92.697], ["M6", 80.208, 92.697], ["M6", 88.912, 92.697], ["M6", 97.616, 92.697], ["M6", 106.32, 92.697], ["M6", 115.024, 92.697], ["M6", 123.728, 92.697], ["M6", 132.432, 92.697], ["M6", 141.136, 92.697],
  ["M6", 1.872, 98.097], ["M6", 10.576, 98.097], ["M6", 19.28, 98.097], ["M6", 27.984, 98.097], ["M6", 36.688, 98.097], ["M6", 45.392, 98.097], ["M6", 54.096, 98.097], ["M6", 62.8, 98.097], ["M6", 71.504, 98.097], ["M6", 80.208, 98.097], ["M6", 88.912, 98.097], ["M6", 97.616, 98.097], ["M6", 106.32, 98.097], ["M6", 115.024, 98.097], ["M6", 123.728, 98.097], ["M6", 132.432, 98.097], ["M6", 141.136, 98.097],
  ["M6", 1.872, 103.497], ["M6", 10.576, 103.497], ["M6", 19.28, 103.497], ["M6", 27.984, 103.497], ["M6", 36.688, 103.497], ["M6", 45.392, 103.497], ["M6", 54.096, 103.497], ["M6", 62.8, 103.497], ["M6", 71.504, 103.497], ["M6", 80.208, 103.497], ["M6", 88.912, 103.497], ["M6", 97.616, 103.497], ["M6", 106.32, 103.497], ["M6", 115.024, 103.497], ["M6", 123.728, 103.497], ["M6", 132.432, 103.497], ["M6", 141.136, 103.497],
  ["M6", 1.872, 108.897], ["M6", 10.576, 108.897], ["M6", 19.28, 108.897], ["M6", 27.984, 108.897], ["M6", 36.688, 108.897], ["M6", 45.392, 108.897], ["M6", 54.096, 108.897], ["M6", 62.8, 108.897], ["M6", 71.504, 108.897], ["M6", 80.208, 108.897], ["M6", 88.912, 108.897], ["M6", 97.616, 108.897], ["M6", 106.32, 108.897], ["M6", 115.024, 108.897], ["M6", 123.728, 108.897], ["M6", 132.432, 108.897], ["M6", 141.136, 108.897],
  ["M6", 1.872, 114.297], ["M6", 10.576, 114.297], ["M6", 19.28, 114.297], ["M6", 27.984, 114.297], ["M6", 36.688, 114.297], ["M6", 45.392, 114.297], ["M6", 54.096, 114.297], ["M6", 62.8, 114.297], ["M6", 71.504, 114.297], ["M6", 80.208, 114.297], ["M6", 88.912, 114.297], ["M6", 97.616, 114.297], ["M6", 106.32, 114.297], ["M6", 115.024, 114.297], ["M6", 123.728, 114.297], ["M6", 132.432, 114.297], ["M6", 141.136, 114.297],
  ["M6", 1.872, 119.697], ["M6", 10.576, 119.697], ["M6", 19.28, 119.697], ["M6", 27.984, 119.697], ["M6", 36.688, 119.697], ["M6", 45.392, 119.697], ["M6", 54.096, 119.697], ["M6", 62.8, 119.697], ["M6", 71.504, 119.697], ["M6", 80.208, 119.697], ["M6", 88.912, 119.697], ["M6", 97.616, 119.697], ["M6", 106.32, 119.697], ["M6", 115.024, 119.697], ["M6", 123.728, 119.697], ["M6", 132.432, 119.697], ["M6", 141.136, 119.697],
  ["M6", 1.872, 125.097], ["M6", 10.576, 125.097], ["M6", 19.28, 125.097], ["M6", 27.984, 125.097], ["M6", 36.688, 125.097], ["M6", 45.392, 125.097], ["M6", 54.096, 125.097], ["M6", 62.8, 125.097], ["M6", 71.504, 125.097], ["M6", 80.208, 125.097], ["M6", 88.912, 125.097], ["M6", 97.616, 125.097], ["M6", 106.32, 125.097], ["M6", 115.024, 125.097], ["M6", 123.728, 125.097], ["M6", 132.432, 125.097], ["M6", 141.136, 125.097],
  ["M6", 1.872, 130.497], ["M6", 10.576, 130.497], ["M6", 19.28, 130.497], ["M6", 27.984, 130.497], ["M6", 36.688, 130.497], ["M6", 45.392, 130.497], ["M6", 54.096, 130.497], ["M6", 62.8, 130.497], ["M6", 71.504, 130.497], ["M6", 80.208, 130.497], ["M6", 88.912, 130.497], ["M6", 97.616, 130.497], ["M6", 106.32, 130.497], ["M6", 115.024, 130.497], ["M6", 123.728, 130.497], ["M6", 132.432, 130.497], ["M6", 141.136, 130.497],
  ["M6", 1.872, 135.897], ["M6", 10.576, 135.897], ["M6", 19.28, 135.897], ["M6", 27.984, 135.897], ["M6", 36.688, 135.897], ["M6", 45.392, 135.897], ["M6", 54.096, 135.897], ["M6", 62.8, 135.897], ["M6", 71.504, 135.897], ["M6", 80.208, 135.897], ["M6", 88.912, 135.897], ["M6", 97.616, 135.897], ["M6", 106.32, 135.897], ["M6", 115.024, 135.897], ["M6", 123.728, 135.897], ["M6", 132.432, 135.897], ["M6", 141.136, 135.897],
  ["M6", 1.872, 141.297], ["M6", 10.576, 141.297], ["M6", 19.28, 141.297], ["M6", 27.984, 141.297], ["M6", 36.688, 141.297], ["M6", 45.392, 141.297], ["M6", 54.096, 141.297], ["M6", 62.8, 141.297], ["M6", 71.504, 141.297], ["M6", 80.208, 141.297], ["M6", 88.912, 141.297], ["M6", 97.616, 141.297], ["M6", 106.32, 141.297], ["M6", 115.024, 141.297], ["M6", 123.728, 141.297], ["M6", 132.432, 141.297], ["M6", 141.136, 141.297],
]
sources.VSS = [
  ["M6", 6.16, 0.513], ["M6", 14.864, 0.513], ["M6", 23.568, 0.513], ["M6", 32.272, 0.513], ["M6", 40.976, 0.513], ["M6", 49.68, 0.513], ["M6", 58.384, 0.513], ["M6", 67.088, 0.513], ["M6", 75.792, 0.513], ["M6", 84.496, 0.513], ["M6", 93.2, 0.513], ["M6", 101.904, 0.513], ["M6", 110.608, 0.513], ["M6", 119.312, 0.513], ["M6", 128.016, 0.513], ["M6", 136.72, 0.513], ["M6", 145.424, 0.513],
  ["M6", 6.16, 5.913], ["M6", 14.864, 5.913], ["M6", 23.568, 5.913], ["M6", 32.272, 5.913], ["M6", 40.976, 5.913], ["M6", 49.68, 5.913], ["M6", 58.384, 5.913], ["M6", 67.088, 5.913], ["M6", 75.792, 5.913], ["M6", 84.496, 5.913], ["M6", 93.2, 5.913], ["M6", 101.904, 5.913], ["M6", 110.608, 5.913], ["M6", 119.312, 5.913], ["M6", 128.016, 5.913], ["M6", 136.72, 5.913], ["M6", 145.424, 5.913],
  ["M6", 6.16, 11.313], ["M6", 14.864, 11.313], ["M6", 23.568, 11.313], ["M6", 32.272, 11.313], ["M6", 40.976, 11.313], ["M6", 49.68, 11.313], ["M6", 58.384, 11.313], ["M6", 67.088, 11.313], ["M6", 75.792, 11.313], ["M6", 84.496, 11.313], ["M6", 93.2, 11.313], ["M6", 101.904, 11.313], ["M6", 110.608, 11.313], ["M6", 119.312, 11.313], ["M6", 128.016, 11.313], ["M6", 136.72, 11.313], ["M6", 145.424, 11.313],
  ["M6", 6.16, 16.713], ["M6", 14.864, 16.713], ["M6", 23.568, 16.713], ["M6", 32.272, 16.713], ["M6", 40.976, 16.713], ["M6", 49.68, 16.713], ["M6", 58.384, 16.713], ["M6", 67.088, 16.713], ["M6", 75.792, 16.713], ["M6", 84.496, 16.713], ["M6", 93.2, 16.713], ["M6", 101.904, 16.713], ["M6", 110.608, 16.713], ["M6", 119.312, 16.713], ["M6", 128.016, 16.713], ["M6", 136.72, 16.713], ["M6", 145.424, 16.713],
  ["M6", 6.16, 22.113], ["M6", 14.864, 22.113], ["M6", 23.568, 22.113], ["M6", 32.272, 22.113], ["M6", 40.976, 22.113], ["M6", 49.68, 22.113], ["M6", 58.384, 22.113], ["M6", 67.088, 22.113], ["M6", 75.792, 22.113], ["M6", 84.496, 22.113], ["M6", 93.2, 22.113], ["M6", 101.904, 22.113], ["M6", 110.608, 22.113], ["M6", 119.312, 22.113], ["M6", 128.016, 22.113], ["M6", 136.72, 22.113], ["M6", 145.424, 22.113],
  ["M6", 6.16, 27.513], ["M6", 14.864, 27.513], ["M6", 23.568, 27.513], ["M6", 32.272, 27.513], ["M6", 40.976, 27.513], ["M6", 49.68, 27.513], ["M6", 58.384, 27.513], ["M6", 67.088, 27.513], ["M6", 75.792, 27.513], ["M6", 84.496, 27.513], ["M6", 93.2, 27.513], ["M6", 101.904, 27.513], ["M6", 110.608, 27.513], ["M6", 119.312, 27.513], ["M6", 128.016, 27.513], ["M6", 136.72, 27.513], ["M6", 145.424, 27.513],
  ["M6", 6.16, 32.913], ["M6", 14.864, 32.913], ["M6", 23.568, 32.913], ["M6", 32.272, 32.913], ["M6", 40.976, 32.913], ["M6", 49.68, 32.913], ["M6", 58.384, 32.913], ["M6", 67.088, 32.913], ["M6", 75.792, 32.913], ["M6", 84.496, 32.913], ["M6", 93.2, 32.913], ["M6", 101.904, 32.913], ["M6", 110.608, 32.913], ["M6", 119.312, 32.913], ["M6", 128.016, 32.913], ["M6", 136.72, 32.913], ["M6", 145.424, 32.913],
  ["M6", 6.16, 35.344], ["M6", 14.864, 35.344], ["M6", 136.72, 35.344], ["M6", 145.424, 35.344],
  ["M6", 6.16, 38.313], ["M6", 14.864, 38.313], ["M6", 23.568, 38.313], ["M6", 32.272, 38.313], ["M6", 40.976, 38.313], ["M6", 49.68, 38.313], ["M6", 58.384, 38.313], ["M6", 67.088, 38.313], ["M6", 75.792, 38.313], ["M6", 84.496, 38.313], ["M6", 93.2, 38.313], ["M6", 101.904, 38.313], ["M6", 110.608, 38.313], ["M6", 119.312, 38.313], ["M6", 128.016, 38.313], ["M6", 136.72, 38.313], ["M6", 145.424, 38.313],
  ["M6", 6.16, 43.713], ["M6", 14.864, 43.713], ["M6", 23.568, 43.713], ["M6", 32.272, 43.713], ["M6", 40.976, 43.713], ["M6", 49.68, 43.713], ["M6", 58.384, 43.713], ["M6", 67.088, 43.713], ["M6", 75.792, 43.713], ["M6", 84.496, 43.713], ["M6", 93.2, 43.713], ["M6", 101.904, 43.713], ["M6", 110.608, 43.713], ["M6", 119.312, 43.713], ["M6", 128.016, 43.713], ["M6", 136.72, 43.713], ["M6", 145.424, 43.713],
  ["M6", 6.16, 49.113], ["M6", 14.864, 49.113], ["M6", 23.568, 49.113], ["M6", 32.272, 49.113], ["M6", 40.976, 49.113], ["M6", 49.68, 49.113], ["M6", 58.384, 49.113], ["M6", 67.088, 49.113], ["M6", 75.792, 49.113], ["M6", 84.496, 49.113], ["M6", 93.2, 49.113], ["M6", 101.904, 49.113], ["M6", 110.608, 49.113], ["M6", 119.312, 49.113], ["M6", 128.016, 49.113], ["M6", 136.72, 49.113], ["M6", 145.424, 49.113],
  ["M6", 6.16, 54.513], ["M6", 14.864, 54.513], ["M6", 23.568, 54.513], ["M6", 32.272, 54.513], ["M6", 40.976, 54.513], ["M6", 49.68, 54.513], ["M6", 58.384, 54.513], ["M6", 67.088, 54.513], ["M6", 75.792, 54.513], ["M6", 84.496, 54.513], ["M6", 93.2, 54.513], ["M6", 101.904, 54.513], ["M6", 110.608, 54.513], ["M6", 119.312, 54.513], ["M6", 128.016, 54.513], ["M6", 136.72, 54.513], ["M6", 145.424, 54.513],
  ["M6", 6.16, 59.913], ["M6", 14.864, 59.913], ["M6", 23.568, 59.913], ["M6", 32.272, 59.913], ["M6", 40.976, 59.913], ["M6", 49.68, 59.913], ["M6", 58.384, 59.913], ["M6", 67.088, 59.913], ["M6", 75.792, 59.913], ["M6", 84.496, 59.913], ["M6", 93.2, 59.913], ["M6", 101.904, 59.913], ["M6", 110.608, 59.913], ["M6", 119.312, 59.913], ["M6", 128.016, 59.913], ["M6", 136.72, 59.913], ["M6", 145.424, 59.913],
  ["M6", 6.16, 65.313], ["M6", 14.864, 65.313], ["M6", 23.568, 65.313], ["M6", 32.272, 65.313], ["M6", 40.976, 65.313], ["M6", 49.68, 65.313], ["M6", 58.384, 65.313], ["M6", 67.088, 65.313], ["M6", 75.792, 65.313], ["M6", 84.496, 65.313], ["M6", 93.2, 65.313], ["M6", 101.904, 65.313], ["M6", 110.608, 65.313], ["M6", 119.312, 65.313], ["M6", 128.016, 65.313], ["M6", 136.72, 65.313], ["M6", 145.424, 65.313],
  ["M6", 6.16, 70.713], ["M6", 14.864, 70.713], ["M6", 23.568, 70.713], ["M6", 32.272, 70.713], ["M6", 40.976, 70.713], ["M6", 49.68, 70.713], ["M6", 58.384, 70.713], ["M6", 67.088, 70.713], ["M6", 75.792, 70.713], ["M6", 84.496, 70.713], ["M6", 93.2, 70.713], ["M6", 101.904, 70.713], ["M6", 110.608, 70.713], ["M6", 119.312, 70.713], ["M6", 128.016, 70.713], ["M6", 136.72, 70.713], ["M6", 145.424, 70.713],
  ["M6", 6.16, 76.113], ["M6", 14.864, 76.113], ["M6", 23.568, 76.113], ["M6", 32.272, 76.113], ["M6", 40.976, 76.113], ["M6", 49.68, 76.113], ["M6", 58.384, 76.113], ["M6", 67.088, 76.113], ["M6", 75.792, 76.113], ["M6", 84.496, 76.113], ["M6", 93.2, 76.113], ["M6", 101.904, 76.113], ["M6", 110.608, 76.113], ["M6", 119.312, 76.113], ["M6", 128.016, 76.113], ["M6", 136.72, 76.113], ["M6", 145.424, 76.113],
  ["M6", 6.16, 81.513], ["M6", 14.864, 81.513], ["M6", 23.568, 81.513], ["M6", 32.272, 81.513], ["M6", 40.976, 81.513], ["M6", 49.68, 81.513], ["M6", 58.384, 81.513], ["M6", 67.088, 81.513], ["M6", 75.792, 81.513], ["M6", 84.496, 81.513], ["M6", 93.2, 81.513], ["M6", 101.904, 81.513], ["M6", 110.608, 81.513], ["M6", 119.312, 81.513], ["M6", 128.016, 81.513], ["M6", 136.72, 81.513], ["M6", 145.424, 81.513],
  ["M6", 6.16, 86.913], ["M6", 14.864, 86.913], ["M6", 23.568, 86.913], ["M6", 32.272, 86.913], ["M6", 40.976, 86.913], ["M6", 49.68, 86.913], ["M6", 58.384, 86.913], ["M6", 67.088, 86.913], ["M6", 75.792, 86.913], ["M6", 84.496, 86.913], ["M6", 93.2, 86.913], ["M6", 101.904, 86.913], ["M6", 110.608, 86.913], ["M6", 119.312, 86.913], ["M6", 128.016, 86.913], ["M6", 136.72, 86.913], ["M6", 145.424, 86.913],
  ["M6", 6.16, 92.313], ["M6", 14.864, 92.313], ["M6", 23.568, 92.313], ["M6", 32.272, 92.313], ["M6", 40.976, 92.313], ["M6", 49.68, 92.313], ["M6", 58.384, 92.313], ["M6", 67.088, 92.313], ["M6", 75.792, 92.313], ["M6", 84.496, 92.313], ["M6", 93.2, 92.313], ["M6", 101.904, 92.313], ["M6", 110.608, 92.313], ["M6", 119.312, 92.313], ["M6", 128.016, 92.313], ["M6", 136.72, 92.313], ["M6", 145.424, 92.313],
  ["M6", 6.16, 97.713], ["M6", 14.864, 97.713], ["M6", 23.568, 97.713], ["M6", 32.272, 97.713], ["M6", 40.976, 97.713], ["M6", 49.68, 97.713], ["M6", 58.384, 97.713], ["M6", 67.088, 97.713], ["M6", 75.792, 97.713], ["M6", 84.496, 97.713], ["M6", 93.2, 97.713], ["M6", 101.904, 97.713], ["M6", 110.608, 97.713], ["M6", 119.312, 97.713], ["M6", 128.016, 97.713], ["M6", 136.72, 97.713], ["M6", 145.424, 97.713],
  ["M6", 6.16, 103.113], ["M6", 14.864, 103.113], ["M6", 23.568, 103.113], ["M6", 32.272, 103.113], ["M6", 40.976, 103.113], ["M6", 49.68, 103.113], ["M6", 58.384, 103.113], ["M6", 67.088, 103.113], ["M6", 75.792, 103.113], ["M6", 84.496, 103.113], ["M6", 93.2, 103.113], ["M6", 101.904, 103.113], ["M6", 110.608, 103.113], ["M6", 119.312, 103.113], ["M6", 128.016, 103.113], ["M6", 136.72, 103.113], ["M6", 145.424, 103.113],
  ["M6", 6.16, 108.513], ["M6", 14.864, 108.513], ["M6", 23.568, 108.513], ["M6", 32.272, 108.513], ["M6", 40.976, 108.513], ["M6", 49.68, 108.513], ["M6", 58.384, 108.513], ["M6", 67.088, 108.513], ["M6", 75.792, 108.513], ["M6", 84.496, 108.513], ["M6", 93.2, 108.513], ["M6", 101.904, 108.513], ["M6", 110.608, 108.513], ["M6", 119.312, 108.513], ["M6", 128.016, 108.513], ["M6", 136.72, 108.513], ["M6", 145.424, 108.513],
  ["M6", 6.16, 113.913], ["M6", 14.864, 113.913], ["M6", 23.568, 113.913], ["M6", 32.272, 113.913], ["M6", 40.976, 113.913], ["M6", 49.68, 113.913], ["M6", 58.384, 113.913], ["M6", 67.088, 113.913], ["M6", 75.792, 113.913], ["M6", 84.496, 113.913], ["M6", 93.2, 113.913], ["M6", 101.904, 113.913], ["M6", 110.608, 113.913], ["M6", 119.312, 113.913], ["M6", 128.016, 113.913], ["M6", 136.72, 113.913], ["M6", 145.424, 113.913],
  ["M6", 6.16, 119.313], ["M6", 14.864, 119.313], ["M6", 23.568, 119.313], ["M6", 32.272, 119.313], ["M6", 40.976, 119.313], ["M6", 49.68, 119.313], ["M6", 58.384, 119.313], ["M6", 67.088, 119.313], ["M6", 75.792, 119.313], ["M6", 84.496, 119.313], ["M6", 93.2, 119.313], ["M6", 101.904, 119.313], ["M6", 110.608, 119.313], ["M6", 119.312, 119.313], ["M6", 128.016, 119.313], ["M6", 136.72, 119.313], ["M6", 145.424, 119.313],
  ["M6", 6.16, 124.713], ["M6", 14.864, 124.713], ["M6", 23.568, 124.713], ["M6", 32.272, 124.713], ["M6", 40.976, 124.713], ["M6", 49.68, 124.713], ["M6", 58.384, 124.713], ["M6", 67.088, 124.713], ["M6", 75.792, 124.713], ["M6", 84.496, 124.713], ["M6", 93.2, 124.713], ["M6", 101.904, 124.713], ["M6", 110.608, 124.713], ["M6", 119.312, 124.713], ["M6", 128.016, 124.713], ["M6", 136.72, 124.713], ["M6", 145.424, 124.713],
  ["M6", 6.16, 130.113], ["M6", 14.864, 130.113], ["M6", 23.568, 130.113], ["M6", 32.272, 130.113], ["M6", 40.976, 130.113], ["M6", 49.68, 130.113], ["M6", 58.384, 130.113], ["M6", 67.088, 130.113], ["M6", 75.792, 130.113], ["M6", 84.496, 130.113], ["M6", 93.2, 130.113], ["M6", 101.904, 130.113], ["M6", 110.608, 130.113], ["M6", 119.312, 130.113], ["M6", 128.016, 130.113], ["M6", 136.72, 130.113], ["M6", 145.424, 130.113],
  ["M6", 6.16, 135.513], ["M6", 14.864, 135.513], ["M6", 23.568, 135.513], ["M6", 32.272, 135.513], ["M6", 40.976, 135.513], ["M6", 49.68, 135.513], ["M6", 58.384, 135.513], ["M6", 67.088, 135.513], ["M6", 75.792, 135.513], ["M6", 84.496, 135.513], ["M6", 93.2, 135.513], ["M6", 101.904, 135.513], ["M6", 110.608, 135.513], ["M6", 119.312, 135.513], ["M6", 128.016, 135.513], ["M6", 136.72, 135.513], ["M6", 145.424, 135.513],
  ["M6", 6.16, 140.913], ["M6", 14.864, 140.913], ["M6", 23.568, 140.913], ["M6", 32.272, 140.913], ["M6", 40.976, 140.913], ["M6", 49.68, 140.913], ["M6", 58.384, 140.913], ["M6", 67.088, 140.913], ["M6", 75.792, 140.913], ["M6", 84.496, 140.913], ["M6", 93.2, 140.913], ["M6", 101.904, 140.913], ["M6", 110.608, 140.913], ["M6", 119.312, 140.913], ["M6", 128.016, 140.913], ["M6", 136.72, 140.913], ["M6", 145.424, 140.913],
]
