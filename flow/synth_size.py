# ==================================================================
# synth_size.py
# Synthesized cells against the plan, and the lane outline
# ==================================================================

import argparse
import math
import re
import sys

PLANNED = {"lane": 16000, "top": 14000}

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(PLANNED), required=True)
parser.add_argument("--stat", required=True, help="Yosys synth_stat.txt")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--utilization", type=float, default=0.53)
# Run L4 measured 1.283 after the tree's repair; 3% more is allowed for
# the repairs, hold buffers and antenna diodes of global routing
parser.add_argument("--growth", type=float, default=1.32,
                    help="routed cell area over the scan netlist")
arguments = parser.parse_args()

# Yosys prints areas to three digits, so each cell's area comes from Liberty
cell_area = {}
for path in arguments.liberty:
    name = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                name = match[1]
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if match and name and name not in cell_area:
                cell_area[name] = float(match[1])

row = re.compile(r"^\s+(\d+)\s+(\d[0-9.]*(?:E[+-]?\d+)?)\s+(\S+)\s*$")
scan_area = 0.0
groups = {"logic": [0, 0.0], "flops": [0, 0.0], "buffers": [0, 0.0],
          "macros": [0, 0.0], "blocks": [0, 0.0]}
with open(arguments.stat) as stat:
    for line in stat:
        match = row.match(line)
        if not match:
            continue
        count, cell = int(match[1]), match[3]
        if cell == "cells":
            continue
        if cell.startswith("RM_IHPSG13"):
            group = "macros"
        elif not cell.startswith("sg13g2_"):
            group = "blocks"
        elif cell.startswith("sg13g2_buf_"):
            group = "buffers"
        elif re.match(r"sg13g2_s?df", cell):
            group = "flops"
        else:
            group = "logic"
        # A hardened block is a black box at synthesis and has no area yet
        if group != "blocks" and cell not in cell_area:
            sys.exit(f"{cell} has no area in the Liberty files given")
        area = count * cell_area.get(cell, 0.0)
        groups[group][0] += count
        if group == "flops":
            scan_area += count * cell_area.get("sg13g2_s" + cell[len("sg13g2_"):], cell_area[cell])
        groups[group][1] += area

# ABC's buffers are removed at the floorplan, so they are left out
cells = groups["logic"][0] + groups["flops"][0]
area = groups["logic"][1] + groups["flops"][1]
if cells == 0:
    sys.exit(f"No cell rows read from {arguments.stat}")

planned = PLANNED[arguments.level]
print(f"{'Group':<10} {'Cells':>8} {'Area um2':>12}")
for name, (count, group_area) in groups.items():
    print(f"{name:<10} {count:>8} {group_area:>12.0f}")
print(f"Cells without ABC buffers: {cells} ({area:.0f} um2), "
      f"planned {planned}, {100.0 * (cells - planned) / planned:+.1f}%")

if arguments.level != "lane":
    sys.exit(0)

# Lane outline: macros and grown scan netlist at the planned utilization.
# The die is 2:1 with four lanes across, three 30 um channels and 30 um
# margins, and below a 420 um strip, a 30 um channel and two margins:
#   4 W + 150 = 2 (H + 510), so W = (2 H + 870) / 4 and W H = core area.
site, row = 0.48, 3.78
scan_netlist = area - groups["flops"][1] + scan_area
placed = scan_netlist * arguments.growth + groups["macros"][1]
core = placed / arguments.utilization
height = (-870 + (870 ** 2 + 32 * core) ** 0.5) / 4
height = round(height / row) * row
width = round((2 * height + 870) / 4 / site) * site
print(f"Scan netlist {scan_netlist:.0f} um2, grown x{arguments.growth} plus macros "
      f"{groups['macros'][1]:.0f} um2: {placed:.0f} um2, core at "
      f"{100 * arguments.utilization:.0f}%: {core:.0f} um2")

# The die uses the flow's on-grid margins (30.72 um) and channels
# (29.76 um), and its height is rounded up to whole rows
margin, channel = 30.72, 29.76
die_width = 4 * width + 2 * margin + 3 * channel
die_height = math.ceil(die_width / 2 / row - 1e-6) * row
strip = die_height - 2 * margin - channel - height
print(f"Lane outline {width:.2f} x {height:.2f} um ({width * height:.0f} um2), "
      f"die {die_width:.2f} x {die_height:.2f} um with a {strip:.2f} um strip")
