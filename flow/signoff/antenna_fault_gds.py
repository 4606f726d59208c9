# ==================================================================
# antenna_fault_gds.py
# A small GDS on which the antenna check must miss, and pass in part
# ==================================================================

# Three sg13g2_inv_1 from the kit's cell GDS, each with a Metal2 wire of
# LENGTH um joined to its input A by a Via1 on the pin's Metal1. With the
# inverter's 0.2418 um2 of gate and a 0.2 um wide wire, the ratio is
# about 0.83 LENGTH on Metal2.
# - At x = 0 nothing else is on the net: it must be named.
# - At x = 20 an sg13g2_antennanp beside the inverter joins the wire by
#   its own Via1 and Metal1 pin: it must not be named.
# - At x = 40 the wire's far end is driven by a fourth inverter's output,
#   joined only through a Metal3 bridge. The kit's deck counts that
#   driver as a diode for the whole net and passes it; the stricter deck
#   must name it, since the Metal2 is built before the bridge.
# Pin rectangles are the platform LEF's. The cell GDS is read from the
# kit, and the result is written to the build.

import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--cells", required=True, help="the kit's sg13g2_stdcell.gds")
parser.add_argument("--lef", required=True, help="the platform's sg13g2_stdcell.lef")
parser.add_argument("--out", required=True)
parser.add_argument("--length", type=float, default=1000.0)
arguments = parser.parse_args()

lef = open(arguments.lef).read()


def pin_rect(cell, pin):
    macro = re.search(rf"^MACRO {cell}\n(.*?)^END {cell}\n", lef, re.S | re.M)
    port = re.search(rf"PIN {pin}\n.*?LAYER Metal1 ;\s+RECT ([\d.\s-]+);", macro.group(1), re.S)
    x1, y1, x2, y2 = (float(value) for value in port.group(1).split())
    return x1, y1, x2, y2


layout = db.Layout()
layout.read(arguments.cells)
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


def place(name, x, y):
    cell = layout.cell(name)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))


def via_on(rect, x, y):
    # a Via1 cut in the pin's rectangle, with Metal2 over it
    cx = (rect[0] + rect[2]) / 2 + x
    cy = (rect[1] + rect[3]) / 2 + y
    top.shapes(via1).insert(box(cx - 0.095, cy - 0.095, cx + 0.095, cy + 0.095))
    top.shapes(metal2).insert(box(cx - 0.1, cy - 0.1, cx + 0.1, cy + 0.1))
    return cx, cy


inverter = pin_rect("sg13g2_inv_1", "A")
output = pin_rect("sg13g2_inv_1", "Y")
diode = pin_rect("sg13g2_antennanp", "A")

# Unprotected: the wire runs north from the first inverter's input
place("sg13g2_inv_1", 0.0, 0.0)
cx, cy = via_on(inverter, 0.0, 0.0)
top.shapes(metal2).insert(box(cx - 0.1, cy, cx + 0.1, cy + arguments.length))

# Protected: the second inverter 20 um east, its diode right beside it
place("sg13g2_inv_1", 20.0, 0.0)
place("sg13g2_antennanp", 21.44, 0.0)
cx, cy = via_on(inverter, 20.0, 0.0)
dx, dy = via_on(diode, 21.44, 0.0)
top.shapes(metal2).insert(box(cx - 0.1, min(cy, dy) - 0.1, dx + 0.1, max(cy, dy) + 0.1))
top.shapes(metal2).insert(box(cx - 0.1, cy, cx + 0.1, cy + arguments.length))

# Driven through a bridge: the driver sits 5 um east of the wire's end
place("sg13g2_inv_1", 40.0, 0.0)
cx, cy = via_on(inverter, 40.0, 0.0)
end = cy + arguments.length
top.shapes(metal2).insert(box(cx - 0.1, cy, cx + 0.1, end))
place("sg13g2_inv_1", 45.0, end)
ox, oy = via_on(output, 45.0, end)
for x, y in ((cx, end), (ox, oy)):
    top.shapes(metal2).insert(box(x - 0.1, y - 0.1, x + 0.1, y + 0.1))
    top.shapes(via2).insert(box(x - 0.095, y - 0.095, x + 0.095, y + 0.095))
top.shapes(metal3).insert(box(cx - 0.1, min(end, oy) - 0.1, ox + 0.1, max(end, oy) + 0.1))

# Keep only the two cells and what they use
keep = {top.cell_index()}
for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
    index = layout.cell(name).cell_index()
    keep.add(index)
    keep.update(layout.cell(index).called_cells())
layout.delete_cells([c.cell_index() for c in layout.each_cell() if c.cell_index() not in keep])
layout.write(arguments.out)
print(f"antenna_fault_gds: {arguments.out}, inverters at x = 0 (no diode), 20 (diode) and 40 "
      f"(driver joined on Metal3), Metal2 wires of {arguments.length:g} um")
