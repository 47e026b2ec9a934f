#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_outline.py: L-shaped obstructions for the block abstract
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# The chip owns TopMetal2 over the block
CHIP_LAYERS = {"TopMetal2"}


def fail(message):
    sys.exit(f"lef_outline: {message}")


def tcl_numbers(settings, name):
    match = re.search(r"^set\s+" + name + r"\s+\{([^}]*)\}", settings, re.MULTILINE)
    if not match:
        fail(f"no {name} in the settings")
    return [float(value) for value in match.group(1).split()]


def outline_boxes(die, notch):
    """Die less the notch as two boxes: full-width south part, and the rest."""
    xs = [die[i] for i in range(0, len(die), 2)]
    ys = [die[i] for i in range(1, len(die), 2)]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    nx0, ny0, nx1, ny1 = notch
    if (nx1, ny1) != (x1, y1):
        fail("the notch is not at the north-east corner of the die")
    return [(x0, y0, x1, ny0), (x0, ny0, nx0, y1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.settings) as settings_file:
        settings = settings_file.read()
    boxes = outline_boxes(tcl_numbers(settings, "die_outline"), tcl_numbers(settings, "notch_box"))

    with open(options.lef) as lef_file:
        lines = lef_file.read().split("\n")

    # The tool's obstructions, by layer
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    except StopIteration:
        fail("the abstract has no OBS section")
    end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")
    layers = []
    for line in lines[start + 1:end]:
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layers.append(match.group(1))
        elif not re.match(r"\s*RECT\s", line):
            fail(f"unexpected line in OBS: {line.strip()}")
    if not layers:
        fail("the OBS section names no layer")

    obstruction = ["  OBS"]
    obstruction.append("    LAYER OVERLAP ;")
    obstruction.extend(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in boxes)
    for layer in layers:
        if layer in CHIP_LAYERS:
            continue
        obstruction.append(f"    LAYER {layer} ;")
        obstruction.extend(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in boxes)
    obstruction.append("  END")
    lines[start:end + 1] = obstruction

    with open(options.out, "w") as out:
        out.write("\n".join(lines))
    print(f"lef_outline: {len(layers) - len(CHIP_LAYERS & set(layers))} layers obstructed over "
          + ", ".join(f"({x0:g} {y0:g} {x1:g} {y1:g})" for x0, y0, x1, y1 in boxes)
          + f"; dropped {', '.join(sorted(CHIP_LAYERS & set(layers))) or 'none'}")


if __name__ == "__main__":
    main()
