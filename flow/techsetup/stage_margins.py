#!/usr/bin/env python3
# ==================================================================
# stage_margins.py
# Recorded stage slack of each level against its margin
# ==================================================================

# Exit status 2 means a row missed its margin, and 1 that the records could
# not be judged (a missing file, stage or corner, or an unparsed line).

import argparse
import os
import re
import shutil
import sys

HEADER = "stage,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,setup_margin_ns,hold_margin_ns,result"

parser = argparse.ArgumentParser()
parser.add_argument("--techsetup", required=True, help="folder of margins.tcl and techsetup.mk")
parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "CSV"), required=True,
                    help="a level's name and its stage_margins.csv")
parser.add_argument("--fault", nargs=3, metavar=("LEVEL", "STAGE", "CORNER"),
                    help="check a copy in which this row's setup slack lies 10 ps below its margin")
parser.add_argument("--work", help="folder for the fault run's copy")
arguments = parser.parse_args()

errors = []


def error(message):
    errors.append(message)
    print(f"MARGIN ERROR {message}")


# ------------------------------------------------------------------
# Margins and corners of the technology set-up
# ------------------------------------------------------------------

def read_margins(path):
    with open(path) as source:
        text = source.read()
    table = re.search(r"set ::stage_margins \{(.*?)\n\}", text, re.S)
    if not table:
        sys.exit(f"No stage_margins table in {path}")
    margins = {}
    for line in table[1].splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        row = re.fullmatch(r"(\w+)\s+\{\s*(\S+)\s+(\S+)\s*\}", line)
        if not row:
            sys.exit(f"Cannot parse margin line '{line}' in {path}")
        stage, setup, hold = row.groups()
        margins[stage] = (float(setup), None if hold == "-" else float(hold))
    return margins


def read_corners(path):
    with open(path) as source:
        for line in source:
            found = re.match(r"^export\s+CORNERS\s*=\s*(.+?)\s*$", line)
            if found:
                return found[1].split()
    sys.exit(f"No CORNERS setting in {path}")


margins = read_margins(os.path.join(arguments.techsetup, "margins.tcl"))
corners = read_corners(os.path.join(arguments.techsetup, "techsetup.mk"))
stage_order = list(margins)

# The final stage is judged by sign-off itself, so only the stages
# up to global routing must be recorded
required_stages = [stage for stage in stage_order if stage != "final"]


def picoseconds(value):
    return round(value * 1000)


# ------------------------------------------------------------------
# Fault copy
# ------------------------------------------------------------------

levels = [(name, path) for name, path in arguments.level]

if arguments.fault:
    fault_level, fault_stage, fault_corner = arguments.fault
    if fault_stage not in margins or not arguments.work:
        sys.exit("A fault needs a known stage and --work")
    paths = dict(levels)
    if fault_level not in paths or not os.path.isfile(paths[fault_level]):
        sys.exit(f"No record of level {fault_level} to spoil")
    os.makedirs(arguments.work, exist_ok=True)
    copy = os.path.join(arguments.work, f"{fault_level}_stage_margins.csv")
    shutil.copyfile(paths[fault_level], copy)
    with open(copy) as source:
        lines = source.read().splitlines()
    target = None
    for number, line in enumerate(lines):
        if line.startswith(f"{fault_stage},{fault_corner},"):
            target = number
    if target is None:
        sys.exit(f"No row {fault_stage},{fault_corner} in {paths[fault_level]} to spoil")
    fields = lines[target].split(",")
    fields[2] = f"{margins[fault_stage][0] - 0.010:.3f}"
    lines[target] = ",".join(fields)
    with open(copy, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print(f"Fault: {fault_level} {fault_stage} {fault_corner} setup slack set to {fields[2]} ns in {copy}")
    levels = [(name, copy if name == fault_level else path) for name, path in levels]

# ------------------------------------------------------------------
# Records
# ------------------------------------------------------------------


def read_records(level, path):
    """Latest row of each stage and corner, with its line number."""
    if not os.path.isfile(path):
        error(f"{level}: no record {path}")
        return {}, 0
    latest = {}
    superseded = 0
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0].strip() != HEADER:
        error(f"{level}: {path} does not start with the header {HEADER}")
        return {}, 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.strip().split(",")
        try:
            if len(fields) != 8:
                raise ValueError
            stage, corner = fields[0], fields[1]
            if stage not in margins or corner not in corners:
                raise ValueError
            setup, hold = float(fields[2]), float(fields[4])
            recorded_margin = float(fields[5])
        except ValueError:
            error(f"{level}: cannot parse line {number} of {path}: '{line}'")
            continue
        if picoseconds(recorded_margin) != picoseconds(margins[stage][0]):
            error(f"{level}: line {number} was recorded against a setup margin of "
                  f"{recorded_margin:.2f} ns, not {margins[stage][0]:.2f} ns")
        if (stage, corner) in latest:
            superseded += 1
        latest[(stage, corner)] = (number, setup, hold)
    return latest, superseded


# ------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------

rows = 0
missed = []
superseded_total = 0

for level, path in levels:
    latest, superseded = read_records(level, path)
    superseded_total += superseded
    if not latest:
        continue
    for corner in corners:
        previous_line = 0
        for stage in stage_order:
            record = latest.get((stage, corner))
            if record is None:
                if stage in required_stages:
                    error(f"{level}: no {stage} row for corner {corner} in {path}")
                continue
            line, setup, hold = record

            # A stage run again leaves the later stages' rows behind it stale
            if line < previous_line:
                error(f"{level}: the {stage} row for corner {corner} (line {line}) is older "
                      f"than an earlier stage's row (line {previous_line})")
            previous_line = max(previous_line, line)

            setup_margin, hold_margin = margins[stage]
            miss = picoseconds(setup) < picoseconds(setup_margin)
            if hold_margin is None:
                hold_text = "not held"
            else:
                hold_text = f"against {hold_margin:.2f} ns"
                miss = miss or picoseconds(hold) < picoseconds(hold_margin)
            result = "MISS" if miss else "PASS"
            print(f"MARGIN {level:<5} {stage:<6} {corner:<5} setup {setup:+7.3f} ns against "
                  f"{setup_margin:.2f} ns   hold {hold:+7.3f} ns {hold_text:<16}   {result}")
            rows += 1
            if miss:
                missed.append(f"{level} {stage} {corner}")

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


note = f", {count(superseded_total, 'earlier row')} superseded by later runs" if superseded_total else ""
missed_text = f", {len(missed)} of {rows} rows miss: {', '.join(missed)}" if missed else ""
if errors:
    print(f"stage-margins: FAIL, {count(len(errors), 'record')} could not be judged{missed_text}{note}")
    sys.exit(1)
if missed:
    print(f"stage-margins: FAIL{missed_text}{note}")
    sys.exit(2)
print(f"stage-margins: PASS, {rows} rows at or above their margins{note}")
