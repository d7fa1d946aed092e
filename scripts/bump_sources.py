#!/usr/bin/env python3
# Bump feed points for IR analysis

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch in um, VDD and VSS alternating")
parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um")
parser.add_argument("--layer", default="M9")
parser.add_argument("--output", required=True, help="TOML lines for the sign-off configuration's [power] table")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def fail(message):
    print(f"BUMP SOURCES FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Collect each supply's straps on the top layer
straps = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == args.layer:
                boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not boxes:
        fail(f"{name} has no {args.layer} straps")
    straps[name] = boxes

# Place bumps on a grid centred on the die, alternating between the rails
width = die.xMax() / dbu
height = die.yMax() / dbu
columns = int(width // args.pitch)
rows = int(height // args.pitch)
x0 = (width - (columns - 1) * args.pitch) / 2
y0 = (height - (rows - 1) * args.pitch) / 2
half = args.pad / 2
sources = {"VDD": [], "VSS": []}
bumps = {"VDD": 0, "VSS": 0}
for i in range(columns):
    for j in range(rows):
        name = "VDD" if (i + j) % 2 == 0 else "VSS"
        cy = y0 + j * args.pitch

        # Align the bump over the nearest strap of its rail, as the bump map and the grid are drawn together
        centres = [(lx + ux) / 2 for lx, ly, ux, uy in straps[name] if ly <= cy <= uy]
        if not centres:
            continue
        cx = min(centres, key=lambda x: abs(x - (x0 + i * args.pitch)))
        points = []
        for lx, ly, ux, uy in straps[name]:
            # Take the strap's centre line where it runs under the pad, at the pad's edges and centre
            sx = (lx + ux) / 2
            if abs(sx - cx) > half:
                continue
            for y in (cy - half + 1, cy, cy + half - 1):
                if ly <= y <= uy:
                    points.append((sx, y))
        if points:
            bumps[name] += 1
            sources[name].extend(points)

# Write one sources line a rail
lines = []
for name in ("VDD", "VSS"):
    if not sources[name]:
        fail(f"no bump of {name} lands on a strap")
    print(f"{name}: {bumps[name]} bumps, {len(sources[name])} points")
    cells = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[name])
    lines.append(f"sources.{name} = [{cells}]\n")
with open(args.output, "w") as handle:
    handle.writelines(lines)
