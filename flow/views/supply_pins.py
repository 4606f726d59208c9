# ==================================================================
# supply_pins.py
# Abstract with its supply pins on one layer
# ==================================================================

# write_abstract_lef puts every supply shape at the outline into the
# supply pins, Metal1 rails and TopMetal1 strap ends included. The chip
# joins the block on TopMetal2 alone, so the other layers' shapes of a
# supply pin are moved into the obstruction, where they still block.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--layer", required=True)
arguments = parser.parse_args()

with open(arguments.lef) as source:
    lines = source.read().splitlines()

layer_line = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
rect_line = re.compile(r"^\s*RECT\s")

# ------------------------------------------------------------------
# Supply pins: keep the pin layer, collect the rest
# ------------------------------------------------------------------

kept = []
moved = {}
pin = None
supply = False
layer = None
in_macro = False
buffered = []
for line in lines:
    words = line.split()
    if words[:2] == ["MACRO", arguments.macro]:
        in_macro = True
    if in_macro and words[:1] == ["PIN"]:
        pin, supply, layer, buffered = words[1], False, None, []
    if pin is None:
        kept.append(line)
        continue
    if words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
        supply = True
    buffered.append(line)
    if words == ["END", pin]:
        if not supply:
            kept.extend(buffered)
        else:
            on_layer = 0
            for entry in buffered:
                match = layer_line.match(entry)
                if match:
                    layer = match[1]
                    if layer == arguments.layer:
                        kept.append(entry)
                elif rect_line.match(entry):
                    if layer == arguments.layer:
                        kept.append(entry)
                        on_layer += 1
                    else:
                        moved.setdefault(layer, []).append(entry)
                else:
                    kept.append(entry)
            if on_layer == 0:
                sys.exit(f"supply pin {pin} of {arguments.macro} has no shape on {arguments.layer}")
        pin = None

# ------------------------------------------------------------------
# Obstruction: the moved shapes join it
# ------------------------------------------------------------------

try:
    start = next(number for number, line in enumerate(kept) if line.split() == ["OBS"])
except StopIteration:
    sys.exit(f"{arguments.lef}: no obstruction in {arguments.macro}")
added = []
for layer, rects in moved.items():
    added.append(f"    LAYER {layer} ;")
    added.extend(rects)
kept[start + 1:start + 1] = added

with open(arguments.out, "w") as target:
    target.write("\n".join(kept) + "\n")
print(f"Wrote {arguments.out}: supply pins on {arguments.layer}, "
      f"{sum(len(rects) for rects in moved.values())} shapes on {', '.join(sorted(moved))} moved to the obstruction")
