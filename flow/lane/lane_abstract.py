# ==================================================================
# lane_abstract.py
# Lane abstract with its signal pins reachable
# ==================================================================

# The lane's abstract blocks each used layer over the whole outline and
# 0.63 um beyond it, pins included, so the router finds no access point
# on any lane pin (DRT-0073). This copy clips the obstruction on every
# signal pin layer to the outline and opens it from each pin to the
# edge that the pin touches. Supply pins and the other layers keep the
# lane's own obstruction, since the lane's grid does reach past its edge.
# The lane's views step (make lane-views) runs it after write_abstract_lef,
# so fulnek_lane.lef, the view that the top and sign-off read, is this one.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--macro", default="fulnek_lane")
parser.add_argument("--clearance", type=float, default=0.42,
                    help="um kept open beside each pin, at least the layer's spacing")
arguments = parser.parse_args()

with open(arguments.lef) as source:
    lines = source.read().splitlines()

rect = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
layer_line = re.compile(r"^\s*LAYER\s+(\S+)\s*;")

# ------------------------------------------------------------------
# Outline, signal pins and obstruction
# ------------------------------------------------------------------

in_macro = False
pin = None
pin_use = None
pin_layer = None
obstruction_start = obstruction_end = None
width = height = None
pins = []
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "MACRO" and words[1] == arguments.macro:
        in_macro = True
    elif not in_macro:
        continue
    elif words[0] == "SIZE":
        width, height = float(words[1]), float(words[3])
    elif words[0] == "PIN":
        pin, pin_use, pin_layer = words[1], None, None
    elif pin and words[0] == "USE":
        pin_use = words[1].rstrip(";")
    elif pin and layer_line.match(line):
        pin_layer = layer_line.match(line)[1]
    elif pin and rect.match(line) and pin_use == "SIGNAL":
        pins.append((pin, pin_layer, [float(value) for value in rect.match(line).groups()]))
    elif pin and words == ["END", pin]:
        pin = None
    elif words[0] == "OBS":
        obstruction_start = number
    elif obstruction_start is not None and obstruction_end is None and words == ["END"]:
        obstruction_end = number
    elif words == ["END", arguments.macro]:
        break

if width is None or obstruction_start is None or obstruction_end is None or not pins:
    sys.exit(f"{arguments.lef}: no outline, obstruction or signal pin for {arguments.macro}")

obstruction = []
current = None
for line in lines[obstruction_start + 1:obstruction_end]:
    if layer_line.match(line):
        current = layer_line.match(line)[1]
    elif rect.match(line):
        obstruction.append((current, [float(value) for value in rect.match(line).groups()]))
    elif line.strip():
        sys.exit(f"{arguments.lef}: unexpected obstruction line '{line.strip()}'")

# ------------------------------------------------------------------
# Openings from each pin to its edge
# ------------------------------------------------------------------

clearance = arguments.clearance
openings = {}
for name, layer, (x0, y0, x1, y1) in pins:
    if y1 >= height:
        hole = (x0 - clearance, y0 - clearance, x1 + clearance, height)
    elif y0 <= 0:
        hole = (x0 - clearance, 0, x1 + clearance, y1 + clearance)
    elif x0 <= 0:
        hole = (0, y0 - clearance, x1 + clearance, y1 + clearance)
    elif x1 >= width:
        hole = (x0 - clearance, y0 - clearance, width, y1 + clearance)
    else:
        sys.exit(f"pin {name} does not touch the outline of {arguments.macro}")
    openings.setdefault(layer, []).append(hole)


def subtract(box, holes):
    # Horizontal bands between the holes' edges, each cut at the holes
    # that cross it
    x0, y0, x1, y1 = box
    cuts = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    pieces = []
    for low, high in zip(cuts, cuts[1:]):
        crossing = sorted((hole[0], hole[2]) for hole in holes if hole[1] < high and low < hole[3])
        left = x0
        for start, end in crossing:
            if start > left:
                pieces.append((left, low, min(start, x1), high))
            left = max(left, end)
        if left < x1:
            pieces.append((left, low, x1, high))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


rewritten = ["  OBS"]
current = None
for layer, (x0, y0, x1, y1) in obstruction:
    if layer != current:
        rewritten.append(f"    LAYER {layer} ;")
        current = layer
    if layer in openings:
        box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
        pieces = subtract(box, openings[layer])
    else:
        pieces = [(x0, y0, x1, y1)]
    for piece in pieces:
        rewritten.append("     RECT %.3f %.3f %.3f %.3f ;" % piece)

with open(arguments.out, "w") as target:
    target.write("\n".join(lines[:obstruction_start] + rewritten + lines[obstruction_end:]) + "\n")
print(f"Wrote {arguments.out}: {len(pins)} signal pins opened on {', '.join(sorted(openings))}")
