import argparse
import re
import sys

import odb

SIDES = ("north", "south", "east", "west")
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}
CONTEXT_MACRO = "fakeregfile_128x64"
CHAIN_WEST = ("chain_in_", "scan_in")
CHAIN_EAST = ("chain_out_", "scan_out")
PASS_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF")

# the final utilization may lie 3 points either side of the target, about a tenth of the cell
# area, which is what one closing run or the ECO moves it by
TOLERANCE = 3.0

# cells still grow 8 to 24% between placement and the final layout (clock tree, timing and hold
# repair), so a placed layout is judged by the final figure that this growth gives
GROWTH = (0.08, 0.24)
STAGES = ("placed", "final")


class Report:
    def __init__(self, prefix, pending):
        self.prefix = prefix
        self.pending = pending
        self.counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}

    def item(self, name, good, detail):
        reason = self.pending.pop(self.prefix + name, None)
        if good and reason is not None:
            status, detail = "FAIL", f"{detail}; nothing fails under the pending row {self.prefix + name}, so remove it"
        else:
            status = "PASS" if good else "OPEN" if reason is not None else "FAIL"
        self.counts[status] += 1
        print(f"{status}  {name}  {detail}" + (f" [open: {reason}]" if status == "OPEN" else ""))


def pending_rows(path, prefix):
    rows = {}
    if path:
        with open(path) as text:
            for line in text:
                words = line.split(None, 1)
                if words and words[0].startswith(prefix):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def side_of(box, outline, slack=0):
    gaps = {
        "west": box.xMin() - outline.xMin(),
        "east": outline.xMax() - box.xMax(),
        "south": box.yMin() - outline.yMin(),
        "north": outline.yMax() - box.yMax(),
    }
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= slack else None


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_edge(inst):
    """The side of the instance that holds most of its signal pins."""
    box = inst.getBBox()
    counts = dict.fromkeys(SIDES, 0)
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = side_of(iterm.getBBox(), box, slack=box.xMax() - box.xMin())
        counts[side] += 1
    return max(counts, key=counts.get)


def facing_gap(one, other, side):
    """The space between one's edge on side and the facing edge of other, or None when they don't face."""
    a, b = one.getBBox(), other.getBBox()
    if side in ("east", "west"):
        if min(a.yMax(), b.yMax()) <= max(a.yMin(), b.yMin()):
            return None
        return b.xMin() - a.xMax() if side == "east" else a.xMin() - b.xMax()
    if min(a.xMax(), b.xMax()) <= max(a.xMin(), b.xMin()):
        return None
    return b.yMin() - a.yMax() if side == "north" else a.yMin() - b.yMax()


def check_utilization(block, report, target, stage):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"):
            cells += area
    percent = 100.0 * (cells + macros) / core_area
    low, high = (percent + 100.0 * cells * growth / core_area for growth in (GROWTH if stage == "placed" else (0.0, 0.0)))
    expected = f", {low:.1f} to {high:.1f}% expected in the final layout" if stage == "placed" else ""
    report.item("utilization", low <= target + TOLERANCE and high >= target - TOLERANCE,
                f"{percent:.1f}% of a {core_area:.0f} um2 core{expected} (target {target:g} +- {TOLERANCE:g})")


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def check_keepouts(block, report, least):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    hard = [corners(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    cells = [corners(inst.getBBox()) + (inst.getName(),) for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    width = int(least * block.getDbUnitsPerMicron())
    bare, crowded = [], []
    for macro in macros:
        west, south, east, north = corners(macro.getBBox())
        halo = macro.getHalo()
        if halo is not None:
            sides = corners(halo)
            zone = (west - sides[0], south - sides[1], east + sides[2], north + sides[3])
        else:
            strips = ((west - width, south, west, north), (west, south - width, east, south),
                      (east, south, east + width, north), (west, north, east, north + width))
            sides = [width if any(overlap(strip, blocked) for blocked in hard) else 0 for strip in strips]
            zone = (west - width, south - width, east + width, north + width)
        if min(sides) < width:
            bare.append(macro.getName())
        crowded += [f"{cell[4]} by {macro.getName()}" for cell in cells if overlap(cell, zone)]
    report.item("keepouts", not bare, f"{len(macros)} macros with at least {least:g} um kept out on every side"
                + (f"; none on {', '.join(bare[:4])}" if bare else ""))
    report.item("keepouts/cells", not crowded, f"{len(crowded)} cells inside a keep-out" + (f": {', '.join(crowded[:4])}" if crowded else ""))


def check_slice_pins(block, report, spine):
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = "west" if name.startswith(CHAIN_WEST) else "east" if name.startswith(CHAIN_EAST) else spine
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                side = side_of(box, die)
                if side != wanted:
                    wrong.append(f"{name} on {side or 'no edge'}, not {wanted}")
    report.item("pins", not wrong, f"{len(wrong)} pins off their edge (signals {spine}, chains west in and east out)"
                + (f": {'; '.join(wrong[:4])}" if wrong else ""))


def interface_edges(path):
    edges = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^(\w+)\s+(in|out)\s+\d+\s+(north|south|east|west)\s", line)
            if match:
                edges[match[1]] = match[3]
    return edges


def check_top_pins(block, report, interface):
    edges = interface_edges(interface)
    die = block.getDieArea()
    wrong, missing = [], sorted(edges)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base = port_base(bterm.getName())
        if base in missing:
            missing.remove(base)
        wanted = edges.get(base)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                side = side_of(box, die)
                if wanted is None or side != wanted:
                    wrong.append(f"{bterm.getName()} on {side or 'no edge'}, not {wanted or 'in the port table'}")
    report.item("pins", not wrong and not missing, f"{len(edges)} ports by the edges of the interface manual, {len(wrong)} pins off them"
                + (f": {'; '.join(wrong[:4])}" if wrong else "") + (f"; unplaced: {', '.join(missing[:4])}" if missing else ""))


def check_slice_macros(block, report, reach):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    contexts = [inst for inst in macros if inst.getMaster().getName() == CONTEXT_MACRO]
    low, high = (int(value * block.getDbUnitsPerMicron()) for value in reach)
    outward, lonely = [], []
    for macro in macros:
        side = pin_edge(macro)
        box = macro.getBBox()
        room = {"west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax(),
                "south": box.yMin() - core.yMin(), "north": core.yMax() - box.yMax()}[side]
        if room < high:
            outward.append(f"{macro.getName()} pins {side}, {microns(block, room):.1f} um from the core edge")
        if macro in contexts:
            partners = [other for other in contexts if other is not macro and pin_edge(other) == OPPOSITE[side]
                        and (gap := facing_gap(macro, other, side)) is not None and low <= gap <= high]
            if len(partners) != 1:
                lonely.append(macro.getName())
    report.item("macros/facing", not outward, f"{len(macros)} macros with pins facing into the core" + (f"; {'; '.join(outward[:4])}" if outward else ""))
    report.item("macros/pairs", not lonely and len(contexts) % 2 == 0,
                f"{len(contexts)} context macros in pairs whose pin edges face across {reach[0]:g} to {reach[1]:g} um"
                + (f"; unpaired: {', '.join(lonely[:4])}" if lonely else ""))


def check_top_blocks(block, report, channel):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    away, wide = [], []
    for inst in blocks:
        box = inst.getBBox()
        side = pin_edge(inst)
        toward = "north" if (box.yMin() + box.yMax()) / 2 < middle else "south"
        if side != toward:
            away.append(f"{inst.getName()} ({inst.getOrient()}) pins {side}")
    rows = {}
    for inst in blocks:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    for row in rows.values():
        row.sort(key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(row, row[1:]):
            gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
            if gap > channel:
                wide.append(f"{west.getName()} to {east.getName()} {gap:.1f} um")
    report.item("macros/facing", not away, f"{len(blocks)} slices with their pin edge toward the spine" + (f"; {'; '.join(away[:4])}" if away else ""))
    report.item("channels", not wide, f"channels between slices at most {channel:g} um" + (f"; {'; '.join(wide[:4])}" if wide else ""))


def next_stops(net, through):
    """The scan inputs, block scan inputs and scan outputs that a net reaches through buffers and inverters."""
    stops, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and port_base(bterm.getName()) == "scan_out":
                stops.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster()
            if SCAN_FLOPS.match(master.getName()) and pin == "SI":
                stops.append(("flop", inst))
            elif master.isBlock() and port_base(pin) == "scan_in":
                stops.append(("block", iterm))
            elif PASS_CELLS.match(master.getName()) and through:
                outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
                waiting += outputs
    return stops


def check_chains(block, report, expected):
    flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOPS.match(inst.getMaster().getName())}
    starts = sorted((bterm for bterm in block.getBTerms() if port_base(bterm.getName()) == "scan_in"), key=lambda bterm: bterm.getName())
    visited, faults, lengths = {}, [], []
    for start in starts:
        name, net, length = start.getName(), start.getNet(), 0
        while True:
            stops = next_stops(net, True) if net else []
            if len(stops) != 1:
                faults.append(f"{name} reaches {len(stops)} scan inputs after {length} flops")
                break
            kind, where = stops[0]
            if kind == "port":
                if where != name.replace("scan_in", "scan_out"):
                    faults.append(f"{name} ends at {where}")
                break
            if kind == "block":
                inst, pin = where.getInst(), where.getMTerm().getName()
                key = f"{inst.getName()}/{pin}"
                out = inst.findITerm(pin.replace("scan_in", "scan_out"))
                net = out.getNet() if out else None
            else:
                key = where.getName()
                out = [iterm for iterm in where.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
                net = out[0].getNet() if out else None
                length += 1
            if key in visited:
                faults.append(f"{name} passes {key}, already on {visited[key]}")
                break
            visited[key] = name
        lengths.append(length)
    blocks = {f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts() if inst.getMaster().isBlock()
              for iterm in inst.getITerms() if port_base(iterm.getMTerm().getName()) == "scan_in"}
    off = sorted(flops - visited.keys()) + sorted(blocks - visited.keys())
    report.item("chains", len(starts) == expected and not faults,
                f"{len(starts)} chains (wanted {expected}), {min(lengths, default=0)} to {max(lengths, default=0)} flops long"
                + (f"; {'; '.join(faults[:4])}" if faults else ""))
    report.item("chains/flops", not off, f"{len(flops)} scan flops and {len(blocks)} block scan inputs, {len(off)} on no chain"
                + (f": {', '.join(off[:4])}" if off else ""))


def flow_top_layer(paths):
    found = []
    for path in paths:
        with open(path) as text:
            for line in text:
                line = line.split("#")[0]
                match = re.search(r"set_routing_layers\b.*-signal\s+\{?\s*(M\d+)\s*-\s*(M\d+)", line)
                match = match or re.search(r"\b(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\b\s*\)?\s*[?:]?=?\s*(M\d+)", line)
                if match:
                    found.append(match[2])
    return found


def check_layers(block, report, top_layer, flow):
    limit = int(top_layer[1:])
    high = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() not in ("POWER", "GROUND") and layer.startswith("M") and int(layer[1:]) > limit:
                    high.append(f"{bterm.getName()} on {layer}")
    layers = flow_top_layer(flow)
    report.item("layers/pins", not high, f"signal pins on {top_layer} or below" + (f"; {', '.join(high[:4])}" if high else ""))
    report.item("layers/flow", bool(layers) and set(layers) == {top_layer},
                f"the flow's top routing layer is {', '.join(sorted(set(layers))) or 'not set'} (wanted {top_layer})")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--flow", action="append", default=[], help="flow scripts that set the routing layers")
    parser.add_argument("--stage", choices=STAGES, default="placed")
    parser.add_argument("--pending", help="list of open items, whose floorplan/LEVEL/ITEM rows stand open")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--keepout", type=float, default=0.5, help="least keep-out around a macro, um")
    parser.add_argument("--spine", choices=SIDES, default="north", help="the slice edge that faces the spine")
    parser.add_argument("--pair-gap", type=float, nargs=2, default=(4.0, 12.0), help="channel between facing context macros, um")
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel between slices, um")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--interface", default="doc/interface.rst")
    options = parser.parse_args()

    db = odb.dbDatabase.create()
    for path in options.lef:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), options.layout)
    block = db.getChip().getBlock()
    prefix = f"floorplan/{options.level}/"
    report = Report(prefix, pending_rows(options.pending, prefix))

    if options.level == "slice":
        check_utilization(block, report, options.utilization, options.stage)
        check_keepouts(block, report, options.keepout)
        check_slice_pins(block, report, options.spine)
        check_slice_macros(block, report, options.pair_gap)
        check_layers(block, report, "M6", options.flow)
    else:
        check_keepouts(block, report, options.keepout)
        check_top_pins(block, report, options.interface)
        check_top_blocks(block, report, options.channel)
        check_layers(block, report, "M7", options.flow)
    check_chains(block, report, options.chains)

    for key in report.pending:
        report.counts["FAIL"] += 1
        print(f"FAIL  {key}  the pending row names no item of this check")
    print(f"{report.counts['OPEN']} open")
    print(f"{report.counts['PASS']} passed, {report.counts['FAIL']} failed")
    sys.exit(1 if report.counts["FAIL"] else 0)


if __name__ == "__main__":
    main()
