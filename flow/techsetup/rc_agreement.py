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

import numpy

from rc_fit import HERE, extract, run_openroad

# The specification's limits
WNS_LIMIT_NS = 0.26
DELAY_LIMIT = 0.10
SHARE_LIMIT = 0.90
LONG_UM = 200.0

# Sign-off extracts with nominal rules and scales their capacitance by
# 1.12 at the slow corner (maximum RC)
SIGNOFF_SLOW_SCALE = 1.12

# The fault doubles every layer's and via's RC in the estimate
FAULT_SCALE = 2.0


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


def read_delays(delays):
    """{net: (length, {load: (driver ns or None, wire ns)})} from a table of rc_timing.tcl."""
    nets = {}
    with open(delays) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "length_um", "driver", "load", "driver_ns", "wire_ns"]:
            sys.exit(f"rc_agreement.py: {delays} has an unknown header {header}")
        for line in handle:
            name, length, _, load, driver, wire = line.rstrip("\n").split("\t")
            entry = nets.setdefault(name, (float(length), {}))
            entry[1][load] = (float(driver) if driver else None, float(wire))
    if not nets:
        sys.exit(f"rc_agreement.py: {delays} holds no net")
    return nets


def timing(odb, parasitics, options, work, label, **variables):
    """WNS and {net: (length, {load: (driver ns or None, wire ns)})} from one timing session."""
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


def compare_stages(extracted, estimated):
    """Long nets and their stage delays, extracted against estimated.

    The stage delay of a net is its driver's worst arc plus the wire delay
    to a load. The worst load is taken from the extraction, among the loads
    that both databases share. Returns the long nets, the compared rows
    (name, length, worst load, estimated stage, extracted stage, estimated
    wire, extracted wire), the nets with no comparable load, and the nets
    whose driver has no arc.
    """
    long_nets = sorted(name for name, (length, _) in extracted.items() if length > LONG_UM)
    compared, missing, unarced = [], [], []
    for name in long_nets:
        length, loads = extracted[name]
        other = estimated.get(name, (0.0, {}))[1]
        shared = [load for load in loads if load in other]
        if any(loads[load][0] is None for load in loads):
            unarced.append(name)
            continue
        if not shared or any(other[load][0] is None for load in shared):
            missing.append(name)
            continue
        worst = max(shared, key=lambda load: loads[load][0] + loads[load][1])
        stage_extracted = loads[worst][0] + loads[worst][1]
        stage_estimated = other[worst][0] + other[worst][1]
        compared.append((name, length, worst, stage_estimated, stage_extracted,
                         other[worst][1], loads[worst][1]))
    return long_nets, compared, missing, unarced


def main():
    parser = argparse.ArgumentParser(description="Agreement of the global-route estimate with extraction")
    parser.add_argument("--routed", type=Path, required=True, help="routed database (6_final.odb)")
    parser.add_argument("--global-route", type=Path, required=True, help="global-routed database of the same run")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty of the cells and macros")
    parser.add_argument("--sdc", type=Path, required=True, help="functional-mode SDC")
    parser.add_argument("--rc", type=Path, required=True, help="the technology set-up's rc_layers.tcl")
    parser.add_argument("--work", type=Path, required=True, help="folder for SPEF files, tables and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault", choices=["scaled_rc"],
                        help=f"estimate with every RC value times {FAULT_SCALE:g}, to show the check fails")
    options = parser.parse_args()

    for path in (options.routed, options.global_route, options.sdc, options.rc, *map(Path, options.liberty)):
        if not path.is_file():
            sys.exit(f"rc_agreement.py: {path} is missing")
    options.work.mkdir(parents=True, exist_ok=True)
    fault_scale = FAULT_SCALE if options.fault else 1.0
    if options.fault:
        print(f"FAULT: the estimate has every layer's, via's and coupling RC value times {FAULT_SCALE:g}")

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
                                                     RC_FAULT_SCALE=fault_scale)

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
    long_nets, compared, missing, unarced = compare_stages(extracted, estimated)
    if not long_nets:
        sys.exit(f"rc_agreement.py: no net of {options.routed.name} is longer than {LONG_UM:g} um, "
                 "so the delay agreement cannot be judged")
    if unarced:
        print(f"note: {len(unarced)} long nets are driven by an input port or a tie cell, which has no arc "
              f"in the lane, and are left out: {', '.join(unarced[:6])}{' ...' if len(unarced) > 6 else ''}")
    judged = len(long_nets) - len(unarced)
    errors = numpy.array([estimate / extracted_delay - 1.0 for _, _, _, estimate, extracted_delay, _, _ in compared])
    within = int(numpy.sum(numpy.abs(errors) <= DELAY_LIMIT))
    share = within / judged if judged else 0.0
    verdict = "PASS" if judged and share >= SHARE_LIMIT else "FAIL"
    print(f"RC AGREEMENT {verdict} net delay: {within} of {judged} nets longer than {LONG_UM:g} um within "
          f"{DELAY_LIMIT * 100:g}% ({share * 100:.1f}%), limit {SHARE_LIMIT * 100:g}%"
          + (f", {len(missing)} not comparable and counted as misses" if missing else ""))
    if verdict == "FAIL":
        misses.append("net delay")

    if compared:
        wire_errors = numpy.array([wire_estimated / wire_extracted - 1.0 if wire_extracted > 0 else 0.0
                                   for *_, wire_estimated, wire_extracted in compared])
        print(f"  stage delay error: median {numpy.median(errors) * 100:+.1f}%, "
              f"5th to 95th percentile {numpy.percentile(errors, 5) * 100:+.1f}% to {numpy.percentile(errors, 95) * 100:+.1f}%")
        print(f"  wire delay alone (not judged): median error {numpy.median(wire_errors) * 100:+.1f}%, "
              f"{numpy.mean(numpy.abs(wire_errors) <= DELAY_LIMIT) * 100:.1f}% within {DELAY_LIMIT * 100:g}%")
        print(f"  worst nets:")
        print(f"    {'net':<48} {'length um':>9} {'estimated':>9} {'extracted':>9} {'error':>7}  worst load")
        order = numpy.argsort(-numpy.abs(errors))
        for index in order[:10]:
            name, length, worst, stage_estimated, stage_extracted, _, _ = compared[index]
            print(f"    {name[:48]:<48} {length:9.1f} {stage_estimated:9.4f} {stage_extracted:9.4f} "
                  f"{errors[index] * 100:+6.1f}%  {worst}")
    for name in missing[:5]:
        print(f"    {name}: no shared load with a timed driver in {options.global_route.name}")

    if misses:
        print(f"RC AGREEMENT FAIL: {', '.join(misses)}")
        sys.exit(2)
    print("RC AGREEMENT PASS")


if __name__ == "__main__":
    main()
