#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density_summary.py: placement density by region
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("density_csv")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--full", type=float, default=90.0, help="tile density counted as full, percent")
args = parser.parse_args()

# Region boxes as the layout scripts read them
environment = dict(os.environ, PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "."), BUILD_DIR=os.environ.get("BUILD_DIR", "."))
script = f'source {args.settings}; foreach {{region boxes}} $region_boxes {{puts "$region [join [join $boxes]]"}}'
result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, env=environment)
if result.returncode != 0:
    sys.exit(f"density_summary: settings not read: {result.stderr.strip()}")
regions = {}
for line in result.stdout.splitlines():
    name, *numbers = line.split()
    values = list(map(float, numbers))
    regions[name] = [values[index:index + 4] for index in range(0, len(values), 4)]
if not regions:
    sys.exit("density_summary: no region boxes in the settings")

# Tiles that lie wholly inside one box of a region
values = {name: [] for name in regions}
rows = 0
with open(args.density_csv) as table:
    for row in csv.DictReader(table):
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        value = float(row["value (%)"])
        rows += 1
        for name, boxes in regions.items():
            if any(x0 >= bx0 and x1 <= bx1 and y0 >= by0 and y1 <= by1 for bx0, by0, bx1, by1 in boxes):
                values[name].append(value)
                break
if rows == 0:
    sys.exit(f"density_summary: no tiles in {args.density_csv}")

print(f"{'region':<12} {'tiles':>6} {'mean':>6} {'p90':>6} {'max':>6} {'full':>6}")
for name, tiles in values.items():
    if not tiles:
        sys.exit(f"density_summary: no tile inside region {name}")
    tiles.sort()
    mean = sum(tiles) / len(tiles)
    p90 = tiles[min(len(tiles) - 1, int(0.9 * len(tiles)))]
    full = sum(value >= args.full for value in tiles)
    print(f"{name:<12} {len(tiles):>6} {mean:>6.1f} {p90:>6.1f} {tiles[-1]:>6.1f} {100.0 * full / len(tiles):>5.1f}%")
print(f"full: share of tiles at {args.full:.0f} % or more")
