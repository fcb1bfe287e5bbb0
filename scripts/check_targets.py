import argparse
import gzip
import re
import sys
from collections import defaultdict

SLICE = "qpc_slice"

# the slice outline was sized for the scan netlist's cell area grown by 1.2, the middle of the
# 8 to 24% that the tree and repair add on this kit; that band moves about 8,900 um2 of final
# cells by 8% either way, 3 points of the 22,784 um2 core, so the final figure may lie 3 points
# either side of the target
UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MOST = 12.0
SLVT_MOST = 35.0

# fill, decap and tap cells carry no logic and take no threshold voltage choice
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP")


class Missing(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"units": None, "rows": [], "components": []}
    opener = gzip.open if path.endswith(".gz") else open
    in_components = False
    entry = ""
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif stripped.startswith("COMPONENTS "):
                in_components = True
            elif stripped.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                entry += " " + stripped
                if stripped.endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
                    if match:
                        name, master, x, y, orient = match.groups()
                        design["components"].append((name, master, int(x), int(y), orient))
                    entry = ""
    if not design["units"] or not design["components"]:
        raise Missing(f"{path} has no units or no placed components")
    return design


def size_of(masters, master):
    if master not in masters or masters[master]["size"] is None:
        raise Missing(f"no LEF gives the size of {master}")
    return masters[master]["size"]


def utilization(design, masters, site_height):
    if not design["rows"]:
        raise Missing("the slice DEF has no rows")
    units = design["units"]
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + round(site_height * units)
    core = (x1 - x0) * (y1 - y0) / units / units
    cells = macros = 0.0
    for _, master, _, _, _ in design["components"]:
        width, height = size_of(masters, master)
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros += width * height
        elif kind not in ("CORE SPACER",):
            cells += width * height
    return cells, macros, core


def slvt_share(design, masters):
    cells = slvt = 0
    for _, master, _, _, _ in design["components"]:
        kind = masters.get(master, {}).get("class", "")
        if kind.startswith("BLOCK") or kind in PHYSICAL_ONLY:
            continue
        cells += 1
        slvt += master.endswith("_SL")
    return cells, slvt


# gaps between neighbouring slices of one row, in um
def channels(design, masters):
    units = design["units"]
    rows = defaultdict(list)
    for name, master, x, y, orient in design["components"]:
        if master != SLICE:
            continue
        width, height = size_of(masters, master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        rows[y].append((x / units, x / units + width, name))
    gaps = []
    for row in rows.values():
        row.sort()
        for west, east in zip(row, row[1:]):
            gaps.append((east[0] - west[1], west[2], east[2]))
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--site-height", type=float, default=0.27)
    args = parser.parse_args()

    results = []
    try:
        masters = read_lefs(args.lef)
        slice_design = read_def(args.slice_def)
        top_design = read_def(args.top_def)

        cells, macros, core = utilization(slice_design, masters, args.site_height)
        percent = 100.0 * (cells + macros) / core
        results.append((abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE, "slice utilization",
                        f"{percent:.1f}% ({cells:.1f} um2 of cells and {macros:.1f} um2 of macros over a {core:.1f} um2 core; "
                        f"target {UTILIZATION_TARGET:g} +- {UTILIZATION_TOLERANCE:g})"))

        gaps = channels(top_design, masters)
        if len(gaps) < 2:
            raise Missing(f"{args.top_def} holds {len(gaps)} gaps between slices")
        widest = max(gaps)
        results.append((widest[0] <= CHANNEL_MOST, "channels",
                         f"{len(gaps)} channels of {min(gaps)[0]:.3f} to {widest[0]:.3f} um, widest between "
                         f"{widest[1]} and {widest[2]} (at most {CHANNEL_MOST:g})"))

        slices = sum(1 for component in top_design["components"] if component[1] == SLICE)
        slice_cells, slice_slvt = slvt_share(slice_design, masters)
        top_cells, top_slvt = slvt_share(top_design, masters)
        for level, count, slvt in (("slice", slice_cells, slice_slvt), ("top", top_cells, top_slvt)):
            if not count:
                raise Missing(f"no logic cells in the {level} DEF")
            share = 100.0 * slvt / count
            results.append((share <= SLVT_MOST, f"{level} SLVT", f"{share:.1f}% of {count} cells (at most {SLVT_MOST:g}%)"))
        block = 100.0 * (top_slvt + slices * slice_slvt) / (top_cells + slices * slice_cells)
    except (Missing, OSError, ValueError) as error:
        print(f"targets: FAIL, {error}")
        sys.exit(1)

    for good, name, detail in results:
        print(f"{'PASS' if good else 'FAIL'}  {name}  {detail}")
    print(f"note  block SLVT {block:.1f}% of {top_cells + slices * slice_cells} cells in {slices} slices and the top")
    missed = sum(1 for good, _, _ in results if not good)
    print(f"targets: {'FAIL' if missed else 'PASS'}, {missed} of {len(results)} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
