#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_summary.py: worst areas of a congestion report
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--tile", type=float, default=100.0, help="area size in um")
parser.add_argument("--top", type=int, default=8)
args = parser.parse_args()

entry = re.compile(r"violation type: (\w+) congestion")
comment = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
bbox = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
sources = re.compile(r"^\s*srcs:")

# Each gcell edge is counted once, in the area of its centre
tiles = collections.defaultdict(lambda: [0, 0, 0, 0])
edges = 0
tracks = 0
direction = None
over = None
with open(args.report) as report:
    for line in report:
        if match := entry.search(line):
            direction = match.group(1)
        elif match := comment.search(line):
            over = int(match.group(3))
        elif match := bbox.search(line):
            if direction is None or over is None:
                sys.exit(f"congestion_summary: entry without type or count before: {line.strip()}")
            x0, y0, x1, y1 = map(float, match.groups())
            key = (int((x0 + x1) / 2 // args.tile), int((y0 + y1) / 2 // args.tile))
            tile = tiles[key]
            tile[0] += over
            tile[1] += 1
            tile[2 if direction == "Horizontal" else 3] += over
            edges += 1
            tracks += over
            direction = over = None
        elif line.strip() and not sources.search(line):
            sys.exit(f"congestion_summary: line not understood: {line.strip()}")
if direction is not None or over is not None:
    sys.exit("congestion_summary: last entry has no box")

print(f"congested gcells {edges}, tracks over {tracks}")
print(f"{'area (um)':<24} {'tracks':>6} {'gcells':>6} {'horiz':>6} {'vert':>6}")
for key, (total, count, horizontal, vertical) in sorted(tiles.items(), key=lambda item: -item[1][0])[: args.top]:
    x, y = key[0] * args.tile, key[1] * args.tile
    area = f"{x:.0f}-{x + args.tile:.0f}, {y:.0f}-{y + args.tile:.0f}"
    print(f"{area:<24} {total:>6} {count:>6} {horizontal:>6} {vertical:>6}")
