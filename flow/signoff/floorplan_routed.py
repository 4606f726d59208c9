# ==================================================================
# floorplan_routed.py
# Lane utilization, channels and outline on the routed databases
# ==================================================================

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--lane-odb", required=True)
parser.add_argument("--top-odb", required=True)
parser.add_argument("--utilization-limit", type=float, default=53.0)
parser.add_argument("--channel-limit", type=float, default=30.0)
parser.add_argument("--fault", choices=["wide_channel"],
                    help="move u_lane3 east in memory first, to show the check fails")
arguments = parser.parse_args()

misses = []


def figure(item, text, good):
    status = "PASS" if good else "MISS"
    if not good:
        misses.append(item)
    print(f"ROUTED {item:<18} {text}  {status}")


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"Cannot read {path}")
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def area(box, unit):
    return box.dx() * box.dy() / unit / unit


# Cells that carry no logic: fill, decap, and at the top also the tree,
# repair and antenna cells that may stand in a channel
FILL = re.compile(r"sg13g2_(fill|decap)")
CHANNEL_CELLS = re.compile(r"sg13g2_(fill|decap|buf|inv|dlygate|antenna|tie)")

# ------------------------------------------------------------------
# Lane utilization: standard cells and macros over the core
# ------------------------------------------------------------------

lane, lane_unit = load(arguments.lane_odb)
cells = macros = 0.0
for inst in lane.getInsts():
    master = inst.getMaster()
    if master.isFiller() or FILL.match(master.getName()):
        continue
    size = master.getWidth() * master.getHeight() / lane_unit / lane_unit
    if master.getType() == "BLOCK":
        macros += size
    else:
        cells += size
core = area(lane.getCoreArea(), lane_unit)
utilization = 100.0 * (cells + macros) / core
figure("lane_utilization",
       f"{utilization:6.2f}% (cells {cells:.0f} + macros {macros:.0f} of {core:.0f} um2, "
       f"at most {arguments.utilization_limit:.2f}%)",
       utilization <= arguments.utilization_limit)

# ------------------------------------------------------------------
# Top: lane row, channels and outline
# ------------------------------------------------------------------

top, unit = load(arguments.top_odb)
lanes = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == "fulnek_lane"),
               key=lambda inst: inst.getBBox().xMin())
if [inst.getName() for inst in lanes] != ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]:
    sys.exit(f"Expected u_lane0 to u_lane3 west to east, found {[inst.getName() for inst in lanes]}")

if arguments.fault == "wide_channel":
    x, y = lanes[3].getLocation()
    lanes[3].setPlacementStatus("PLACED")
    lanes[3].setLocation(x + 20 * unit, y)
    print("Fault: u_lane3 moved 20 um east")


def um(value):
    return value / unit


between = [um(east.getBBox().xMin() - west.getBBox().xMax()) for west, east in zip(lanes, lanes[1:])]
figure("lane_channels",
       f"{' '.join(f'{width:6.2f}' for width in between)} um (at most {arguments.channel_limit:.2f})",
       all(0.0 < width <= arguments.channel_limit for width in between))

# The strip starts at the lowest logic cell above each lane. Tree,
# repair and antenna cells may stand in the channel and are left out.
lane_top = max(inst.getBBox().yMax() for inst in lanes)
lowest = {inst.getName(): None for inst in lanes}
for inst in top.getInsts():
    master = inst.getMaster()
    if master.getType() == "BLOCK" or master.isFiller() or CHANNEL_CELLS.match(master.getName()):
        continue
    box = inst.getBBox()
    if box.yMin() < lane_top:
        continue
    for lane_inst in lanes:
        span = lane_inst.getBBox()
        if box.xMax() > span.xMin() and box.xMin() < span.xMax():
            name = lane_inst.getName()
            if lowest[name] is None or box.yMin() < lowest[name]:
                lowest[name] = box.yMin()
if any(value is None for value in lowest.values()):
    sys.exit(f"No logic cell of the strip above {[name for name, value in lowest.items() if value is None]}")
to_strip = [um(lowest[inst.getName()] - inst.getBBox().yMax()) for inst in lanes]
figure("strip_channels",
       f"{' '.join(f'{width:6.2f}' for width in to_strip)} um (at most {arguments.channel_limit:.2f})",
       all(width <= arguments.channel_limit for width in to_strip))

# A whole number of rows can miss 2:1 by less than one row height
die = top.getDieArea()
row_height = max(row.getSite().getHeight() for row in top.getRows())
figure("outline",
       f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, ratio {die.dx() / die.dy():.4f} "
       f"(2:1 within one row of {um(row_height):.2f} um)",
       abs(die.dx() - 2 * die.dy()) <= 2 * row_height)

if misses:
    print(f"ROUTED {len(misses)} misses: {' '.join(misses)}")
    sys.exit(2)
print(f"ROUTED all targets met in {arguments.lane_odb} and {arguments.top_odb}")
