# ==================================================================
# scan_log.py
# Verdict on the global placement check's log
# ==================================================================

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: scan_log.py CHECK_LOG")

with open(sys.argv[1]) as log:
    lines = log.read().splitlines()

problems = []
in_sdc = False
markers = set()
for line in lines:
    if line.startswith("SDC READ BEGIN"):
        in_sdc = True
        markers.add("begin")
        continue
    if line.startswith("SDC READ END"):
        in_sdc = False
        markers.add("end")
        continue
    if in_sdc and re.search(r"\[(WARNING|ERROR)|^Warning|^Error", line):
        problems.append(f"constraint not applied as written: {line}")
    # check_setup reports each kind of problem as "Warning: There are N ..."
    if re.match(r"Warning: There (are|is) \d+", line):
        problems.append(f"timing set-up: {line}")
    if line.startswith("CHECK FAIL"):
        problems.append(line)
    if line.startswith("CHECK PASS"):
        markers.add("pass")

for marker, meaning in (("begin", "the SDC was not read"), ("end", "reading the SDC did not finish"),
                        ("pass", "the check did not finish")):
    if marker not in markers:
        problems.append(meaning)

for problem in problems:
    print(f"GPL FAIL {problem}")
if problems:
    sys.exit(1)
print("GPL PASS constraints, macros and supplies")
