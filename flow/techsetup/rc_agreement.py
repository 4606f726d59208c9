#!/usr/bin/env python3
# ==================================================================
# rc_agreement.py
# Global-route estimate against extraction, WNS and net delays
# ==================================================================

# Exit status 2 means an agreement limit was missed; any other failure is an error.

import argparse
import re
import sys
from pathlib import Path
from typing import NamedTuple

import numpy

from rc_fit import HERE, extract, plain, run_openroad

# The specification's limits
WNS_LIMIT_NS = 0.26
DELAY_LIMIT = 0.10
SHARE_LIMIT = 0.90
LONG_UM = 200.0

# Sign-off extracts with nominal rules and scales their capacitance by
# 1.12 at the slow corner (maximum RC)
SIGNOFF_SLOW_SCALE = 1.12

# The scaled_rc fault doubles every layer's and via's RC value in the
# estimate. The resistance fault scales the estimated resistance of the
# long nets alone, so that their drivers' input slews stay as they are. On
# the lane, the old stage-delay judgement passed an estimate with 1.5 times
# the wire and via resistance (95.8% within 10%), while its net delays
# moved by a median of 39% (runs/RC4.rst).
RC_FAULT_SCALE = 2.0
RESISTANCE_FAULT_SCALE = 1.5


def slow_spef(nominal, slow):
    """The nominal SPEF with sign-off's slow-corner capacitance scale. Returns the path divider to read it with."""
    text = nominal.read_text(errors="replace")
    if "*C_UNIT 1 PF" not in text:
        sys.exit(f"rc_agreement.py: {nominal} has no '*C_UNIT 1 PF' line to scale")
    text = text.replace("*C_UNIT 1 PF", f"*C_UNIT {SIGNOFF_SLOW_SCALE} PF", 1)
    divider = "/"
    if re.search(r"^\*\d+ \S*[^\\\s]/", text[:text.index("*D_NET")], re.M):
        # Names of a flat layout may hold a slash, which the reader would take for hierarchy
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
        divider = "|"
    slow.write_text(text)
    return divider


class Net(NamedTuple):
    length: float
    driver_cell: str
    wire_pf: float
    loads: dict


class Compared(NamedTuple):
    name: str
    length: float
    driver_cell: str
    load: str
    estimated_ns: float
    extracted_ns: float
    estimated_pf: float
    extracted_pf: float

    @property
    def error(self):
        return self.estimated_ns / self.extracted_ns - 1.0

    @property
    def capacitance_error(self):
        return self.estimated_pf / self.extracted_pf - 1.0 if self.extracted_pf > 0 else float("nan")


def read_delays(delays):
    """{net: Net} from a table of rc_timing.tcl, with each load's wire delay in ns."""
    nets = {}
    with open(delays) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "length_um", "driver", "driver_cell", "wire_pf", "load", "wire_ns"]:
            sys.exit(f"rc_agreement.py: {delays} has an unknown header {header}")
        for line in handle:
            name, length, _, driver_cell, wire_pf, load, wire = line.rstrip("\n").split("\t")
            net = nets.setdefault(name, Net(float(length), driver_cell, float(wire_pf), {}))
            net.loads[load] = float(wire)
    if not nets:
        sys.exit(f"rc_agreement.py: {delays} holds no net")
    return nets


def timing(odb, parasitics, options, work, label, **variables):
    """WNS, TNS and {net: Net} from one timing session."""
    delays = work / f"delays_{label}.tsv"
    log = run_openroad(HERE / "rc_timing.tcl", work / f"timing_{label}.log", options.threads,
                       RC_ODB=odb, RC_LIBERTY=" ".join(options.liberty), RC_SDC=options.sdc.resolve(),
                       RC_PARASITICS=parasitics, RC_DELAYS=delays, RC_PYTHON=sys.executable, **variables)
    found = re.search(r"^RC_TIMING \S+ WNS (\S+) TNS (\S+)$", log, re.M)
    if not found or not abs(float(found[1])) < 1e3:
        sys.exit(f"rc_agreement.py: no setup WNS in {work / f'timing_{label}.log'}, so no path was timed")
    unseen = re.findall(r"^RC_TIMING net (\S+) is not in the timing graph$", log, re.M)
    if unseen:
        sys.exit(f"rc_agreement.py: {len(unseen)} nets of {odb} are not in the timing graph, for example {unseen[0]}")
    return float(found[1]), float(found[2]), read_delays(delays)


def compare_nets(extracted, estimated):
    """Long nets and their net delays, extracted against estimated.

    The net delay is the wire delay from the driver's output pin to the
    latest load, which is the load with the largest extracted delay among
    the loads that both analyses share. A net driven by an input port is
    judged like any other. Returns the long nets, the compared rows and the
    nets that have no shared load or no extracted delay.
    """
    long_nets = sorted(name for name, net in extracted.items() if net.length > LONG_UM)
    compared, missing = [], []
    for name in long_nets:
        net = extracted[name]
        other = estimated.get(name)
        shared = [load for load in net.loads if other and load in other.loads]
        if not shared:
            missing.append(name)
            continue
        latest = max(shared, key=net.loads.get)
        if net.loads[latest] <= 0.0:
            missing.append(name)
            continue
        compared.append(Compared(name, net.length, net.driver_cell, latest, other.loads[latest], net.loads[latest],
                                 other.wire_pf, net.wire_pf))
    return long_nets, compared, missing


def scale_nets(spef, out, names, factor):
    """Writes the SPEF with the resistance of the named nets times factor. Returns how many nets were scaled."""
    count = 0

    def scaled(match):
        nonlocal count
        if plain(match[1]) not in names or "*RES\n" not in match[2]:
            return match[0]
        count += 1
        head, resistors = match[2].split("*RES\n", 1)
        resistors = re.sub(r"^(\d+ \S+ \S+ )(\S+)$", lambda row: f"{row[1]}{float(row[2]) * factor:.6g}", resistors,
                           flags=re.M)
        return f"*D_NET {match[1]}{head}*RES\n{resistors}*END\n"

    text = re.sub(r"^\*D_NET (\S+)(.*?)^\*END\n", scaled, spef.read_text(errors="replace"), flags=re.M | re.S)
    out.write_text(text)
    return count


def percentiles(values):
    return (f"median {numpy.median(values) * 100:+.1f}%, 5th to 95th percentile "
            f"{numpy.percentile(values, 5) * 100:+.1f}% to {numpy.percentile(values, 95) * 100:+.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Agreement of the global-route estimate with extraction")
    parser.add_argument("--routed", type=Path, required=True, help="routed database (6_final.odb)")
    parser.add_argument("--global-route", type=Path, required=True, help="global-routed database of the same run")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty of the cells and macros")
    parser.add_argument("--sdc", type=Path, required=True, help="functional-mode SDC")
    parser.add_argument("--rc", type=Path, required=True, help="the technology set-up's rc_layers.tcl")
    parser.add_argument("--work", type=Path, required=True, help="folder for SPEF files, tables and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault", choices=["scaled_rc", "resistance"],
                        help="estimate with scaled RC values, to show that the check misses")
    options = parser.parse_args()

    for path in (options.routed, options.global_route, options.sdc, options.rc, *map(Path, options.liberty)):
        if not path.is_file():
            sys.exit(f"rc_agreement.py: {path} is missing")
    options.work.mkdir(parents=True, exist_ok=True)
    if options.fault == "scaled_rc":
        print(f"FAULT: the estimate has every layer's, via's and coupling RC value times {RC_FAULT_SCALE:g}")
    if options.fault == "resistance":
        print(f"FAULT: the estimate has the wire and via resistance of the nets longer than {LONG_UM:g} um "
              f"times {RESISTANCE_FAULT_SCALE:g}")

    # Extracted: sign-off's extraction of the routed database at the slow corner
    nominal, slow = options.work / "extracted_nominal.spef", options.work / "extracted_slow.spef"
    extract(options.routed, nominal, options.work / "extract.log", options.threads)
    divider = slow_spef(nominal, slow)
    extracted_wns, extracted_tns, extracted = timing(options.routed, slow, options, options.work, "extracted",
                                                     RC_DIVIDER=divider)

    # Estimated: the coupling-aware global-route estimate of the technology set-up
    estimated_wns, estimated_tns, estimated = timing(options.global_route, "coupled", options, options.work, "estimated",
                                                     RC_LAYERS=options.rc.resolve(), RC_DIVIDER="/",
                                                     RC_ESTIMATE_DIR=(options.work / "estimate").resolve(),
                                                     RC_FAULT_SCALE=RC_FAULT_SCALE if options.fault == "scaled_rc" else 1.0)

    # Fault: the long nets' resistance scaled and read back as SPEF
    if options.fault == "resistance":
        coupled = sorted((options.work / "estimate").glob("coupled_*.spef"))
        if len(coupled) != 1:
            sys.exit(f"rc_agreement.py: expected one coupled SPEF in {options.work / 'estimate'}, found {len(coupled)}")
        faulty = options.work / "estimated_fault.spef"
        long_nets = {plain(name) for name, net in extracted.items() if net.length > LONG_UM}
        count = scale_nets(coupled[0], faulty, long_nets, RESISTANCE_FAULT_SCALE)
        if count == 0:
            sys.exit(f"rc_agreement.py: no long net was found in {coupled[0]}, so the fault changed nothing")
        print(f"FAULT: {count} of {len(long_nets)} long nets scaled in {faulty.name}")
        estimated_wns, estimated_tns, estimated = timing(options.global_route, faulty.resolve(), options, options.work,
                                                         "estimated_fault", RC_DIVIDER="/")

    # ------------------------------------------------------------------
    # Setup WNS
    # ------------------------------------------------------------------
    misses = []
    difference = estimated_wns - extracted_wns
    verdict = "PASS" if abs(difference) <= WNS_LIMIT_NS else "FAIL"
    print(f"RC AGREEMENT {verdict} setup WNS: estimated {estimated_wns:+.3f} ns (TNS {estimated_tns:.3f}) on "
          f"{options.global_route.name}, extracted {extracted_wns:+.3f} ns (TNS {extracted_tns:.3f}) on "
          f"{options.routed.name}, difference {difference:+.3f} ns, limit {WNS_LIMIT_NS} ns")
    if verdict == "FAIL":
        misses.append("setup WNS")

    # ------------------------------------------------------------------
    # Long nets
    # ------------------------------------------------------------------
    long_nets, compared, missing = compare_nets(extracted, estimated)
    if not long_nets:
        sys.exit(f"rc_agreement.py: no net of {options.routed.name} is longer than {LONG_UM:g} um, "
                 "so the delay agreement cannot be judged")
    errors = numpy.array([row.error for row in compared])
    within = int(numpy.sum(numpy.abs(errors) <= DELAY_LIMIT))
    share = within / len(long_nets)
    verdict = "PASS" if share >= SHARE_LIMIT else "FAIL"
    print(f"RC AGREEMENT {verdict} net delay: {within} of {len(long_nets)} nets longer than {LONG_UM:g} um within "
          f"{DELAY_LIMIT * 100:g}% ({share * 100:.1f}%), limit {SHARE_LIMIT * 100:g}%"
          + (f", {len(missing)} not comparable and counted as misses" if missing else ""))
    if verdict == "FAIL":
        misses.append("net delay")

    # What the misses have in common
    if compared:
        capacitance_errors = numpy.array([row.capacitance_error for row in compared])
        ports = [index for index, row in enumerate(compared) if row.driver_cell == "port"]
        print(f"  net delay, driver output to latest load: {percentiles(errors)}, "
              f"{int(numpy.sum(errors > DELAY_LIMIT))} estimated high and {int(numpy.sum(errors < -DELAY_LIMIT))} low")
        print(f"  wire capacitance: {percentiles(capacitance_errors)}, "
              f"{numpy.mean(numpy.abs(capacitance_errors) <= DELAY_LIMIT) * 100:.1f}% within {DELAY_LIMIT * 100:g}%")
        print(f"  driven by an input port: {len(ports)} nets, "
              f"{int(numpy.sum(numpy.abs(errors[ports]) <= DELAY_LIMIT))} within {DELAY_LIMIT * 100:g}%")
        print("  worst nets:")
        print(f"    {'net':<40} {'length um':>9} {'driver':<16} {'estimated ps':>12} {'extracted ps':>12} "
              f"{'error':>7} {'wire C':>7}  latest load")
        for index in numpy.argsort(-numpy.abs(errors))[:10]:
            row = compared[index]
            print(f"    {row.name[:40]:<40} {row.length:9.1f} {row.driver_cell[:16]:<16} {row.estimated_ns * 1e3:12.2f} "
                  f"{row.extracted_ns * 1e3:12.2f} {row.error * 100:+6.1f}% {row.capacitance_error * 100:+6.1f}%  "
                  f"{row.load}")
    for name in missing[:5]:
        print(f"    {name}: no load shared with {options.global_route.name}, or no extracted delay")

    if misses:
        print(f"RC AGREEMENT FAIL: {', '.join(misses)}")
        sys.exit(2)
    print("RC AGREEMENT PASS")


if __name__ == "__main__":
    main()
