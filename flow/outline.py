#!/usr/bin/env python3
"""Derive the engine and top outlines from a synthesized engine netlist."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_STEP = 0.192


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_area(path, sizes):
    cells = 0.0
    macros = 0.0
    unknown = set()
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", open(path).read(), re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height
        else:
            cells += width * height
    if unknown:
        sys.exit(f"outline: no LEF size for {sorted(unknown)[:5]}")
    return cells, macros


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--growth", type=float, default=1.15,
                        help="cell area growth from the scan netlist to routing")
    parser.add_argument("--scan-area", type=float, default=0.073,
                        help="area added by each swapped flop, um2")
    parser.add_argument("--routed-area", type=float,
                        help="standard-cell area of a routed engine, um2, in place of the estimate")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--margin", type=float, default=1.08, help="engine core margin")
    parser.add_argument("--engines", type=int, default=6, help="engines in two rows")
    parser.add_argument("--channel", type=float, default=12.0, help="largest channel between engines")
    parser.add_argument("--edge", type=float, default=10.0, help="top margin around the engines")
    parser.add_argument("--strip", type=float, default=35.0, help="top strip height")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells, macros = netlist_area(args.netlist, sizes)
    flops = len(re.findall(r"^\s*DFFHQN", open(args.netlist).read(), re.M))
    routed = (cells + flops * args.scan_area) * args.growth
    if args.routed_area:
        routed = args.routed_area
    core = macros + routed / args.utilization

    # With C columns the top is C We + (C - 1) channels + 2 edges wide and
    # 2 He + 1 channel + 2 edges + S high.  A 2:1 top then fixes the engine's
    # core width from its core height, which the area gives.
    columns = args.engines // 2
    margin = args.margin
    offset = (8 * margin - 2 * columns * margin + (3 - columns) * args.channel
              + 2 * args.edge + 2 * args.strip)
    height = (-offset + math.sqrt(offset ** 2 + 16 * columns * core)) / 8
    core_height = snap(height, ROW_HEIGHT)
    core_width = snap(core / core_height, SITE_WIDTH)
    die_width = round(core_width + 2 * margin, 4)
    die_height = round(core_height + 2 * margin, 4)

    # engines stand on a common step of the M5, M6 and M7 tracks, so the
    # channels give up a little of their 12 um
    column_pitch = math.floor((die_width + args.channel) / TRACK_STEP) * TRACK_STEP
    row_pitch = math.floor((die_height + args.channel) / TRACK_STEP) * TRACK_STEP
    edge = snap(args.edge, TRACK_STEP)
    top_width = round(2 * edge + (columns - 1) * column_pitch + die_width, 3)
    top_height = top_width / 2
    south_row = math.floor((top_height - edge - row_pitch - die_height) / TRACK_STEP) * TRACK_STEP
    strip = south_row - args.edge

    # core height left between a stacked sram pair and its ring sram, which
    # must hold both halos and a few rows
    column_height = 2 * sizes["fakeram7_64x256"][1] + sizes["fakeram7_128x64"][1]
    gap = core_height - column_height

    # The top's M7 straps cross the engine from 3.0 um, one every 5.4 um with
    # VDD and VSS in turn, 0.544 um wide.
    strap_first = 3.0
    strap_count = math.floor((die_width - strap_first - 5.4 - 0.544) / 10.8) + 1

    print(f"standard cells       {cells:10.1f} um2 ({flops} flops)")
    if args.routed_area:
        print(f"routed               {routed:10.1f} um2")
    else:
        print(f"with scan and growth {routed:10.1f} um2 (x{args.growth})")
    print(f"macros               {macros:10.1f} um2")
    print(f"engine core          {core_width} x {core_height} = {core_width * core_height:.0f} um2 "
          f"(utilization {routed / (core_width * core_height - macros):.3f})")
    print(f"engine die           {die_width} x {die_height}")
    print(f"sram column          {column_height:.1f} um, {gap:.2f} um left in the core height")
    print(f"top die              {top_width:.3f} x {top_height:.3f}, strip {strip:.3f} um, "
          f"channels {column_pitch - die_width:.3f} and {row_pitch - die_height:.3f} um")
    print(f"engine: set die_size {{{die_width} {die_height}}}")
    print(f"top:    set die_size {{{top_width:.3f} {top_height:.4f}}}")
    print(f"top:    set block_origin {{{edge:.3f} {south_row:.3f}}}")
    print(f"top:    set block_pitch {{{column_pitch:.3f} {row_pitch:.3f}}}")
    print(f"top:    set block_strap_m7 {{0.544 10.8 {{{strap_first}}} {strap_count}}}")


if __name__ == "__main__":
    main()
