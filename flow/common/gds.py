# klayout -zz -r flow/common/gds.py -rd tech=LYT -rd def=DEF -rd lefs='..' -rd gds='..' -rd top=NAME -rd out=GDS
# the GDS of a routed DEF, with the cells' layouts merged in; macros without a layout stay empty
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# every LEF macro is a ghost cell, which the cell layouts below fill
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
for path in gds.split():
    layout.read(path)

for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.delete_cell_rec(cell.cell_index())

used = set()
main = layout.cell(top)
for index in main.each_child_cell():
    used.add(layout.cell(index).name)
empty = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith("fake"))
if empty:
    print("cells without a layout: " + " ".join(empty[:10]))
    sys.exit(1)

layout.write(out)
print(f"{out}: {len(used)} kinds of cell in {top}, the fake macros without a layout")
