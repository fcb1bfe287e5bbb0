#!/usr/bin/env python3
"""Write a level's supply points into its sign-off configuration.

The top floorplan lists them, one file a net, in the configuration's own form: for the slice,
where the top's M7 straps cross one slice's M6 straps, in slice coordinates
(slice_taps_VDD.txt, slice_taps_VSS.txt); for the top, the points along the M9 straps under
each bump (bump_points_VDD.txt, bump_points_VSS.txt). The block between the sources.VDD line
and the end of sources.VSS in each configuration given is replaced; the rest of the file is
kept. A level's revisions share its supply points, so --config may be given once for each.
With --check the files are compared and left as they are.
"""
import argparse
import re
import sys
from collections import defaultdict


def read_taps(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r'\["(M\d)", (-?[\d.]+), (-?[\d.]+)\],', line)
            if not match:
                raise SystemExit(f"{path}:{number}: not a point line: {line}")
            points.append((match.group(1), float(match.group(2)), float(match.group(3))))
    if not points:
        raise SystemExit(f"{path}: no points")
    return points


def block(net, points):
    rows = defaultdict(list)
    for layer, x, y in points:
        rows[y].append((x, layer))
    lines = [f"sources.{net} = ["]
    for y in sorted(rows):
        items = [f'["{layer}", {x:g}, {y:g}]' for x, layer in sorted(rows[y])]
        lines.append("  " + ", ".join(items) + ",")
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--config", required=True, action="append")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    new = block("VDD", read_taps(args.vdd)) + "\n" + block("VSS", read_taps(args.vss))
    status = 0
    for config in args.config:
        text = open(config).read()
        match = re.search(r"^sources\.VDD = \[\n.*?^\]\n^sources\.VSS = \[\n.*?^\]$", text, re.S | re.M)
        if not match:
            raise SystemExit(f"{config}: no sources.VDD and sources.VSS block")
        result = text[:match.start()] + new + text[match.end():]
        if args.check:
            if result != text:
                print(f"{config}: supply points differ from the top floorplan's")
                status = 1
            else:
                print(f"{config}: supply points match the top floorplan's")
            continue
        with open(config, "w") as handle:
            handle.write(result)
    return status


if __name__ == "__main__":
    sys.exit(main())
