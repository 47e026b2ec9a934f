#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# untie_reset.py: netlist copy with one output flop unreset
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", default="trk_valid")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # The flop whose Q is the port itself gets its reset pin held inactive
    cells = list(re.finditer(r"\n +(\S+) (\S+ ?) \(([^;]*?)\);", text))
    net = args.port

    # A routed netlist buffers the port, and hold repair may add delay cells
    # behind that buffer, so the chain is followed back to its flop
    for _ in range(16):
        buffers = [cell for cell in cells if re.search(r"\.X\(\s*{}\s*\)".format(re.escape(net)), cell.group(3))]
        if len(buffers) != 1:
            break
        net = re.search(r"\.A\(\s*(\\\S+|[^\s)]+)\s*\)", buffers[0].group(3)).group(1)

    victims = [cell for cell in cells if re.search(r"\.Q\(\s*{}\s*\)".format(re.escape(net)), cell.group(3))]
    if len(victims) != 1 or ".RESET_B(" not in victims[0].group(3):
        sys.exit("untie_reset: no single flop with a reset drives {}".format(args.port))
    cell = victims[0]
    pins = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", cell.group(3))
    text = text[:cell.start(3)] + pins + text[cell.end(3):]

    with open(args.copy, "w") as copy:
        copy.write(text)
    print("untie_reset: {} ({}) reset held inactive".format(cell.group(2).strip(), cell.group(1)))


if __name__ == "__main__":
    main()
