# ==================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ==================================================================

# Run as: openroad -python -exit check_floorplan.py --level lane --odb FILE
# Exit status 2 means a target was missed; any other failure is an error.

import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["lane", "top"], required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--stage", choices=["gpl", "placed"], default="placed",
                    help="gpl: cells are not legalized yet, so only rows are held to the keep-outs")
parser.add_argument("--fault", choices=["parent_orientation"],
                    help="spoil the database in memory first, to show the check fails")
arguments = parser.parse_args()

misses = []


def miss(message):
    misses.append(message)
    print(f"FLOORPLAN FAIL {message}")


def passed(message):
    print(f"FLOORPLAN PASS {message}")


# ------------------------------------------------------------------
# Flow settings, from the level's ORFS configuration
# ------------------------------------------------------------------

def read_settings(level):
    settings = {}
    assignment = re.compile(r"^(?:export\s+)?([A-Z_0-9]+)\s*(\?=|:=|=|\+=)\s*(.*?)\s*$")
    paths = [os.path.join(ROOT, "flow", "common.mk"), os.path.join(ROOT, "flow", level, "config.mk")]
    for path in paths:
        with open(path) as config:
            for line in config:
                match = assignment.match(line.split("#")[0])
                if not match:
                    continue
                name, operator, value = match.groups()
                if operator == "?=" and name in settings:
                    continue
                if operator == "+=":
                    value = settings.get(name, "") + " " + value
                settings[name] = value

    def expand(value, depth=0):
        if depth > 10:
            raise ValueError(f"setting too deeply nested: {value}")
        return re.sub(r"\$\(([A-Z_0-9]+)\)",
                      lambda found: expand(settings.get(found[1], ""), depth + 1), value)

    return {name: expand(value).strip() for name, value in settings.items()}


settings = read_settings(arguments.level)
for required in ("DIE_AREA", "CORE_AREA", "MACRO_PLACE_HALO", "MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER"):
    if not settings.get(required):
        sys.exit(f"Setting {required} not found for the {arguments.level}")

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

db = odb.dbDatabase.create()
if odb.read_db(db, arguments.odb) is None:
    sys.exit(f"Cannot read {arguments.odb}")
block = db.getChip().getBlock()
tech = db.getTech()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


die = block.getDieArea()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]


def of_master(prefix):
    return sorted((inst for inst in macros if inst.getMaster().getName().startswith(prefix)),
                  key=lambda inst: inst.getBBox().xMin())


if arguments.fault == "parent_orientation":
    parent = of_master("RM_IHPSG13_1P_512x64")[0]
    parent.setPlacementStatus("PLACED")
    parent.setOrient("R0")
    print(f"Fault: {parent.getName()} turned to R0")

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

expected_die = [float(value) for value in settings["DIE_AREA"].split()]
actual_die = [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())]
if any(abs(a - b) > 0.01 for a, b in zip(actual_die, expected_die)):
    miss(f"die {actual_die} differs from DIE_AREA {expected_die}")
else:
    passed(f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um as set")

cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE", "BLOCK") or master.getType().startswith("CORE"):
        cell_area += master.getWidth() * master.getHeight()
utilization = 100.0 * cell_area / (core.dx() * core.dy())
if arguments.level == "lane":
    # 53% is the routed target; placement must not already be past it
    if utilization > 53.0:
        miss(f"utilization {utilization:.1f}% above the lane's 53%")
    else:
        passed(f"utilization {utilization:.1f}% (target 53% at the routed database)")
else:
    passed(f"cells, SRAMs and lanes cover {utilization:.1f}% of the core")

# ------------------------------------------------------------------
# Macros: placement, orientation and keep-outs
# ------------------------------------------------------------------

for inst in macros:
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        miss(f"macro {inst.getName()} is {inst.getPlacementStatus()}, not fixed")


def expect(condition, good, bad):
    if condition:
        passed(good)
    else:
        miss(bad)


def close(a, b, tolerance=0.5):
    return abs(a - b) <= tolerance


if arguments.level == "lane":
    rows = of_master("RM_IHPSG13_1P_512x32")
    parents = of_master("RM_IHPSG13_1P_512x64")
    expect(len(rows) == 2 and len(parents) == 1 and len(macros) == 3,
           "two row stores and one parent store",
           f"{len(rows)} row stores, {len(parents)} parent stores, {len(macros)} macros")
    for inst in rows:
        box = inst.getBBox()
        expect(inst.getOrient() == "MX", f"{inst.getName()} MX, pins north",
               f"{inst.getName()} is {inst.getOrient()}, row stores must be MX")
        expect(close(box.yMin(), core.yMin(), 0), f"{inst.getName()} on the south edge",
               f"{inst.getName()} at y {um(box.yMin()):.2f}, not on the south edge")
    if len(rows) == 2:
        west_row, east_row = sorted(rows, key=lambda inst: inst.getBBox().xMin())
        site = unit * 0.48
        expect(close(west_row.getBBox().xMin(), core.xMin(), 0) and
               core.xMax() - site < east_row.getBBox().xMax() <= core.xMax(),
               "row stores in the south corners", "row stores not in the south corners")
    for parent in parents:
        box = parent.getBBox()
        expect(parent.getOrient() == "MX", f"{parent.getName()} MX, pins north",
               f"parent store {parent.getName()} is {parent.getOrient()}, expected MX")
        west = um(box.xMin() - core.xMin())
        if rows:
            channel = um(box.yMin() - max(row.getBBox().yMax() for row in rows))
            expect(70.0 <= channel <= 90.0, f"memory channel {channel:.2f} um",
                   f"memory channel {channel:.2f} um, expected about 80")
        east = um(core.xMax() - box.xMax())
        expect(min(west, east) >= 80.0 and abs(west - east) <= 1.0,
               f"gaps of {west:.2f} and {east:.2f} um beside the parent store",
               f"gaps of {west:.2f} and {east:.2f} um beside the parent store, expected equal and at least 80")
else:
    lanes = sorted((inst for inst in macros if inst.getMaster().getName() == "fulnek_lane"),
                   key=lambda inst: inst.getBBox().xMin())
    expect([inst.getName() for inst in lanes] == ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
           "lanes u_lane0 to u_lane3 west to east", f"lane order {[inst.getName() for inst in lanes]}")
    margin = float(settings.get("FULNEK_EDGE_MARGIN", "30"))
    for inst in lanes:
        expect(inst.getOrient() == "R0", f"{inst.getName()} R0", f"{inst.getName()} is {inst.getOrient()}")
    if len(lanes) == 4:
        channels = [um(b.getBBox().xMin() - a.getBBox().xMax()) for a, b in zip(lanes, lanes[1:])]
        expect(all(0 < channel <= 30.0 for channel in channels),
               f"lane channels {', '.join(f'{c:.2f}' for c in channels)} um",
               f"lane channels {channels} um, at most 30 allowed")
        expect(um(lanes[0].getBBox().xMin() - core.xMin()) >= 30.0 and
               um(core.xMax() - lanes[3].getBBox().xMax()) >= 30.0 and
               um(min(inst.getBBox().yMin() for inst in lanes) - core.yMin()) >= 30.0,
               "30 um margins around the lane row", "lane row closer than 30 um to the core edge")
        lane_top = max(inst.getBBox().yMax() for inst in lanes)
    srams = sorted((inst for inst in macros if inst.getMaster().getName().startswith("RM_IHPSG13")),
                   key=lambda inst: inst.getBBox().xMin())
    kinds = [inst.getMaster().getName()[14:20] for inst in srams]
    expect(kinds == ["512x64", "256x64", "256x64", "512x64"],
           "strip SRAMs prefetch, write-combining, gap, write-combining, prefetch",
           f"strip SRAM order {kinds}")
    for inst in srams:
        top_gap = um(core.yMax() - inst.getBBox().yMax())
        expect(inst.getOrient() == "R0" and margin - 0.5 <= top_gap <= margin + 0.5,
               f"{inst.getName()} R0 against the north margin",
               f"{inst.getName()} {inst.getOrient()}, {top_gap:.2f} um from the north edge")
    if len(srams) == 4:
        gap = um(srams[2].getBBox().xMin() - srams[1].getBBox().xMax())
        expect(gap >= 600.0, f"central gap {gap:.2f} um", f"central gap {gap:.2f} um, expected about 650")
    if len(lanes) == 4:
        strip = um(core.yMax() - lane_top) - margin - 30.0
        expect(380.0 <= strip <= 460.0, f"top strip {strip:.2f} um tall",
               f"top strip {strip:.2f} um tall, expected about 420")
    west_rows = [row for row in block.getRows()
                 if lanes and row.getBBox().xMax() <= lanes[0].getBBox().xMin()]
    expect(len(west_rows) > 0, f"{len(west_rows)} rows in the west margin", "no rows in the west margin")

# Keep-outs: no row and no placed cell inside a macro's halo
halo_x, halo_y = (int(float(value) * unit) for value in settings["MACRO_PLACE_HALO"].split())
for inst in macros:
    box = inst.getBBox()
    x0, y0 = box.xMin() - halo_x + 1, box.yMin() - halo_y + 1
    x1, y1 = box.xMax() + halo_x - 1, box.yMax() + halo_y - 1
    crossing = [row.getName() for row in block.getRows()
                if row.getBBox().xMin() < x1 and x0 < row.getBBox().xMax()
                and row.getBBox().yMin() < y1 and y0 < row.getBBox().yMax()]
    intruders = [cell.getName() for cell in block.getInsts()
                 if arguments.stage == "placed"
                 and cell.getMaster().getType() != "BLOCK" and cell.isPlaced()
                 and cell.getBBox().xMin() < x1 and x0 < cell.getBBox().xMax()
                 and cell.getBBox().yMin() < y1 and y0 < cell.getBBox().yMax()]
    expect(not crossing and not intruders, f"keep-out of {inst.getName()} clear",
           f"keep-out of {inst.getName()}: {len(crossing)} rows, {len(intruders)} cells inside")

# ------------------------------------------------------------------
# Pins: sides by prefix, layers
# ------------------------------------------------------------------

layer_order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
               if layer.getType() == "ROUTING"}
lowest = layer_order[settings["MIN_ROUTING_LAYER"]]
highest = layer_order[settings["MAX_ROUTING_LAYER"]]
expected_top = "Metal5" if arguments.level == "lane" else "TopMetal1"
expect(settings["MAX_ROUTING_LAYER"] == expected_top, f"signals routed up to {expected_top}",
       f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, expected {expected_top}")

pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        miss(f"port {bterm.getName()} has no pin")
        continue
    box = boxes[0]
    level = layer_order.get(box.getTechLayer().getName(), -1)
    if not lowest <= level <= highest:
        miss(f"port {bterm.getName()} on {box.getTechLayer().getName()}, outside the routing layers")
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    side = ("north" if box.yMax() >= die.yMax() else "south" if box.yMin() <= die.yMin()
            else "west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax() else "inside")
    pins[bterm.getName()] = (side, um(x), um(y))


def chain_number(name):
    found = re.match(r"scan_(?:in|out)\[(\d+)\]$", name)
    return int(found[1]) if found else None


def expected_side(name):
    if arguments.level == "lane":
        return "north"
    chain = chain_number(name)
    if name.startswith("m_axi_"):
        return "north"
    if name.startswith("pic_done_") or (chain is not None and 8 <= chain <= 15):
        return "east"
    return "west"


wrong = [f"{name} {side}" for name, (side, _, _) in pins.items() if side != expected_side(name)]
expect(not wrong, f"{len(pins)} signal pins on their edges", f"pins on the wrong edge: {wrong[:10]}")

if arguments.level == "lane":
    groups = [("slc_",), ("in_",), ("clk",), ("out_",)]
    spans = []
    for prefixes in groups:
        xs = [x for name, (_, x, _) in pins.items() if name.startswith(prefixes)]
        spans.append((min(xs), max(xs)) if xs else None)
    ordered = all(spans) and all(a[1] < b[0] for a, b in zip(spans, spans[1:]))
    expect(ordered, "north pins grouped west to east: slc_, in_, clk, out_",
           f"north pin groups overlap or are out of order: {spans}")
    if "clk" in pins:
        middle = um(die.xMin() + die.dx() / 2)
        expect(abs(pins["clk"][1] - middle) <= 0.01 * um(die.dx()), "clk in the middle of the north edge",
               f"clk at x {pins['clk'][1]:.2f}, middle is {middle:.2f}")
else:
    if "clk" in pins:
        side, x, y = pins["clk"]
        expect(side in ("west", "south") and x + y <= 60.0, "clk at the southwest corner",
               f"clk at {side} {x:.2f} {y:.2f}, not at the southwest corner")
    if len(srams) == 4:
        west_end, east_end = um(srams[1].getBBox().xMax()), um(srams[2].getBBox().xMin())
        outside = [name for name, (_, x, _) in pins.items()
                   if name.startswith("m_axi_") and not west_end <= x <= east_end]
        expect(not outside, "AXI pins within the central gap", f"AXI pins outside the gap: {outside[:5]}")

# ------------------------------------------------------------------
# Scan chains, traced from each scan input through the SCD pins
# ------------------------------------------------------------------

def follow(net, seen):
    # Placement buffers and hold delay cells may stand between two flops
    length = 0
    while net is not None:
        next_net = None
        pending = [net]
        while pending and next_net is None:
            current = pending.pop()
            for iterm in current.getITerms():
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if pin == "SCD" and inst.getName() not in seen:
                    seen.add(inst.getName())
                    length += 1
                    next_net = inst.findITerm("Q").getNet()
                    break
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    output = inst.findITerm("X").getNet()
                    if output is not None:
                        pending.append(output)
        net = next_net
    return length


chains = {}
seen = set()
for name in pins:
    chain = chain_number(name)
    if name.startswith("scan_in[") and chain is not None:
        net = block.findBTerm(name).getNet()
        chains[chain] = follow(net, seen) if net else 0
scan_flops = sum(1 for inst in block.getInsts() if inst.findITerm("SCD") is not None)
wanted = 4 if arguments.level == "lane" else 17
stitched = sorted(chain for chain, length in chains.items() if length > 0)
expect(len(stitched) == wanted and len(seen) == scan_flops,
       f"{wanted} scan chains hold all {scan_flops} scan flops",
       f"{len(stitched)} of {wanted} chains stitched, {len(seen)} of {scan_flops} scan flops on a chain")

if misses:
    print(f"FLOORPLAN {len(misses)} misses in {arguments.odb}")
    sys.exit(2)
print(f"FLOORPLAN all targets met in {arguments.odb}")
