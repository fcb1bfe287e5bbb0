include = "signoff/qpc_top.limits.toml"
design = "design.json"

# the slice's views, with the abstract that the top's layout reads (the slice flow's, with a
# notch behind each edge pin); an early run may point them at the interim views of the placed
# slice, and a trial layout of the top may stand in for the flow's
[vars]
layout = "build/qpc_top"
slice_lef = "build/qpc_top/views/qpc_slice.lef"
slice_slow = "build/qpc_slice/views/qpc_slice_SS.lib"
slice_typical = "build/qpc_slice/views/qpc_slice_TT.lib"
slice_fast = "build/qpc_slice/views/qpc_slice_FF.lib"

[files]
synth = "build/qpc_top/synth/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the flip-chip bumps of the top's grid (40 um checkerboard, 16 um pads), each as two
# points on each M9 strap of its net under the pad
[power]
# each slice draws the power of the slice's own whole sign-off run in the workload; without
# this the slices counted no power at all at this level
macro_mw.qpc_slice = 74.45
sources.VDD = [
  ["M9", 18.080, 11.204], ["M9", 18.080, 19.204], ["M9", 10.080, 11.204], ["M9", 10.080, 19.204],
  ["M9", 98.080, 11.204], ["M9", 98.080, 19.204], ["M9", 90.080, 11.204], ["M9", 90.080, 19.204],
  ["M9", 178.080, 11.204], ["M9", 178.080, 19.204], ["M9", 170.080, 11.204], ["M9", 170.080, 19.204],
  ["M9", 258.080, 11.204], ["M9", 258.080, 19.204], ["M9", 250.080, 11.204], ["M9", 250.080, 19.204],
  ["M9", 338.080, 11.204], ["M9", 338.080, 19.204], ["M9", 330.080, 11.204], ["M9", 330.080, 19.204],
  ["M9", 418.080, 11.204], ["M9", 418.080, 19.204], ["M9", 410.080, 11.204], ["M9", 410.080, 19.204],
  ["M9", 498.080, 11.204], ["M9", 498.080, 19.204], ["M9", 490.080, 11.204], ["M9", 490.080, 19.204],
  ["M9", 578.080, 11.204], ["M9", 578.080, 19.204], ["M9", 570.080, 11.204], ["M9", 570.080, 19.204],
  ["M9", 58.080, 51.204], ["M9", 58.080, 59.204], ["M9", 50.080, 51.204], ["M9", 50.080, 59.204],
  ["M9", 138.080, 51.204], ["M9", 138.080, 59.204], ["M9", 130.080, 51.204], ["M9", 130.080, 59.204],
  ["M9", 218.080, 51.204], ["M9", 218.080, 59.204], ["M9", 210.080, 51.204], ["M9", 210.080, 59.204],
  ["M9", 298.080, 51.204], ["M9", 298.080, 59.204], ["M9", 290.080, 51.204], ["M9", 290.080, 59.204],
  ["M9", 378.080, 51.204], ["M9", 378.080, 59.204], ["M9", 370.080, 51.204], ["M9", 370.080, 59.204],
  ["M9", 458.080, 51.204], ["M9", 458.080, 59.204], ["M9", 450.080, 51.204], ["M9", 450.080, 59.204],
  ["M9", 538.080, 51.204], ["M9", 538.080, 59.204], ["M9", 530.080, 51.204], ["M9", 530.080, 59.204],
  ["M9", 618.080, 51.204], ["M9", 618.080, 59.204], ["M9", 610.080, 51.204], ["M9", 610.080, 59.204],
  ["M9", 18.080, 91.204], ["M9", 18.080, 99.204], ["M9", 10.080, 91.204], ["M9", 10.080, 99.204],
  ["M9", 98.080, 91.204], ["M9", 98.080, 99.204], ["M9", 90.080, 91.204], ["M9", 90.080, 99.204],
  ["M9", 178.080, 91.204], ["M9", 178.080, 99.204], ["M9", 170.080, 91.204], ["M9", 170.080, 99.204],
  ["M9", 258.080, 91.204], ["M9", 258.080, 99.204], ["M9", 250.080, 91.204], ["M9", 250.080, 99.204],
  ["M9", 338.080, 91.204], ["M9", 338.080, 99.204], ["M9", 330.080, 91.204], ["M9", 330.080, 99.204],
  ["M9", 418.080, 91.204], ["M9", 418.080, 99.204], ["M9", 410.080, 91.204], ["M9", 410.080, 99.204],
  ["M9", 498.080, 91.204], ["M9", 498.080, 99.204], ["M9", 490.080, 91.204], ["M9", 490.080, 99.204],
  ["M9", 578.080, 91.204], ["M9", 578.080, 99.204], ["M9", 570.080, 91.204], ["M9", 570.080, 99.204],
  ["M9", 58.080, 131.204], ["M9", 58.080, 139.204], ["M9", 50.080, 131.204], ["M9", 50.080, 139.204],
  ["M9", 138.080, 131.204], ["M9", 138.080, 139.204], ["M9", 130.080, 131.204], ["M9", 130.080, 139.204],
  ["M9", 218.080, 131.204], ["M9", 218.080, 139.204], ["M9", 210.080, 131.204], ["M9", 210.080, 139.204],
  ["M9", 298.080, 131.204], ["M9", 298.080, 139.204], ["M9", 290.080, 131.204], ["M9", 290.080, 139.204],
  ["M9", 378.080, 131.204], ["M9", 378.080, 139.204], ["M9", 370.080, 131.204], ["M9", 370.080, 139.204],
  ["M9", 458.080, 131.204], ["M9", 458.080, 139.204], ["M9", 450.080, 131.204], ["M9", 450.080, 139.204],
  ["M9", 538.080, 131.204], ["M9", 538.080, 139.204], ["M9", 530.080, 131.204], ["M9", 530.080, 139.204],
  ["M9", 618.080, 131.204], ["M9", 618.080, 139.204], ["M9", 610.080, 131.204], ["M9", 610.080, 139.204],
  ["M9", 18.080, 171.204], ["M9", 18.080, 179.204], ["M9", 10.080, 171.204], ["M9", 10.080, 179.204],
  ["M9", 98.080, 171.204], ["M9", 98.080, 179.204], ["M9", 90.080, 171.204], ["M9", 90.080, 179.204],
  ["M9", 178.080, 171.204], ["M9", 178.080, 179.204], ["M9", 170.080, 171.204], ["M9", 170.080, 179.204],
  ["M9", 258.080, 171.204], ["M9", 258.080, 179.204], ["M9", 250.080, 171.204], ["M9", 250.080, 179.204],
  ["M9", 338.080, 171.204], ["M9", 338.080, 179.204], ["M9", 330.080, 171.204], ["M9", 330.080, 179.204],
  ["M9", 418.080, 171.204], ["M9", 418.080, 179.204], ["M9", 410.080, 171.204], ["M9", 410.080, 179.204],
  ["M9", 498.080, 171.204], ["M9", 498.080, 179.204], ["M9", 490.080, 171.204], ["M9", 490.080, 179.204],
  ["M9", 578.080, 171.204], ["M9", 578.080, 179.204], ["M9", 570.080, 171.204], ["M9", 570.080, 179.204],
  ["M9", 58.080, 211.204], ["M9", 58.080, 219.204], ["M9", 50.080, 211.204], ["M9", 50.080, 219.204],
  ["M9", 138.080, 211.204], ["M9", 138.080, 219.204], ["M9", 130.080, 211.204], ["M9", 130.080, 219.204],
  ["M9", 218.080, 211.204], ["M9", 218.080, 219.204], ["M9", 210.080, 211.204], ["M9", 210.080, 219.204],
  ["M9", 298.080, 211.204], ["M9", 298.080, 219.204], ["M9", 290.080, 211.204], ["M9", 290.080, 219.204],
  ["M9", 378.080, 211.204], ["M9", 378.080, 219.204], ["M9", 370.080, 211.204], ["M9", 370.080, 219.204],
  ["M9", 458.080, 211.204], ["M9", 458.080, 219.204], ["M9", 450.080, 211.204], ["M9", 450.080, 219.204],
  ["M9", 538.080, 211.204], ["M9", 538.080, 219.204], ["M9", 530.080, 211.204], ["M9", 530.080, 219.204],
  ["M9", 618.080, 211.204], ["M9", 618.080, 219.204], ["M9", 610.080, 211.204], ["M9", 610.080, 219.204],
  ["M9", 18.080, 251.204], ["M9", 18.080, 259.204], ["M9", 10.080, 251.204], ["M9", 10.080, 259.204],
  ["M9", 98.080, 251.204], ["M9", 98.080, 259.204], ["M9", 90.080, 251.204], ["M9", 90.080, 259.204],
  ["M9", 178.080, 251.204], ["M9", 178.080, 259.204], ["M9", 170.080, 251.204], ["M9", 170.080, 259.204],
  ["M9", 258.080, 251.204], ["M9", 258.080, 259.204], ["M9", 250.080, 251.204], ["M9", 250.080, 259.204],
  ["M9", 338.080, 251.204], ["M9", 338.080, 259.204], ["M9", 330.080, 251.204], ["M9", 330.080, 259.204],
  ["M9", 418.080, 251.204], ["M9", 418.080, 259.204], ["M9", 410.080, 251.204], ["M9", 410.080, 259.204],
  ["M9", 498.080, 251.204], ["M9", 498.080, 259.204], ["M9", 490.080, 251.204], ["M9", 490.080, 259.204],
  ["M9", 578.080, 251.204], ["M9", 578.080, 259.204], ["M9", 570.080, 251.204], ["M9", 570.080, 259.204],
  ["M9", 58.080, 291.204], ["M9", 58.080, 299.204], ["M9", 50.080, 291.204], ["M9", 50.080, 299.204],
  ["M9", 138.080, 291.204], ["M9", 138.080, 299.204], ["M9", 130.080, 291.204], ["M9", 130.080, 299.204],
  ["M9", 218.080, 291.204], ["M9", 218.080, 299.204], ["M9", 210.080, 291.204], ["M9", 210.080, 299.204],
  ["M9", 298.080, 291.204], ["M9", 298.080, 299.204], ["M9", 290.080, 291.204], ["M9", 290.080, 299.204],
  ["M9", 378.080, 291.204], ["M9", 378.080, 299.204], ["M9", 370.080, 291.204], ["M9", 370.080, 299.204],
  ["M9", 458.080, 291.204], ["M9", 458.080, 299.204], ["M9", 450.080, 291.204], ["M9", 450.080, 299.204],
  ["M9", 538.080, 291.204], ["M9", 538.080, 299.204], ["M9", 530.080, 291.204], ["M9", 530.080, 299.204],
  ["M9", 618.080, 291.204], ["M9", 618.080, 299.204], ["M9", 610.080, 291.204], ["M9", 610.080, 299.204],
  ["M9", 18.080, 331.204], ["M9", 18.080, 339.204], ["M9", 10.080, 331.204], ["M9", 10.080, 339.204],
  ["M9", 98.080, 331.204], ["M9", 98.080, 339.204], ["M9", 90.080, 331.204], ["M9", 90.080, 339.204],
  ["M9", 178.080, 331.204], ["M9", 178.080, 339.204], ["M9", 170.080, 331.204], ["M9", 170.080, 339.204],
  ["M9", 258.080, 331.204], ["M9", 258.080, 339.204], ["M9", 250.080, 331.204], ["M9", 250.080, 339.204],
  ["M9", 338.080, 331.204], ["M9", 338.080, 339.204], ["M9", 330.080, 331.204], ["M9", 330.080, 339.204],
  ["M9", 418.080, 331.204], ["M9", 418.080, 339.204], ["M9", 410.080, 331.204], ["M9", 410.080, 339.204],
  ["M9", 498.080, 331.204], ["M9", 498.080, 339.204], ["M9", 490.080, 331.204], ["M9", 490.080, 339.204],
  ["M9", 578.080, 331.204], ["M9", 578.080, 339.204], ["M9", 570.080, 331.204], ["M9", 570.080, 339.204],
  ["M9", 58.080, 371.204], ["M9", 58.080, 379.204], ["M9", 50.080, 371.204], ["M9", 50.080, 379.204],
  ["M9", 138.080, 371.204], ["M9", 138.080, 379.204], ["M9", 130.080, 371.204], ["M9", 130.080, 379.204],
  ["M9", 218.080, 371.204], ["M9", 218.080, 379.204], ["M9", 210.080, 371.204], ["M9", 210.080, 379.204],
  ["M9", 298.080, 371.204], ["M9", 298.080, 379.204], ["M9", 290.080, 371.204], ["M9", 290.080, 379.204],
  ["M9", 378.080, 371.204], ["M9", 378.080, 379.204], ["M9", 370.080, 371.204], ["M9", 370.080, 379.204],
  ["M9", 458.080, 371.204], ["M9", 458.080, 379.204], ["M9", 450.080, 371.204], ["M9", 450.080, 379.204],
  ["M9", 538.080, 371.204], ["M9", 538.080, 379.204], ["M9", 530.080, 371.204], ["M9", 530.080, 379.204],
  ["M9", 618.080, 371.204], ["M9", 618.080, 379.204], ["M9", 610.080, 371.204], ["M9", 610.080, 379.204],
]
sources.VSS = [
  ["M9", 54.080, 11.204], ["M9", 54.080, 19.204], ["M9", 46.080, 11.204], ["M9", 46.080, 19.204],
  ["M9", 134.080, 11.204], ["M9", 134.080, 19.204], ["M9", 126.080, 11.204], ["M9", 126.080, 19.204],
  ["M9", 214.080, 11.204], ["M9", 214.080, 19.204], ["M9", 206.080, 11.204], ["M9", 206.080, 19.204],
  ["M9", 294.080, 11.204], ["M9", 294.080, 19.204], ["M9", 286.080, 11.204], ["M9", 286.080, 19.204],
  ["M9", 374.080, 11.204], ["M9", 374.080, 19.204], ["M9", 366.080, 11.204], ["M9", 366.080, 19.204],
  ["M9", 454.080, 11.204], ["M9", 454.080, 19.204], ["M9", 446.080, 11.204], ["M9", 446.080, 19.204],
  ["M9", 534.080, 11.204], ["M9", 534.080, 19.204], ["M9", 526.080, 11.204], ["M9", 526.080, 19.204],
  ["M9", 614.080, 11.204], ["M9", 614.080, 19.204], ["M9", 606.080, 11.204], ["M9", 606.080, 19.204],
  ["M9", 14.080, 51.204], ["M9", 14.080, 59.204], ["M9", 6.080, 51.204], ["M9", 6.080, 59.204],
  ["M9", 94.080, 51.204], ["M9", 94.080, 59.204], ["M9", 86.080, 51.204], ["M9", 86.080, 59.204],
  ["M9", 174.080, 51.204], ["M9", 174.080, 59.204], ["M9", 166.080, 51.204], ["M9", 166.080, 59.204],
  ["M9", 254.080, 51.204], ["M9", 254.080, 59.204], ["M9", 246.080, 51.204], ["M9", 246.080, 59.204],
  ["M9", 334.080, 51.204], ["M9", 334.080, 59.204], ["M9", 326.080, 51.204], ["M9", 326.080, 59.204],
  ["M9", 414.080, 51.204], ["M9", 414.080, 59.204], ["M9", 406.080, 51.204], ["M9", 406.080, 59.204],
  ["M9", 494.080, 51.204], ["M9", 494.080, 59.204], ["M9", 486.080, 51.204], ["M9", 486.080, 59.204],
  ["M9", 574.080, 51.204], ["M9", 574.080, 59.204], ["M9", 566.080, 51.204], ["M9", 566.080, 59.204],
  ["M9", 54.080, 91.204], ["M9", 54.080, 99.204], ["M9", 46.080, 91.204], ["M9", 46.080, 99.204],
  ["M9", 134.080, 91.204], ["M9", 134.080, 99.204], ["M9", 126.080, 91.204], ["M9", 126.080, 99.204],
  ["M9", 214.080, 91.204], ["M9", 214.080, 99.204], ["M9", 206.080, 91.204], ["M9", 206.080, 99.204],
  ["M9", 294.080, 91.204], ["M9", 294.080, 99.204], ["M9", 286.080, 91.204], ["M9", 286.080, 99.204],
  ["M9", 374.080, 91.204], ["M9", 374.080, 99.204], ["M9", 366.080, 91.204], ["M9", 366.080, 99.204],
  ["M9", 454.080, 91.204], ["M9", 454.080, 99.204], ["M9", 446.080, 91.204], ["M9", 446.080, 99.204],
  ["M9", 534.080, 91.204], ["M9", 534.080, 99.204], ["M9", 526.080, 91.204], ["M9", 526.080, 99.204],
  ["M9", 614.080, 91.204], ["M9", 614.080, 99.204], ["M9", 606.080, 91.204], ["M9", 606.080, 99.204],
  ["M9", 14.080, 131.204], ["M9", 14.080, 139.204], ["M9", 6.080, 131.204], ["M9", 6.080, 139.204],
  ["M9", 94.080, 131.204], ["M9", 94.080, 139.204], ["M9", 86.080, 131.204], ["M9", 86.080, 139.204],
  ["M9", 174.080, 131.204], ["M9", 174.080, 139.204], ["M9", 166.080, 131.204], ["M9", 166.080, 139.204],
  ["M9", 254.080, 131.204], ["M9", 254.080, 139.204], ["M9", 246.080, 131.204], ["M9", 246.080, 139.204],
  ["M9", 334.080, 131.204], ["M9", 334.080, 139.204], ["M9", 326.080, 131.204], ["M9", 326.080, 139.204],
  ["M9", 414.080, 131.204], ["M9", 414.080, 139.204], ["M9", 406.080, 131.204], ["M9", 406.080, 139.204],
  ["M9", 494.080, 131.204], ["M9", 494.080, 139.204], ["M9", 486.080, 131.204], ["M9", 486.080, 139.204],
  ["M9", 574.080, 131.204], ["M9", 574.080, 139.204], ["M9", 566.080, 131.204], ["M9", 566.080, 139.204],
  ["M9", 54.080, 171.204], ["M9", 54.080, 179.204], ["M9", 46.080, 171.204], ["M9", 46.080, 179.204],
  ["M9", 134.080, 171.204], ["M9", 134.080, 179.204], ["M9", 126.080, 171.204], ["M9", 126.080, 179.204],
  ["M9", 214.080, 171.204], ["M9", 214.080, 179.204], ["M9", 206.080, 171.204], ["M9", 206.080, 179.204],
  ["M9", 294.080, 171.204], ["M9", 294.080, 179.204], ["M9", 286.080, 171.204], ["M9", 286.080, 179.204],
  ["M9", 374.080, 171.204], ["M9", 374.080, 179.204], ["M9", 366.080, 171.204], ["M9", 366.080, 179.204],
  ["M9", 454.080, 171.204], ["M9", 454.080, 179.204], ["M9", 446.080, 171.204], ["M9", 446.080, 179.204],
  ["M9", 534.080, 171.204], ["M9", 534.080, 179.204], ["M9", 526.080, 171.204], ["M9", 526.080, 179.204],
  ["M9", 614.080, 171.204], ["M9", 614.080, 179.204], ["M9", 606.080, 171.204], ["M9", 606.080, 179.204],
  ["M9", 14.080, 211.204], ["M9", 14.080, 219.204], ["M9", 6.080, 211.204], ["M9", 6.080, 219.204],
  ["M9", 94.080, 211.204], ["M9", 94.080, 219.204], ["M9", 86.080, 211.204], ["M9", 86.080, 219.204],
  ["M9", 174.080, 211.204], ["M9", 174.080, 219.204], ["M9", 166.080, 211.204], ["M9", 166.080, 219.204],
  ["M9", 254.080, 211.204], ["M9", 254.080, 219.204], ["M9", 246.080, 211.204], ["M9", 246.080, 219.204],
  ["M9", 334.080, 211.204], ["M9", 334.080, 219.204], ["M9", 326.080, 211.204], ["M9", 326.080, 219.204],
  ["M9", 414.080, 211.204], ["M9", 414.080, 219.204], ["M9", 406.080, 211.204], ["M9", 406.080, 219.204],
  ["M9", 494.080, 211.204], ["M9", 494.080, 219.204], ["M9", 486.080, 211.204], ["M9", 486.080, 219.204],
  ["M9", 574.080, 211.204], ["M9", 574.080, 219.204], ["M9", 566.080, 211.204], ["M9", 566.080, 219.204],
  ["M9", 54.080, 251.204], ["M9", 54.080, 259.204], ["M9", 46.080, 251.204], ["M9", 46.080, 259.204],
  ["M9", 134.080, 251.204], ["M9", 134.080, 259.204], ["M9", 126.080, 251.204], ["M9", 126.080, 259.204],
  ["M9", 214.080, 251.204], ["M9", 214.080, 259.204], ["M9", 206.080, 251.204], ["M9", 206.080, 259.204],
  ["M9", 294.080, 251.204], ["M9", 294.080, 259.204], ["M9", 286.080, 251.204], ["M9", 286.080, 259.204],
  ["M9", 374.080, 251.204], ["M9", 374.080, 259.204], ["M9", 366.080, 251.204], ["M9", 366.080, 259.204],
  ["M9", 454.080, 251.204], ["M9", 454.080, 259.204], ["M9", 446.080, 251.204], ["M9", 446.080, 259.204],
  ["M9", 534.080, 251.204], ["M9", 534.080, 259.204], ["M9", 526.080, 251.204], ["M9", 526.080, 259.204],
  ["M9", 614.080, 251.204], ["M9", 614.080, 259.204], ["M9", 606.080, 251.204], ["M9", 606.080, 259.204],
  ["M9", 14.080, 291.204], ["M9", 14.080, 299.204], ["M9", 6.080, 291.204], ["M9", 6.080, 299.204],
  ["M9", 94.080, 291.204], ["M9", 94.080, 299.204], ["M9", 86.080, 291.204], ["M9", 86.080, 299.204],
  ["M9", 174.080, 291.204], ["M9", 174.080, 299.204], ["M9", 166.080, 291.204], ["M9", 166.080, 299.204],
  ["M9", 254.080, 291.204], ["M9", 254.080, 299.204], ["M9", 246.080, 291.204], ["M9", 246.080, 299.204],
  ["M9", 334.080, 291.204], ["M9", 334.080, 299.204], ["M9", 326.080, 291.204], ["M9", 326.080, 299.204],
  ["M9", 414.080, 291.204], ["M9", 414.080, 299.204], ["M9", 406.080, 291.204], ["M9", 406.080, 299.204],
  ["M9", 494.080, 291.204], ["M9", 494.080, 299.204], ["M9", 486.080, 291.204], ["M9", 486.080, 299.204],
  ["M9", 574.080, 291.204], ["M9", 574.080, 299.204], ["M9", 566.080, 291.204], ["M9", 566.080, 299.204],
  ["M9", 54.080, 331.204], ["M9", 54.080, 339.204], ["M9", 46.080, 331.204], ["M9", 46.080, 339.204],
  ["M9", 134.080, 331.204], ["M9", 134.080, 339.204], ["M9", 126.080, 331.204], ["M9", 126.080, 339.204],
  ["M9", 214.080, 331.204], ["M9", 214.080, 339.204], ["M9", 206.080, 331.204], ["M9", 206.080, 339.204],
  ["M9", 294.080, 331.204], ["M9", 294.080, 339.204], ["M9", 286.080, 331.204], ["M9", 286.080, 339.204],
  ["M9", 374.080, 331.204], ["M9", 374.080, 339.204], ["M9", 366.080, 331.204], ["M9", 366.080, 339.204],
  ["M9", 454.080, 331.204], ["M9", 454.080, 339.204], ["M9", 446.080, 331.204], ["M9", 446.080, 339.204],
  ["M9", 534.080, 331.204], ["M9", 534.080, 339.204], ["M9", 526.080, 331.204], ["M9", 526.080, 339.204],
  ["M9", 614.080, 331.204], ["M9", 614.080, 339.204], ["M9", 606.080, 331.204], ["M9", 606.080, 339.204],
  ["M9", 14.080, 371.204], ["M9", 14.080, 379.204], ["M9", 6.080, 371.204], ["M9", 6.080, 379.204],
  ["M9", 94.080, 371.204], ["M9", 94.080, 379.204], ["M9", 86.080, 371.204], ["M9", 86.080, 379.204],
  ["M9", 174.080, 371.204], ["M9", 174.080, 379.204], ["M9", 166.080, 371.204], ["M9", 166.080, 379.204],
  ["M9", 254.080, 371.204], ["M9", 254.080, 379.204], ["M9", 246.080, 371.204], ["M9", 246.080, 379.204],
  ["M9", 334.080, 371.204], ["M9", 334.080, 379.204], ["M9", 326.080, 371.204], ["M9", 326.080, 379.204],
  ["M9", 414.080, 371.204], ["M9", 414.080, 379.204], ["M9", 406.080, 371.204], ["M9", 406.080, 379.204],
  ["M9", 494.080, 371.204], ["M9", 494.080, 379.204], ["M9", 486.080, 371.204], ["M9", 486.080, 379.204],
  ["M9", 574.080, 371.204], ["M9", 574.080, 379.204], ["M9", 566.080, 371.204], ["M9", 566.080, 379.204],
]

[[mode]]
name = "func"
sdc = ["constraints/qpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpc_top.shift.sdc"]

# scan ports in the functional mode, where they carry nothing and scan_in feeds the first slice
# within that slice's own spine budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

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

# The first slice's scan inputs are held too: the top's flops west of the centre now stand
# between each scan_in port and the first slice, and the slice reads them only in shift mode.
[[inserted]]
hold = { scan_en = 0, "u_slice0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the register ring bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.bridge_request", "u_chain_master.bridge_acknowledge", "u_chain_master.bridge_busy", "u_chain_master.core_up"]
reason = "the bridge handshake and the core side's state, each through a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.bridge_target", "u_ring_stop.bridge_address", "u_ring_stop.bridge_write", "u_ring_stop.bridge_write_data", "u_ring_stop.bridge_epoch"]
reason = "request words that the ring side holds while its request is high, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_chain_master.bridge_read_data", "u_chain_master.bridge_error", "u_chain_master.epoch"]
reason = "response words that the core side holds while its acknowledgement is high, taken on the synchronized acknowledgement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "outside resets that assert at any time and are released through the reset synchronizers"

# fields that the interface manual fixes at zero or leaves unread
[[allow]]
what = "constant_output"
names = ["tr_cqe_data[32]", "tr_cqe_data[33]", "tr_cqe_data[34]", "tr_cqe_data[35]", "tr_cqe_data[36]",
         "tr_cqe_data[37]", "tr_cqe_data[38]", "tr_cqe_data[39]", "tr_cqe_data[40]", "tr_cqe_data[41]",
         "tr_cqe_data[42]", "tr_cqe_data[43]", "tr_cqe_data[44]", "tr_cqe_data[45]", "tr_cqe_data[46]",
         "tr_cqe_data[47]", "tr_cqe_data[48]", "tr_cqe_data[49]", "tr_cqe_data[50]", "tr_cqe_data[51]",
         "tr_cqe_data[52]", "tr_cqe_data[53]", "tr_cqe_data[54]", "tr_cqe_data[55]", "tr_cqe_data[56]",
         "tr_cqe_data[57]", "tr_cqe_data[58]", "tr_cqe_data[59]", "tr_cqe_data[60]", "tr_cqe_data[61]",
         "tr_cqe_data[62]", "tr_cqe_data[63]", "tr_cqe_data[94]", "tr_cqe_data[95]"]
reason = "reserved words of the completion queue entry and the zero extension of the queue ID, which the interface manual gives as zero"

[[allow]]
what = "constant_output"
names = ["be_cmd_data[12]", "be_cmd_data[13]", "be_cmd_data[14]", "be_cmd_data[15]", "be_cmd_data[30]",
         "be_cmd_data[31]"]
reason = "fields of the command that the interface manual gives as zero"

[[allow]]
what = "constant_output"
names = ["fab_req_data[99]", "fab_req_data[100]", "fab_req_data[101]", "fab_req_data[102]",
         "fab_req_data[103]", "fab_req_data[104]", "fab_req_data[105]", "fab_req_data[106]",
         "fab_req_data[107]", "fab_req_data[108]", "fab_req_data[109]", "fab_req_data[110]",
         "fab_req_data[111]", "fab_req_data[112]", "fab_req_data[113]", "fab_req_data[114]",
         "fab_req_data[115]", "fab_req_data[116]", "fab_req_data[117]", "fab_req_data[118]",
         "fab_req_data[119]", "fab_req_data[120]", "fab_req_data[121]", "fab_req_data[122]",
         "fab_req_data[123]", "fab_req_data[124]", "fab_req_data[125]", "fab_req_data[126]",
         "fab_req_data[127]"]
reason = "bits 111 to 83 of the context record, which the interface manual gives as zero"

[[allow]]
what = "constant_output"
names = ["adm_ack_data[24]", "adm_ack_data[25]", "adm_ack_data[26]", "adm_ack_data[27]", "adm_ack_data[28]",
         "adm_ack_data[29]", "adm_ack_data[30]", "adm_ack_data[31]", "adm_ack_data[32]", "adm_ack_data[33]",
         "adm_ack_data[34]", "adm_ack_data[35]", "adm_ack_data[36]", "adm_ack_data[37]", "adm_ack_data[38]",
         "adm_ack_data[39]", "adm_ack_data[40]", "adm_ack_data[41]", "adm_ack_data[42]", "adm_ack_data[43]",
         "adm_ack_data[44]", "adm_ack_data[45]", "adm_ack_data[46]", "adm_ack_data[47]"]
reason = "the field of the admin acknowledgement that the interface manual gives as zero"

[[allow]]
what = "unread_input"
names = ["be_cpl_data[64]", "be_cpl_data[65]", "be_cpl_data[66]", "be_cpl_data[67]", "be_cpl_data[68]",
         "be_cpl_data[69]", "be_cpl_data[70]", "be_cpl_data[71]", "be_cpl_data[72]", "be_cpl_data[73]",
         "be_cpl_data[74]", "be_cpl_data[75]", "be_cpl_data[76]", "be_cpl_data[77]", "be_cpl_data[78]",
         "be_cpl_data[79]", "be_cpl_data[80]", "be_cpl_data[81]", "be_cpl_data[82]", "be_cpl_data[83]",
         "be_cpl_data[84]", "be_cpl_data[85]", "be_cpl_data[86]", "be_cpl_data[87]", "be_cpl_data[88]",
         "be_cpl_data[89]", "be_cpl_data[90]", "be_cpl_data[91]", "be_cpl_data[92]", "be_cpl_data[93]",
         "be_cpl_data[94]", "be_cpl_data[95]", "be_cpl_data[96]", "be_cpl_data[97]", "be_cpl_data[98]",
         "be_cpl_data[99]", "be_cpl_data[100]", "be_cpl_data[101]", "be_cpl_data[102]", "be_cpl_data[103]",
         "be_cpl_data[104]", "be_cpl_data[105]", "be_cpl_data[106]", "be_cpl_data[107]", "be_cpl_data[108]",
         "be_cpl_data[109]", "be_cpl_data[110]", "be_cpl_data[111]", "be_cpl_data[112]", "be_cpl_data[113]",
         "be_cpl_data[114]", "be_cpl_data[115]", "be_cpl_data[116]", "be_cpl_data[117]", "be_cpl_data[118]",
         "be_cpl_data[119]", "be_cpl_data[120]", "be_cpl_data[121]", "be_cpl_data[122]", "be_cpl_data[123]",
         "be_cpl_data[124]", "be_cpl_data[125]", "be_cpl_data[126]", "be_cpl_data[127]"]
reason = "the reserved upper half of a backend completion, which the interface manual says is ignored"
