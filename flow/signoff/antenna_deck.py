# ==================================================================
# antenna_deck.py
# Stricter copy of the kit's antenna deck, written at run time
# ==================================================================

# The kit's antenna.drc decides once for the whole net whether a diode
# is on it, and then judges the net's cumulative ratio against Ant.e's
# 20000 instead of Ant.b's 200. A driver's diffusion counts as such a
# diode, so a gate whose driver is joined only through a higher metal
# passes, although the lower metal charges it before that metal exists.
# The copy written here judges every layer's ratio as it is built: a
# layer adds nothing once a diode or driver is joined to the gate by it
# and the layers below, and adds its metal over gate area otherwise. This
# is the change that 'signoff help closing' (ihp-sg13g2) gives as a sed
# script. The copy goes to the build; the kit's deck is read, not copied
# into the repository. Each change must match exactly once, so a
# different deck stops the check instead of running the kit's own rules.

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--deck", required=True, help="the kit's antenna.drc")
parser.add_argument("--out", required=True, help="stricter copy to write")
arguments = parser.parse_args()

with open(arguments.deck) as handle:
    text = handle.read()

deck_dir = arguments.deck.rsplit("/", 1)[0]
changes = [
    # the net-wide diode flag is never set, so Ant.b's 200 applies
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # each layer's evaluation sees the diodes and drivers joined so far
    ("diode in each layer", r"\{ var =>", '{ "d" => diode, var =>'),
    # a layer adds no ratio once such a diode is joined
    ("ratio after a diode", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    # the rule values are read from the kit's folder
    ("rule folder", r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'"),
]
for name, pattern, replacement in changes:
    text, count = re.subn(pattern, lambda match: replacement, text)
    if count != 1:
        sys.exit(f"antenna_deck: FAIL, the change '{name}' matched {count} times in {arguments.deck}, not once")

with open(arguments.out, "w") as handle:
    handle.write("# Written by flow/signoff/antenna_deck.py from " + arguments.deck + "\n")
    handle.write(text)
print(f"antenna_deck: {arguments.out} from {arguments.deck}, {len(changes)} changes")
