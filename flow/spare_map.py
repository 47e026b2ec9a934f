#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py: spare-cell clusters of a layout, from its DEF
# ----------------------------------------------------------------------------
"""Writes one line a cluster: name, region, centre and box in um, and its cells
by kind. Names follow the spare stage (spare_REGION_bBOX_cCOLUMN_rROW_CELL_INDEX
and spare_revision_CELL_INDEX)."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
GRID_CELL = re.compile(r"^(spare_(.+)_b\d+_c\d+_r\d+)_(.+)_\d+$")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units = None
    clusters = collections.OrderedDict()
    in_components = False
    for line in open(args.def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and "spare_" in line:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            grid = GRID_CELL.match(name)
            if grid:
                cluster, region = grid.group(1), grid.group(2)
            elif name.startswith("spare_revision_"):
                cluster, region = "spare_revision", "top_row"
            else:
                sys.exit(f"spare_map: spare cell {name} follows no naming rule")
            width, height = sizes[master]
            entry = clusters.setdefault(cluster, {"region": region, "boxes": [], "kinds": collections.Counter()})
            entry["boxes"].append((x / units, y / units, x / units + width, y / units + height))
            entry["kinds"][master.replace("sg13g2_", "")] += 1
    if units is None or not clusters:
        sys.exit("spare_map: no units or no spare cells in the DEF")

    with open(args.out, "w") as out:
        out.write("# Spare-cell clusters, written by flow/spare_map.py from the final DEF\n")
        out.write("cluster,region,x_um,y_um,x0_um,y0_um,x1_um,y1_um,cells,kinds\n")
        for cluster, entry in clusters.items():
            boxes = entry["boxes"]
            centre_x = sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes)
            centre_y = sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)
            kinds = " ".join(f"{kind}:{count}" for kind, count in sorted(entry["kinds"].items()))
            out.write(f"{cluster},{entry['region']},{centre_x:.1f},{centre_y:.1f},"
                      f"{min(b[0] for b in boxes):.2f},{min(b[1] for b in boxes):.2f},"
                      f"{max(b[2] for b in boxes):.2f},{max(b[3] for b in boxes):.2f},"
                      f"{sum(entry['kinds'].values())},{kinds}\n")
    print(f"spare_map: {len(clusters)} clusters written to {args.out}")


if __name__ == "__main__":
    main()
