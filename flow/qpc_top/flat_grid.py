import argparse

import odb

MIRROR = {"R0": "MX", "MX": "R0", "MY": "R180", "R180": "MY"}


def read(lefs, layout):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), layout)
    return db, db.getChip().getBlock()


class Placement:
    """Slice coordinates to top coordinates for one slice instance."""

    def __init__(self, inst, height):
        self.x, self.y = inst.getLocation()
        self.mirrored = inst.getOrient() == "MX"
        self.height = height

    def point(self, x, y):
        return self.x + x, (self.y + self.height - y) if self.mirrored else self.y + y

    def box(self, x0, y0, x1, y1):
        ax, ay = self.point(x0, y0)
        bx, by = self.point(x1, y1)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def copy_via(block, tech, via, mirrored):
    name = ("mx_" if mirrored else "r0_") + via.getName()
    copy = block.findVia(name)
    if copy:
        return copy
    copy = odb.dbVia.create(block, name)
    for box in via.getBoxes():
        y0, y1 = (-box.yMax(), -box.yMin()) if mirrored else (box.yMin(), box.yMax())
        odb.dbBox.create(copy, tech.findLayer(box.getTechLayer().getName()), box.xMin(), y0, box.xMax(), y1)
    return copy


def flatten(block, tech, slice_block, inst):
    place = Placement(inst, slice_block.getDieArea().dy())
    prefix = inst.getName() + "/"

    # cells and macros
    for cell in slice_block.getInsts():
        master = block.getDb().findMaster(cell.getMaster().getName())
        copy = odb.dbInst.create(block, master, prefix + cell.getName())
        orient = cell.getOrient()
        copy.setOrient(MIRROR[orient] if place.mirrored else orient)
        box = cell.getBBox()
        x0, y0, _, _ = place.box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        copy.setLocation(x0, y0)
        copy.setPlacementStatus("FIRM")

    # supply wires and vias
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        source = slice_block.findNet(net_name)
        wire = odb.dbSWire.create(net, "ROUTED")
        for swire in source.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    x, y = place.point(*box.getViaXY())
                    if box.getTechVia():
                        via = tech.findVia(box.getTechVia().getName())
                    else:
                        via = copy_via(block, tech, box.getBlockVia(), place.mirrored)
                    odb.dbSBox.create(wire, via, x, y, "STRIPE")
                else:
                    x0, y0, x1, y1 = place.box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    layer = tech.findLayer(box.getTechLayer().getName())
                    odb.dbSBox.create(wire, layer, x0, y0, x1, y1, "STRIPE")
    odb.dbInst.destroy(inst)


def main():
    parser = argparse.ArgumentParser(description="Copies each slice's cells, macros and supply wires into the top, "
                                     "for one drop analysis of both levels' grids.")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--top", required=True, help="top layout with its grid (DEF)")
    parser.add_argument("--slice", required=True, help="slice layout with its grid (DEF)")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    db, block = read(options.lef, options.top)
    _, slice_block = read(options.lef, options.slice)
    tech = db.getTech()
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "qpc_slice"]
    for inst in slices:
        flatten(block, tech, slice_block, inst)
    odb.write_def(block, options.out)
    print(f"flat grid: {len(slices)} slices of {len(slice_block.getInsts())} cells copied into the top")


if __name__ == "__main__":
    main()
