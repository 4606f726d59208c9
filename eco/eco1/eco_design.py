# ==================================================================
# eco_design.py
# Design description of an ECO's patched source copy
# ==================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the repository's design.json")
parser.add_argument("--source", required=True, help="folder that holds the patched copy")
parser.add_argument("--folders", nargs="+", required=True, help="top folders copied, e.g. rtl tb")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)

copied = tuple(folder.rstrip("/") + "/" for folder in arguments.folders)
moved = 0


def relocate(paths):
    global moved
    result = []
    for path in paths:
        if path.startswith(copied):
            path = os.path.join(arguments.source, path)
            if not os.path.isfile(path):
                sys.exit(f"eco_design: {path} is not in the copy")
            moved += 1
        result.append(path)
    return result


# Sources and bench
design["files"] = relocate(design["files"])
design["inc"] = relocate(design["inc"])
design["bench"]["files"] = relocate(design["bench"]["files"])
design["bench"]["inc"] = relocate(design["bench"]["inc"])

if moved == 0:
    sys.exit("eco_design: no file of the design lies in the copied folders")

with open(arguments.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"eco_design: {arguments.out} with {moved} files from {arguments.source}")
