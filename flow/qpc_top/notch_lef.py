import argparse
import re

# The slice abstract's blockage starts 50 nm inside the outline on every layer, 12 nm behind
# the 38 nm deep edge pins, and the end of every top wire that ends on such a pin breaks the
# end-of-line spacing to it. The top reads a copy whose blockage leaves a notch 120 nm deep
# and 18 nm wider than the pin on each side around every signal pin on an edge, which clears
# the 12.5 nm reach of the rule. On the routed slice these notches hold only the wires of
# their own pins, but for one neighbour wire; a notch reaching the next track would hold 80.
NOTCH_DEPTH = 0.12
NOTCH_SIDE = 0.018

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.lef).read()
width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())

# edge pins of the signal nets, as spans along their edge by layer and side
notches = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
    if re.search(r"USE (POWER|GROUND)", pin.group(2)):
        continue
    layer = None
    for line in pin.group(2).splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if not found:
            continue
        x0, y0, x1, y1 = (float(value) for value in found.groups())
        if abs(y1 - height) < 1e-4:
            notches.setdefault((layer, "north"), []).append((x0 - NOTCH_SIDE, x1 + NOTCH_SIDE))
        elif abs(y0) < 1e-4:
            notches.setdefault((layer, "south"), []).append((x0 - NOTCH_SIDE, x1 + NOTCH_SIDE))
        elif abs(x0) < 1e-4:
            notches.setdefault((layer, "west"), []).append((y0 - NOTCH_SIDE, y1 + NOTCH_SIDE))
        elif abs(x1 - width) < 1e-4:
            notches.setdefault((layer, "east"), []).append((y0 - NOTCH_SIDE, y1 + NOTCH_SIDE))


def pieces(spans, low, high):
    result = []
    for start, end in sorted(spans):
        if start > low:
            result.append((low, min(start, high)))
        low = max(low, end)
    if high > low:
        result.append((low, high))
    return result


def rect(x0, y0, x1, y1):
    return f"     RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


# each layer's single blockage, cut back by the notch depth on every side with edge pins,
# and the strips between the notches put back
def blockage(layer, box):
    x0, y0, x1, y1 = box
    sides = {side: notches.get((layer, side)) for side in ("north", "south", "west", "east")}
    inner = (
        NOTCH_DEPTH if sides["west"] else x0,
        NOTCH_DEPTH if sides["south"] else y0,
        width - NOTCH_DEPTH if sides["east"] else x1,
        height - NOTCH_DEPTH if sides["north"] else y1,
    )
    lines = [rect(*inner)]
    if sides["north"]:
        lines += [rect(a, inner[3], b, y1) for a, b in pieces(sides["north"], x0, x1)]
    if sides["south"]:
        lines += [rect(a, y0, b, inner[1]) for a, b in pieces(sides["south"], x0, x1)]
    if sides["west"]:
        lines += [rect(x0, a, inner[0], b) for a, b in pieces(sides["west"], y0, y1)]
    if sides["east"]:
        lines += [rect(inner[2], a, x1, b) for a, b in pieces(sides["east"], y0, y1)]
    return lines


head, obs = text.split("\n  OBS\n")
obs, tail = obs.split("\n  END\n", 1)
out = []
layer = None
for line in obs.splitlines():
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
        out.append(line)
        continue
    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if not found:
        raise SystemExit(f"unexpected line in the blockages: {line}")
    out += blockage(layer, tuple(float(value) for value in found.groups()))

open(args.out, "w").write(head + "\n  OBS\n" + "\n".join(out) + "\n  END\n" + tail)
print(f"{args.out}: {sum(len(spans) for spans in notches.values())} notches on "
      + ", ".join(sorted({f'{layer} {side}' for layer, side in notches})))
