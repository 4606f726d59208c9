#!/usr/bin/env python3
# ==================================================================
# scan_sim.py
# Scan shift simulation of stitched netlists
# ==================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MACROS = ["512x32", "512x64", "256x64"]


class ScanError(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-30:]
        raise ScanError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def need(path, what):
    if not Path(path).is_file():
        raise ScanError(f"{what} {path} is missing")


def read_chains(path):
    """Chain lines and flop lines of a chain file from flow/dft/scan_stitch.tcl."""
    chains = {}
    flops = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("design "):
            continue
        match = re.match(r"chain (\d+) clock (\w+) length (\d+) own (\d+)( block (\S+) (\d+) (\d+))?$", line)
        if match:
            chains[int(match[1])] = {"clock": match[2], "length": int(match[3]), "own": int(match[4])}
            continue
        match = re.match(r"flop (\d+) (\d+) (\S+)$", line)
        if match:
            flops.setdefault(int(match[1]), []).append(match[3])
            continue
        raise ScanError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise ScanError(f"{path} lists no chain")
    for index, chain in chains.items():
        if len(flops.get(index, [])) != chain["own"]:
            raise ScanError(f"{path}: chain {index} lists {len(flops.get(index, []))} flops, not {chain['own']}")
    return chains, flops


def write_netlist(database, netlist, log):
    need(database, "database")
    env = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "1",
         str(ROOT / "flow/dft/scan_netlist.tcl")], log, env)
    need(netlist, "netlist")


def break_link(netlist, instance):
    """Ties SCD of one flop low in a netlist, a broken link in its chain."""
    name = instance.replace("\\", "")
    text = Path(netlist).read_text()
    written = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
    found = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if not found:
        raise ScanError(f"flop {name} not found in {netlist}")
    start = found.start()
    end = text.index(");", start)
    statement = text[start:end]
    broken, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", statement)
    if count != 1:
        raise ScanError(f"flop {name} has {count} SCD connections in {netlist}")
    Path(netlist).write_text(text[:start] + broken + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--db", required=True, help="stitched database of the level")
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--lane-db", help="stitched lane database linked into the top")
    parser.add_argument("--lane-chains", help="the lane's chain file, checked against the top's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--extra", type=int, default=200, help="shifts beyond the longest chain")
    parser.add_argument("--break-link", type=int, metavar="CHAIN",
                        help="tie SCD of the middle flop of this chain low in the copied netlist")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT", "")
    start = time.time()

    # Chains and netlists
    need(args.chains, "chain file")
    chains, flops = read_chains(args.chains)
    netlists = []
    netlist = work / ("fulnek_lane.v" if args.level == "lane" else "fulnek.v")
    write_netlist(args.db, netlist, work / "netlist.log")
    netlists.append(netlist)
    if args.level == "top":
        if not args.lane_db or not args.lane_chains:
            raise ScanError("the top needs --lane-db and --lane-chains")
        need(args.lane_chains, "lane chain file")
        lane_chains, _ = read_chains(args.lane_chains)
        for index, chain in chains.items():
            if index < 16:
                expected = chain["own"] + lane_chains[index % 4]["length"]
                if expected != chain["length"]:
                    raise ScanError(f"chain {index}: {chain['length']} in the top's file, "
                                    f"{expected} with the lane's chain {index % 4}")
        lane_netlist = work / "fulnek_lane.v"
        write_netlist(args.lane_db, lane_netlist, work / "lane_netlist.log")
        netlists.append(lane_netlist)
    if args.break_link is not None:
        victims = flops.get(args.break_link, [])
        if not victims:
            raise ScanError(f"chain {args.break_link} has no own flop to break")
        victim = victims[len(victims) // 2]
        break_link(netlist, victim)
        print(f"Broken link: SCD of {victim} (chain {args.break_link}) tied low")

    # Cell models from the Liberty; the clock gate has no function there
    liberty = Path(pdk) / STDCELL_LIBERTY
    need(liberty, "Liberty")
    cells = work / "sg13g2_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        work / "cells.log")
    need(cells, "cell models")

    sources = [Path(pdk) / SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sources += [Path(pdk) / SRAM_MODELS / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAM_MACROS]
    sources += [ROOT / "tb/models/sg13g2_slgcp_1.v", cells] + netlists
    sources += [ROOT / "tb/scan/fulnek_scan_shift.sv"]
    bench = "fulnek_lane_scan_tb" if args.level == "lane" else "fulnek_scan_tb"
    sources += [ROOT / f"tb/scan/{bench}.sv"]
    for source in sources:
        need(source, "source")

    # Build and run
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", bench, "-Mdir", str(objects), "-o", bench,
         "-j", str(args.threads), "--threads", "1"] + [str(source) for source in sources],
        work / "build.log")
    built = time.time()
    plusargs = [f"+length_{index}={chain['length']}" for index, chain in sorted(chains.items())]
    plusargs.append(f"+extra={args.extra}")
    log = work / "run.log"
    with open(log, "w") as stream:
        result = subprocess.run([str(objects / bench)] + plusargs, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=1800)
    output = log.read_text(errors="replace").splitlines()

    # Judgement: one passing line per chain of the file, then SCAN PASS
    seen = {}
    for line in output:
        match = re.match(r"chain +(\d+) +(\w+) +length +(\d+) +measured +(-?\d+) .* (PASS|FAIL)$", line)
        if match:
            print(line)
            seen[int(match[1])] = match[5]
    missing = sorted(set(chains) - set(seen))
    failed = sorted(index for index, verdict in seen.items() if verdict != "PASS")
    closing = [line for line in output if line.strip() and not line.startswith("- ")]
    verdict = closing[-1].strip() if closing else ""
    for line in output:
        if re.search(r"%Error|%Fatal|SCAN FAIL:", line):
            print(line)
    good = (result.returncode == 0 and not missing and not failed and verdict.startswith("SCAN PASS")
            and not any("SCAN FAIL:" in line for line in output))
    print(f"{args.level}: {len(seen) - len(failed)} chains shifted, {len(failed)} failed, "
          f"{len(missing)} missing; build {built - start:.0f} s, run {time.time() - built:.0f} s")
    if missing:
        print(f"{args.level}: no result for chains {missing}")
    print(f"scan-sim {args.level}: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan-sim: FAIL: {error}")
        sys.exit(1)
