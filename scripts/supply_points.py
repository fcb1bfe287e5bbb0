#!/usr/bin/env python3
"""Write a level's supply points into its sign-off configuration.

The top floorplan lists them, one file a net, in the configuration's own form: for the slice,
where the top's M7 straps cross one slice's M6 straps, in slice coordinates
(slice_taps_VDD.txt, slice_taps_VSS.txt); for the top, the points along the M9 straps under
each bump (bump_points_VDD.txt, bump_points_VSS.txt). The block between the sources.VDD line
and the end of sources.VSS in the configuration is replaced; the rest of the file is kept.
With --check the file is compared and left as it is.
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
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    text = open(args.config).read()
    match = re.search(r"^sources\.VDD = \[\n.*?^\]\n^sources\.VSS = \[\n.*?^\]$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{args.config}: no sources.VDD and sources.VSS block")
    new = block("VDD", read_taps(args.vdd)) + "\n" + block("VSS", read_taps(args.vss))
    result = text[:match.start()] + new + text[match.end():]

    if args.check:
        if result != text:
            print(f"{args.config}: supply points differ from the top floorplan's")
            return 1
        print(f"{args.config}: supply points match the top floorplan's")
        return 0
    with open(args.config, "w") as handle:
        handle.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
