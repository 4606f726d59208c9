# ==================================================================
# compare.py
# Port slack of timing models against netlist and SPEF
# ==================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--limit-ps", type=float, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("logs", nargs="+")
arguments = parser.parse_args()

line_format = re.compile(r"^PORTS (\S+) +(netlist|model) +(\S+) +(\S+) +(\S+) +(in|out) +(setup|hold) +(\S+)")

# Slack by level, mode, corner, interface, direction and check, for
# each side
slacks = {}
for path in arguments.logs:
    found = 0
    with open(path) as stream:
        for line in stream:
            match = line_format.match(line)
            if match:
                level, side, mode, corner, interface, direction, check, slack = match.groups()
                value = None if slack == "none" else float(slack)
                slacks.setdefault((level, mode, corner, interface, direction, check), {})[side] = value
                found += 1
    if found == 0:
        sys.exit(f"ACCURACY FAIL, no port slack in {path}")

# Setup is judged at the slow corner and hold at the fast one
rows = []
failures = []
for key in sorted(slacks):
    level, mode, corner, interface, direction, check = key
    if (check, corner) not in (("setup", "slow"), ("hold", "fast")):
        continue
    sides = slacks[key]
    netlist, model = sides.get("netlist"), sides.get("model")
    if "netlist" not in sides or "model" not in sides:
        failures.append(f"{' '.join(key)} is missing on one side")
        continue
    if netlist is None and model is None:
        continue
    if netlist is None or model is None:
        failures.append(f"{' '.join(key)} is timed on one side only")
        difference = None
    else:
        difference = (model - netlist) * 1000.0
        if abs(difference) > arguments.limit_ps:
            failures.append(f"{' '.join(key)} differs by {difference:+.1f} ps")
    rows.append((level, interface, direction, mode, f"{check} {corner}", netlist, model, difference))
if not rows:
    sys.exit("ACCURACY FAIL, nothing to compare")


def show(value, scale=1.0, digits=3):
    return "-" if value is None else f"{value * scale:+.{digits}f}"


lines = [f"{'level':11s}  {'interface':9s}  {'dir':3s}  {'mode':5s}  {'check':10s}  {'netlist':>8s}  {'model':>8s}  {'diff ps':>7s}"]
for level, interface, direction, mode, check, netlist, model, difference in rows:
    lines.append(f"{level:11s}  {interface:9s}  {direction:3s}  {mode:5s}  {check:10s}  {show(netlist):>8s}  "
                 f"{show(model):>8s}  {show(difference, digits=1):>7s}")
largest = max((row for row in rows if row[7] is not None), key=lambda row: abs(row[7]))
lines.append(f"largest difference {largest[7]:+.1f} ps ({largest[0]} {largest[1]} {largest[2]} {largest[3]} {largest[4]})")

with open(arguments.out, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join("  " + line for line in lines))
for failure in failures:
    print(f"  over the limit: {failure}")
if failures:
    print(f"ACCURACY FAIL, {len(failures)} differences over {arguments.limit_ps:g} ps or unmatched")
    sys.exit(2)
print(f"ACCURACY PASS, every difference within {arguments.limit_ps:g} ps")
