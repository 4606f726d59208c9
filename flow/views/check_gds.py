# ==================================================================
# check_gds.py
# Final GDS holds its macros' layout
# ==================================================================

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--macro", action="append", default=[],
                    help="cell name pattern that must be present with layout")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.gds}: no top cell {arguments.top}")

# A cell merged from its own GDS holds shapes or subcells; one left as
# an empty placeholder by the stream-out holds neither
failed = False
used = {layout.cell(index).name: index for index in top.called_cells()}
for pattern in arguments.macro:
    names = [name for name in used if fnmatch.fnmatch(name, pattern)]
    if not names:
        print(f"GDS {arguments.top} no cell matches {pattern}")
        failed = True
    for name in sorted(names):
        cell = layout.cell(used[name])
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        status = "EMPTY" if cell.is_empty() else "merged"
        print(f"GDS {arguments.top} {name:36s} {shapes:8d} shapes {cell.child_instances():6d} instances  {status}")
        failed |= cell.is_empty()

sys.exit(1 if failed else 0)
