# ==================================================================
# antenna_report.py
# Verdict of the stricter antenna deck on a level's merged GDS
# ==================================================================

# Reads the report database that flow/signoff/antenna_deck.py's copy of
# the kit's deck wrote, and the deck's log. Every item is a miss: a gate
# whose cumulative metal (Ant.b, limit 200) or via (Ant.d, limit 20)
# ratio reached the limit on some layer with no diode or driver joined
# below it, or an item of the deck's other antenna rules. Gates are
# grouped by the block instance that holds them and by their ratios,
# which the deck computes per net, so a group is one net's gates as
# nearly as the GDS shows it.
#
# Exit status: 0 no item, 2 items (a miss), 1 the check could not be
# judged (missing or unreadable report, a deck that stopped or did not
# reach its last rule, a value that could not be read).

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--level", required=True)
parser.add_argument("--report", required=True, help="report database of the deck")
parser.add_argument("--log", required=True, help="the deck's log")
parser.add_argument("--status", type=int, required=True, help="klayout's exit status")
parser.add_argument("--places", help="block instances of the database (flow/signoff/antenna_places.tcl)")
parser.add_argument("--show", type=int, default=40, help="groups to list")
arguments = parser.parse_args()

LAST_RULE = "Executing rule Ant.i"
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LAYER_ORDER = list(METAL_SUMS) + list(VIA_SUMS)


def fail(message):
    print(f"ANTENNA {arguments.level} ERROR {message}")
    print(f"antenna {arguments.level}: FAIL, not judged")
    sys.exit(1)


# ------------------------------------------------------------------
# The deck ran to its end
# ------------------------------------------------------------------

if arguments.status != 0:
    fail(f"klayout exited with status {arguments.status} (log {arguments.log})")
try:
    log = open(arguments.log, errors="replace").read()
except OSError as error:
    fail(f"no log: {error}")
if LAST_RULE not in log:
    fail(f"the log does not reach '{LAST_RULE}' (log {arguments.log})")
for line in log.splitlines():
    if re.search(r"\bERROR\b|Error:", line):
        fail(f"the log reports an error: {line.strip()}")

try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report {arguments.report} unreadable: {error}")
top_cell = root.findtext("top-cell")
categories = {}
for category in root.iter("category"):
    name = category.findtext("name")
    if name:
        categories[name] = category.findtext("description") or ""
if not any(name.startswith("Ant.b_") for name in categories):
    fail(f"report {arguments.report} has no Ant.b category, so the cumulative rules did not run")

# ------------------------------------------------------------------
# Places of the block instances
# ------------------------------------------------------------------

places = []
if arguments.places:
    try:
        for line in open(arguments.places):
            name, master, orient, *box = line.rstrip("\n").split("\t")
            places.append((name, master, orient, *(float(value) for value in box)))
    except (OSError, ValueError) as error:
        fail(f"places {arguments.places} unreadable: {error}")


def local(place, x, y):
    name, master, orient, x1, y1, x2, y2 = place
    transforms = {"R0": (x - x1, y - y1), "MX": (x - x1, y2 - y), "MY": (x2 - x, y - y1),
                  "R180": (x2 - x, y2 - y)}
    return transforms.get(orient)


def where(cell, x, y):
    if cell != top_cell:
        return f"cell {cell} at ({x:.2f}, {y:.2f})"
    for place in places:
        if place[3] <= x <= place[5] and place[4] <= y <= place[6]:
            inside = local(place, x, y)
            text = f"{place[0]} ({place[1]})"
            if inside:
                text += f" at ({inside[0]:.2f}, {inside[1]:.2f}) inside it"
            return text
    return f"standard cells at ({x:.2f}, {y:.2f})"


# ------------------------------------------------------------------
# Items
# ------------------------------------------------------------------

POINT = re.compile(r"(-?[\d.]+),(-?[\d.]+)")
gates = {}
unread = 0
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or ""
    multiplicity = int(item.findtext("multiplicity") or "1")
    if multiplicity != 1:
        cell += f" (in {multiplicity} places)"
    shape = None
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith(("polygon:", "box:", "edge-pair:", "edge:")):
            shape = text
        else:
            unread += 1
    if shape is None:
        fail(f"an item of {category} in {cell} has no shape")
    points = [(float(x), float(y)) for x, y in POINT.findall(shape)]
    if not points:
        fail(f"shape not read: {shape[:80]}")
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    rule, _, layer = category.partition("_")
    key = (cell, round(x, 3), round(y, 3))
    gate = gates.setdefault(key, {"rules": set(), "layers": [], "ratio": 0.0, "values": values})
    gate["rules"].add(rule)
    if layer:
        gate["layers"].append(layer)
        sums = METAL_SUMS if rule in ("Ant.b", "Ant.e") else VIA_SUMS
        if sums.get(layer) in values:
            gate["ratio"] = max(gate["ratio"], values[sums[layer]])
        else:
            fail(f"item of {category} carries no {sums.get(layer, 'ratio')} value")
if unread:
    fail(f"{unread} item values could not be read")

# Gates of one net carry the same ratios: group them with their block
groups = {}
for (cell, x, y), gate in gates.items():
    first = min(gate["layers"], key=LAYER_ORDER.index) if gate["layers"] else "-"
    place = where(cell, x, y).split(" at ")[0]
    signature = tuple(sorted((k, round(v, 3)) for k, v in gate["values"].items()))
    group = groups.setdefault((place, "/".join(sorted(gate["rules"])), signature),
                              {"gates": [], "first": first, "ratio": gate["ratio"]})
    group["gates"].append((cell, x, y))

print(f"ANTENNA {arguments.level} deck: {len(categories)} rules read, "
      f"{sum(1 for _ in root.iter('item'))} items on {len(gates)} gates, {len(groups)} nets")
ordered = sorted(groups.items(), key=lambda entry: -entry[1]["ratio"])
for (place, rules, _), group in ordered[:arguments.show]:
    cell, x, y = group["gates"][0]
    limit = "20" if rules.startswith("Ant.d") else "200"
    ratio = f"cumulative ratio {group['ratio']:.1f} from {group['first']} on, limit {limit}" \
        if group["ratio"] else "no ratio"
    print(f"ANTENNA {arguments.level} {rules} {len(group['gates'])} gates, "
          f"first at {where(cell, x, y)}: {ratio} MISS")
if len(ordered) > arguments.show:
    print(f"ANTENNA {arguments.level} ... {len(ordered) - arguments.show} more nets in {arguments.report}")

if groups:
    worst = ordered[0][1]["ratio"]
    print(f"ANTENNA {arguments.level} {len(groups)} nets over the limit, worst ratio {worst:.1f} MISS")
    print(f"antenna {arguments.level}: FAIL, {len(groups)} nets")
    sys.exit(2)
print(f"ANTENNA {arguments.level} no gate over the limit PASS")
print(f"antenna {arguments.level}: PASS")
