#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# late_mask.py: RTL copy whose hold copy takes the mask late
# ----------------------------------------------------------------------------
"""Copies an RTL folder and delays SECTOR_MASK into the hold copy by some
core cycles, the fault that the hold-copy check must catch."""

import argparse
import pathlib
import shutil
import sys

LOAD = "    hold_data <= {mask_sector(word_b, sector_mask[1]), mask_sector(fill_a, sector_mask[0])};"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cycles", type=int, default=4)
    args = parser.parse_args()

    target = pathlib.Path(args.target)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(args.source, target)
    frame_buffer = target / "frame_buffer.v"
    text = frame_buffer.read_text()
    if text.count(LOAD) != 1:
        sys.exit("late_mask: hold-copy load not found in frame_buffer.v")

    stages = [f"  reg [1:0] late_mask_{n};" for n in range(args.cycles)]
    shifts = ["  always @(posedge clk) begin", "    late_mask_0 <= sector_mask;"]
    shifts += [f"    late_mask_{n} <= late_mask_{n - 1};" for n in range(1, args.cycles)]
    shifts += ["  end", ""]
    last = f"late_mask_{args.cycles - 1}"
    load = LOAD.replace("sector_mask[1]", f"{last}[1]").replace("sector_mask[0]", f"{last}[0]")
    text = text.replace(LOAD, load)
    text = text.replace("  always @(posedge clk_hold) begin\n" + load,
                        "\n".join(stages + shifts) + "\n  always @(posedge clk_hold) begin\n" + load)
    if last not in text.split("always @(posedge clk_hold)")[0]:
        sys.exit("late_mask: delay chain not inserted")
    frame_buffer.write_text(text)
    print(f"late_mask: {target} takes the mask {args.cycles} cycles late")


if __name__ == "__main__":
    main()
