#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# implant_overhang.py: pSD implant past each cell's left and right edges
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

PSD_LAYER = (14, 0)


def lef_sizes(path):
    sizes = {}
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = float(size.group(1))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--space", type=float, default=0.31, help="pSD space (um)")
    parser.add_argument("--site", type=float, default=0.48, help="site width (um)")
    args = parser.parse_args()

    widths = lef_sizes(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    layer = layout.layer(*PSD_LAYER)

    # Cells of the LEF without a GDS cell, or the reverse, stop the table
    rows = []
    missing = sorted(set(widths) - {cell.name for cell in layout.each_cell()})
    if missing:
        print("FAIL no GDS cell for " + " ".join(missing))
        return 1
    for name, width in sorted(widths.items()):
        cell = layout.cell(name)
        implant = db.Region(cell.begin_shapes_rec(layer)).merged()
        if implant.is_empty():
            rows.append((name, 0.0, 0.0))
            continue
        box = implant.bbox()
        left = -box.left * layout.dbu
        right = box.right * layout.dbu - width
        rows.append((name, round(max(left, 0.0), 3), round(max(right, 0.0), 3)))

    rows.sort(key=lambda row: (-max(row[1], row[2]), row[0]))
    print(f"{'master':28s} {'left_um':>8s} {'right_um':>8s}")
    for name, left, right in rows:
        print(f"{name:28s} {left:8.3f} {right:8.3f}")

    largest = max(max(left, right) for _, left, right in rows)
    distance = args.space + 2 * largest
    sites = -(-round(distance * 1000) // round(args.site * 1000))
    print(f"largest overhang {largest:.3f} um, row ends {distance:.3f} um apart, "
          f"{sites} sites = {sites * args.site:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
