#!/usr/bin/env python3
# ==================================================================
# long_net_probe.py
# What separates the long nets outside the delay agreement from those inside
# ==================================================================

# Reads the work folder that `make rc-agreement` left for one level
# (delays_extracted.tsv, delays_estimated.tsv, extracted_nominal.spef), the
# routed database and the synthesized netlist of the same run. For every
# net that the agreement judges, it writes one row to NETS.tsv: the net
# delay error, the wire capacitance error, the driver cell and its drive
# strength, whether the driver was inserted or resized by repair, the
# routed length and its share on each layer, and the coupling share of the
# extracted capacitance, with the one neighbour that couples most. It
# then prints, for each of these, the share of nets within the limit in
# bins, and how well the figure alone separates the misses from the rest
# (the area under the ROC curve: 0.5 is none, 1.0 or 0.0 is full).
#
# With --check-drivers it also judges the flow's driver rule: no net routed
# over 200 um may be driven by the kit's smallest drive strength. The rule
# covers the agreement's long nets and every other net that the routed
# database itself routes over 200 um or more (the new nets of an ECO, which
# the base's global route lacks), and a long net without a driver fails.
# Exit status 2 means the rule is broken; 1 means a missing or unreadable
# input.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

from rc_agreement import DELAY_LIMIT, LONG_UM, compare_nets, read_delays
from rc_fit import HERE, plain, run_openroad

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Names that the resizer and the flow's hooks give to the buffers they insert
INSERTED = re.compile(r"^(place|wire|max_length|max_cap|fanout|rebuffer|split|load_slew|sram_out_|eco_|input|output|long_place_|long_cts_)\d")


def coupling(path):
    """{net: (total pF, coupling pF, strongest neighbour, its pF)} from an extracted SPEF."""
    text = Path(path).read_text(errors="replace")
    unit = re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(PF|FF)", text, re.M)
    if not unit:
        sys.exit(f"long_net_probe.py: {path} has no C_UNIT line")
    scale = float(unit[1]) * (1e-3 if unit[2] == "FF" else 1.0)
    head = text[:text.find("*D_NET")]
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", head, re.M))
    result = {}
    for match in re.finditer(r"^\*D_NET\s+(\S+)\s+(\S+)\s*$(.*?)^\*END", text, re.M | re.S):
        key = match[1]
        own = key[1:] if key.startswith("*") else None
        name = plain(names.get(own, key))
        caps = match[3].split("*CAP", 1)
        coupled = 0.0
        neighbours = defaultdict(float)
        if len(caps) == 2:
            for line in caps[1].split("*RES", 1)[0].splitlines():
                fields = line.split()
                if len(fields) == 4:
                    value = float(fields[3]) * scale
                    coupled += value
                    other = fields[2] if fields[1].split(":")[0][1:] == own else fields[1]
                    other_key = other.split(":")[0]
                    other_name = names.get(other_key[1:], other_key) if other_key.startswith("*") else other_key
                    neighbours[plain(other_name)] += value
        strongest = max(neighbours.items(), key=lambda item: item[1]) if neighbours else ("", 0.0)
        result[name] = (float(match[2]) * scale, coupled, *strongest)
    if not result:
        sys.exit(f"long_net_probe.py: {path} has no *D_NET section")
    return result


def netlist_masters(path):
    """{instance: master} from a structural Verilog netlist."""
    text = Path(path).read_text(errors="replace")
    masters = {}
    for master, instance in re.findall(r"^\s*(sg13g2_\w+|RM_\w+|fulnek_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        masters[plain(instance.lstrip("\\"))] = master
    if not masters:
        sys.exit(f"long_net_probe.py: {path} names no cell instance")
    return masters


def strength(master):
    found = re.search(r"_(\d+)$", master)
    return int(found[1]) if found else 0


def kind(master):
    if master == "PORT":
        return "port"
    if master.startswith("RM_"):
        return "SRAM"
    if master.startswith("fulnek_"):
        return "lane"
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "buffer"
    if re.match(r"sg13g2_s?df|sg13g2_dl", master):
        return "flop"
    return "logic"


def auc(feature, miss):
    """Probability that a miss has a larger value than a net within the limit (ties count half)."""
    feature = numpy.asarray(feature, dtype=float)
    miss = numpy.asarray(miss, dtype=bool)
    if miss.all() or not miss.any():
        return float("nan")
    order = numpy.argsort(feature, kind="mergesort")
    ranks = numpy.empty(len(feature))
    sorted_values = feature[order]
    position = 0
    while position < len(feature):
        end = position
        while end + 1 < len(feature) and sorted_values[end + 1] == sorted_values[position]:
            end += 1
        ranks[order[position:end + 1]] = (position + end) / 2.0 + 1.0
        position = end + 1
    count = miss.sum()
    return float((ranks[miss].sum() - count * (count + 1) / 2.0) / (count * (~miss).sum()))


def table(title, rows, key, bins, labels):
    """One binned table: nets, within the limit, share, median error."""
    print(f"\n{title}")
    print(f"  {'bin':<22} {'nets':>6} {'within':>7} {'share':>7} {'median error':>13} {'median |error|':>15}")
    for low, high, label in zip(bins[:-1], bins[1:], labels):
        chosen = [row for row in rows if low <= row[key] < high]
        if not chosen:
            print(f"  {label:<22} {0:6d}")
            continue
        errors = numpy.array([row["error"] for row in chosen])
        within = int(numpy.sum(numpy.abs(errors) <= DELAY_LIMIT))
        print(f"  {label:<22} {len(chosen):6d} {within:7d} {within / len(chosen) * 100:6.1f}% "
              f"{numpy.median(errors) * 100:+12.1f}% {numpy.median(numpy.abs(errors)) * 100:14.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Features of the long nets against their net delay error")
    parser.add_argument("--agreement", type=Path, required=True, help="work folder of make rc-agreement for one level")
    parser.add_argument("--routed", type=Path, required=True, help="routed database that the agreement read")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist of the same run")
    parser.add_argument("--out", type=Path, required=True, help="per-net table to write (TSV)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--check-drivers", action="store_true",
                        help="fail (exit 2) if a net routed over the long-net length has a driver of the smallest drive strength")
    parser.add_argument("--fault", choices=["weak_below_8"],
                        help="count every drive strength below 8 as weak, to show the driver check fails")
    options = parser.parse_args()

    inputs = [options.agreement / name for name in ("delays_extracted.tsv", "delays_estimated.tsv",
                                                    "extracted_nominal.spef")]
    for path in [*inputs, options.routed, options.netlist]:
        if not path.is_file():
            sys.exit(f"long_net_probe.py: {path} is missing")
    extracted = read_delays(inputs[0])
    estimated = read_delays(inputs[1])
    long_nets, compared, missing = compare_nets(extracted, estimated)
    if not compared:
        sys.exit("long_net_probe.py: no long net could be compared")

    # Driver and layers from the routed database, for the agreement's long
    # nets and the database's own
    options.out.parent.mkdir(parents=True, exist_ok=True)
    listing = options.out.with_suffix(".nets")
    layers_table = options.out.with_suffix(".layers.tsv")
    listing.write_text("".join(f"{name}\n" for name in long_nets))
    run_openroad(HERE / "long_net_probe.tcl", options.out.with_suffix(".openroad.log"), options.threads,
                 PROBE_ODB=options.routed.resolve(), PROBE_NETS=listing.resolve(), PROBE_OUT=layers_table.resolve(),
                 PROBE_LONG_UM=LONG_UM)
    routed = {}
    with open(layers_table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "driver", "master", *ROUTING_LAYERS]:
            sys.exit(f"long_net_probe.py: {layers_table} has an unknown header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            routed[plain(fields[0])] = (plain(fields[1]), fields[2], dict(zip(ROUTING_LAYERS, map(float, fields[3:]))))
    caps = coupling(inputs[2])
    synthesized = netlist_masters(options.netlist)

    lengths_by_plain = {plain(name): net.length for name, net in extracted.items()}
    rows = []
    for compared_row in compared:
        name = compared_row.name
        if plain(name) not in routed or plain(name) not in caps:
            sys.exit(f"long_net_probe.py: net {name} is missing from the routed database or the SPEF")
        driver, master, lengths = routed[plain(name)]
        total_length = sum(lengths.values())
        total, coupled, neighbour, neighbour_pf = caps[plain(name)]
        if driver not in synthesized or INSERTED.match(driver):
            repair = "inserted"
        elif strength(synthesized[driver]) != strength(master):
            repair = "resized"
        else:
            repair = "none"
        neighbour_length = lengths_by_plain.get(neighbour, 0.0)
        rows.append({
            "net": name, "error": compared_row.error, "capacitance_error": compared_row.capacitance_error,
            "estimated_ns": compared_row.estimated_ns, "extracted_ns": compared_row.extracted_ns,
            "driver": driver, "master": master,
            "kind": kind(master), "strength": strength(master), "repair": repair,
            "length_um": compared_row.length,
            "upper_share": (lengths["Metal4"] + lengths["Metal5"]) / total_length if total_length else 0.0,
            **{f"{layer}_share": lengths[layer] / total_length if total_length else 0.0 for layer in ROUTING_LAYERS},
            "total_ff": total * 1e3, "coupling_share": coupled / total if total else 0.0,
            "neighbour": neighbour, "neighbour_share": neighbour_pf / total if total else 0.0,
            "neighbour_long": 1.0 if neighbour_length > LONG_UM else 0.0,
            "weak": 1.0 if strength(master) == 1 else 0.0,
        })

    columns = ["net", "error", "capacitance_error", "estimated_ns", "extracted_ns", "driver", "master", "kind",
               "strength", "repair", "length_um", "upper_share", *[f"{layer}_share" for layer in ROUTING_LAYERS],
               "total_ff", "coupling_share", "neighbour", "neighbour_share", "neighbour_long"]
    with open(options.out, "w") as handle:
        handle.write("# Generated by flow/techsetup/long_net_probe.py; do not edit\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(f"{row[column]:.4f}" if isinstance(row[column], float) else str(row[column])
                                   for column in columns) + "\n")

    errors = numpy.array([row["error"] for row in rows])
    miss = numpy.abs(errors) > DELAY_LIMIT
    print(f"PROBE {options.routed}: {len(rows)} long nets compared of {len(long_nets)} judged "
          f"({len(missing)} not comparable); "
          f"{int((~miss).sum())} within {DELAY_LIMIT * 100:g}%, {int(miss.sum())} outside "
          f"({int(numpy.sum(errors < -DELAY_LIMIT))} estimated low, {int(numpy.sum(errors > DELAY_LIMIT))} high)")

    print("\nDriver kind and drive strength")
    print(f"  {'driver':<22} {'nets':>6} {'within':>7} {'share':>7} {'median error':>13} {'median |error|':>15}")
    groups = defaultdict(list)
    for row in rows:
        groups[(row["kind"], row["strength"])].append(row)
    for (group_kind, group_strength), chosen in sorted(groups.items()):
        group_errors = numpy.array([row["error"] for row in chosen])
        within = int(numpy.sum(numpy.abs(group_errors) <= DELAY_LIMIT))
        label = f"{group_kind} x{group_strength}" if group_strength else group_kind
        print(f"  {label:<22} {len(chosen):6d} {within:7d} {within / len(chosen) * 100:6.1f}% "
              f"{numpy.median(group_errors) * 100:+12.1f}% {numpy.median(numpy.abs(group_errors)) * 100:14.1f}%")

    print("\nRepair of the driver")
    for state in ("none", "resized", "inserted"):
        chosen = [row for row in rows if row["repair"] == state]
        if chosen:
            group_errors = numpy.array([row["error"] for row in chosen])
            within = int(numpy.sum(numpy.abs(group_errors) <= DELAY_LIMIT))
            print(f"  {state:<22} {len(chosen):6d} {within:7d} {within / len(chosen) * 100:6.1f}% "
                  f"{numpy.median(group_errors) * 100:+12.1f}%")

    table("Routed length (um)", rows, "length_um", [200, 300, 400, 500, 700, 1e9],
          ["200 to 300", "300 to 400", "400 to 500", "500 to 700", "700 and over"])
    table("Share of the length on Metal4 and Metal5", rows, "upper_share", [0, 0.25, 0.5, 0.75, 1.01],
          ["under 25%", "25 to 50%", "50 to 75%", "75% and over"])
    table("Coupling share of the extracted capacitance", rows, "coupling_share", [0, 0.4, 0.5, 0.6, 1.01],
          ["under 40%", "40 to 50%", "50 to 60%", "60% and over"])
    table("Largest coupling to one neighbour, share of the net's capacitance", rows, "neighbour_share",
          [0, 0.05, 0.1, 0.2, 1.01], ["under 5%", "5 to 10%", "10 to 20%", "20% and over"])
    table("That neighbour is itself a long net", rows, "neighbour_long", [0, 0.5, 2], ["no", "yes"])

    print("\nSeparation of the misses by each figure alone (area under the ROC curve)")
    for key in ("strength", "weak", "length_um", "upper_share", "Metal2_share", "Metal3_share", "Metal4_share",
                "Metal5_share", "coupling_share", "neighbour_share", "neighbour_long", "total_ff"):
        value = auc([row[key] for row in rows], miss)
        print(f"  {key:<22} {value:.3f}")
    inserted = numpy.array([row["repair"] != "none" for row in rows], dtype=float)
    print(f"  {'repaired':<22} {auc(inserted, miss):.3f}")
    print(f"\nPROBE table {options.out}")

    # Driver rule: no net routed over LONG_UM driven by the smallest drive
    # strength, over the agreement's long nets and the database's own
    if options.check_drivers:
        weakest = 7 if options.fault else 1
        if options.fault:
            print("FAULT: every drive strength below 8 counts as weak")
        agreed = [plain(name) for name in long_nets]
        known = set(agreed)
        database_only = sorted(set(routed) - known)
        judged = agreed + database_only
        print(f"LONG NET COUNT: {len(agreed)} judged from the agreement's extraction ({len(compared)} compared, "
              f"{len(missing)} not comparable), {len(database_only)} only "
              f"from the routed database {options.routed.name}")
        weak = sorted((name, routed[name][1]) for name in judged if 0 < strength(routed[name][1]) <= weakest)
        undriven = sorted(name for name in judged if not routed[name][0])
        verdict = "FAIL" if weak or undriven else "PASS"
        print(f"LONG NET DRIVERS {verdict}: {len(weak)} of {len(judged)} nets routed over {LONG_UM:g} um "
              f"driven by a cell of drive strength {weakest} or less"
              + (f", {len(undriven)} without a driver and counted as misses" if undriven else ""))
        for name, master in weak[:10]:
            print(f"    {name} {master}{'' if name in known else ' (database only)'}")
        for name in undriven[:10]:
            print(f"    {name} has no driver in {options.routed.name}")
        if weak or undriven:
            sys.exit(2)


if __name__ == "__main__":
    main()
