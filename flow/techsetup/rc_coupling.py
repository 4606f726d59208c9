#!/usr/bin/env python3
# ==================================================================
# rc_coupling.py
# Coupling term of the global-route estimate, and its fit
# ==================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Layers that carry a coupling term. The others keep rc_layers.tcl's value.
COUPLED_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# Only nets with at least this much route segment length get the coupling
# term, and the fit is made on them. Shorter nets keep the per-layer table,
# which the fit does not cover.
COUPLED_MIN_UM = 200.0

# A route segment that crosses this many gcells or more counts towards the
# occupancy of the gcells it crosses
THROUGH_GCELLS = 3

# The pin term: the tool's estimate takes each pin to the centre of its
# gcell and joins gcells centre to centre, so a short net's estimate runs
# well over its routed wire (runs/RC3.rst, section 4). Each net's estimate
# loses the fitted capacitance per pin, but keeps at least this share of
# the tool's own total.
PIN_FLOOR = 0.3


def plain(name):
    """A SPEF or Tcl name without its escapes."""
    return re.sub(r"\\(.)", r"\1", name)


# ------------------------------------------------------------------
# Route usage
# ------------------------------------------------------------------

def read_usage(path):
    """Gcell grid, {layer: (direction, occupancy rows, capacity rows)} and {net: [(layer, box)]}.

    The occupancy of a gcell is the number of route segments that cross it
    and at least THROUGH_GCELLS - 1 more gcells along the layer, over its
    track capacity. Such segments become long parallel wires in detailed
    routing. The router's own usage, which also counts pin access and vias,
    followed the extracted capacitance less closely (runs/RC2.rst).
    """
    grid_x = grid_y = None
    layers, guides = {}, {}
    with open(path) as handle:
        for line in handle:
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "guide":
                net, layer, *box = rest.split(" ")
                guides.setdefault(plain(net), []).append((layer, *map(int, box)))
            elif kind == "cell":
                layer, index, row = rest.split(" ")
                cells, capacities = [], []
                for entry in row.split(","):
                    capacity, usage = map(float, entry.split("/"))
                    cells.append(usage / capacity if capacity > 0 else None)
                    capacities.append(capacity)
                layers[layer][1].append(cells)
                layers[layer][2].append(capacities)
                if int(index) != len(layers[layer][1]) - 1:
                    sys.exit(f"rc_coupling.py: {path}: gcell column {index} of {layer} is out of order")
            elif kind == "layer":
                name, direction = rest.split(" ")
                layers[name] = (direction, [], [])
            elif kind == "grid_x":
                grid_x = [int(value) for value in rest.split(",")]
            elif kind == "grid_y":
                grid_y = [int(value) for value in rest.split(",")]
            else:
                sys.exit(f"rc_coupling.py: {path}: unknown line '{line.strip()[:60]}'")
    if not grid_x or not grid_y or not layers or not guides:
        sys.exit(f"rc_coupling.py: {path} lacks the grid, the layers or the guides")
    return grid_x, grid_y, through_occupancy(grid_x, grid_y, layers, guides), guides


def through_occupancy(grid_x, grid_y, layers, guides):
    counts = {layer: [[0] * len(grid_y) for _ in grid_x] for layer in layers}
    for items in guides.values():
        for layer, x_low, y_low, x_high, y_high in items:
            if layer not in layers:
                continue
            i_first, i_last = bisect.bisect_right(grid_x, x_low) - 1, bisect.bisect_right(grid_x, x_high - 1) - 1
            j_first, j_last = bisect.bisect_right(grid_y, y_low) - 1, bisect.bisect_right(grid_y, y_high - 1) - 1
            along = (j_last - j_first + 1) if layers[layer][0] == "VERTICAL" else (i_last - i_first + 1)
            if along >= THROUGH_GCELLS:
                for i in range(i_first, i_last + 1):
                    for j in range(j_first, j_last + 1):
                        counts[layer][i][j] += 1
    result = {}
    for layer, (direction, _, capacities) in layers.items():
        occupancy = [[counts[layer][i][j] / capacities[i][j] if capacities[i][j] > 0 else None
                      for j in range(len(grid_y))] for i in range(len(grid_x))]
        result[layer] = (direction, occupancy, capacities)
    return result


def coupling_lengths(usage, dbu):
    """{net: {layer: (segment length in um, sum over segments of length times gcell occupancy)}}.

    A guide spans the gcells of one route segment. The segment runs between
    the centres of its end gcells, and the occupancy is the mean over the
    gcells that have tracks on the layer.
    """
    grid_x, grid_y, layers, guides = usage

    def centres(grid, low, high):
        first = bisect.bisect_right(grid, low) - 1
        last = bisect.bisect_right(grid, high - 1) - 1
        return first, last

    def centre(grid, index, end):
        upper = grid[index + 1] if index + 1 < len(grid) else end
        return (grid[index] + upper) / 2

    end_x = grid_x[-1] + (grid_x[-1] - grid_x[-2])
    end_y = grid_y[-1] + (grid_y[-1] - grid_y[-2])
    result = {}
    for net, items in guides.items():
        lengths = {}
        for layer, x_low, y_low, x_high, y_high in items:
            if layer not in COUPLED_LAYERS or layer not in layers:
                continue
            direction, occupancy, _ = layers[layer]
            i_first, i_last = centres(grid_x, x_low, x_high)
            j_first, j_last = centres(grid_y, y_low, y_high)
            if direction == "VERTICAL":
                span = centre(grid_y, j_last, end_y) - centre(grid_y, j_first, end_y)
            else:
                span = centre(grid_x, i_last, end_x) - centre(grid_x, i_first, end_x)
            if span <= 0:
                continue
            values = [occupancy[i][j] for i in range(i_first, i_last + 1) for j in range(j_first, j_last + 1)
                      if occupancy[i][j] is not None]
            if values:
                segment, weighted = lengths.get(layer, (0.0, 0.0))
                lengths[layer] = (segment + span / dbu, weighted + span / dbu * sum(values) / len(values))
        result[net] = lengths
    return result


def mean_occupancy(lengths):
    """{layer: occupancy averaged over the length of every route segment on it}."""
    totals = {}
    for layers in lengths.values():
        for layer, (segment, weighted) in layers.items():
            length, sum_weighted = totals.get(layer, (0.0, 0.0))
            totals[layer] = (length + segment, sum_weighted + weighted)
    return {layer: weighted / length for layer, (length, weighted) in totals.items() if length > 0}


def read_table(path):
    """{layer: (ground pF/um, coupling pF/um)} from rc_coupling.csv, and the run it names.

    The row named ``pins`` holds the pin term in pF per pin as its first value.
    """
    values, run = {}, None
    for line in Path(path).read_text().splitlines():
        if line.startswith("# run:"):
            run = line.split(":", 1)[1].strip()
        if not line.strip() or line.startswith("#") or line.startswith("name,"):
            continue
        fields = line.split(",")
        if len(fields) != 3:
            sys.exit(f"rc_coupling.py: {path}: rows are name,ground_capacitance,coupling_capacitance")
        values[fields[0]] = (float(fields[1]), float(fields[2]))
    if not values or not run or "pins" not in values:
        sys.exit(f"rc_coupling.py: {path} holds no layer or no pins row, or names no run")
    return values, run


# ------------------------------------------------------------------
# Scale: the tool's estimate plus each net's coupling
# ------------------------------------------------------------------

def table_capacitance(path=HERE / "rc_layers.tcl"):
    """{layer: nominal pF/um} of the per-layer table."""
    values = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and re.match(r"^(Metal|TopMetal)\d$", fields[0]):
            values[fields[0]] = float(fields[2])
    if not values:
        sys.exit(f"rc_coupling.py: {path} holds no layer table")
    return values


def scale_spef(options):
    table, _ = read_table(options.table)
    access = table.pop("pins")[0] * options.scale
    usage = read_usage(options.usage)
    lengths = coupling_lengths(usage, options.dbu)
    layer_table = table_capacitance()
    if set(COUPLED_LAYERS) - set(table) or set(COUPLED_LAYERS) - set(layer_table):
        sys.exit(f"rc_coupling.py: {options.table} or rc_layers.tcl lacks one of {COUPLED_LAYERS}")
    long_nets = {name for name, routed in lengths.items()
                 if sum(segment for segment, _ in routed.values()) >= COUPLED_MIN_UM}
    text = options.spef.read_text(errors="replace")
    if "*C_UNIT 1 PF" not in text:
        sys.exit(f"rc_coupling.py: {options.spef} is not in pF")

    # The tool's SPEF leaves the capacitance at pin nodes out of the *CAP
    # list, though its total holds it. Read back, that made every stage 2 to
    # 5% fast (lane run L15: 0.24 ns on the worst path), so the remainder is
    # spread over the net's pins again.
    nets, changed, added, restored, removed, floored = 0, 0, 0.0, 0.0, 0.0, 0
    lost = []
    out, position = [], 0
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END\n", text, re.M | re.S):
        name = plain(match[1])
        body = match[3]
        caps = re.search(r"^\*CAP\n(.*?)(?=^\*RES|\Z)", body, re.M | re.S)
        pins = re.findall(r"^\*[IP] (\S+) ", body, re.M)
        if not caps or not pins:
            continue
        rows = [row.split() for row in caps[1].splitlines() if row.strip()]
        if any(len(row) != 3 for row in rows):
            sys.exit(f"rc_coupling.py: net {name} of {options.spef} has a coupling capacitance, which no estimate writes")
        wire = sum(float(row[-1]) for row in rows)
        total = float(match[2])
        missing = max(total - wire, 0.0)
        rows += [[pin, f"{missing / len(pins):.6g}"] for pin in pins] if missing > 0 else []
        routed = lengths.get(name, {})
        extra = 0.0
        if name in long_nets:
            long_nets.discard(name)
            extra = sum((table[layer][0] - layer_table[layer]) * segment + table[layer][1] * weighted
                        for layer, (segment, weighted) in routed.items() if layer in table) * options.scale
            # The tool rebuilds routes from the guides, and can lose a segment
            # that the router laid in another gcell row than its ends (top run
            # T19: clk_trunk_north_4_out kept 2.3 fF of its 518 um Metal5 trunk).
            # Such a net gets its guides' segments at the table's value first.
            segments = sum(layer_table[layer] * segment for layer, (segment, _) in routed.items()
                           if layer in table) * options.scale
            if total < 0.5 * segments:
                extra += segments
                lost.append(name)
        if total <= 0:
            continue
        if total + extra <= 0:
            sys.exit(f"rc_coupling.py: net {name} would get a negative wire capacitance")
        pin_term = access * len(pins)
        if total + extra - pin_term < PIN_FLOOR * total:
            pin_term = max(total + extra - PIN_FLOOR * total, 0.0)
            floored += 1
        removed += pin_term
        extra -= pin_term
        factor = 1.0 + extra / total
        scaled = "".join(f"{number} {' '.join(row[-2:-1])} {float(row[-1]) * factor:.6g}\n"
                         for number, row in enumerate(rows, start=1))
        body = body[:caps.start(1)] + scaled + body[caps.end(1):]
        out.append(text[position:match.start()])
        out.append(f"*D_NET {match[1]} {total + extra:.6g}\n{body}*END\n")
        position = match.end()
        nets += 1
        changed += extra + pin_term != 0
        added += extra + pin_term
        restored += missing
    out.append(text[position:])
    if long_nets:
        sys.exit(f"rc_coupling.py: {len(long_nets)} long nets of the route are not in {options.spef}, "
                 f"for example {sorted(long_nets)[0]}")
    if nets == 0:
        sys.exit(f"rc_coupling.py: {options.spef} holds no net with capacitance")
    options.out.write_text("".join(out))
    if lost:
        print(f"rc_coupling.py: {len(lost)} long nets had under half their guides' segments in the tool's estimate "
              f"and got them at the table's value: {', '.join(lost[:6])}{' ...' if len(lost) > 6 else ''}")
    print(f"rc_coupling.py: {changed} nets of {options.spef.name} moved by {added * 1e3:+.1f} fF in all from "
          f"the per-layer table (scale {options.scale:g}), {restored * 1e3:.1f} fF put back at pins, "
          f"pin term {access * 1e3:.3f} fF a pin took {removed * 1e3:.1f} fF from {nets} nets "
          f"({floored} held at {PIN_FLOOR:g} of their total), written to {options.out.name}")


# ------------------------------------------------------------------
# Fit: ground and coupling values per layer against extraction
# ------------------------------------------------------------------

def pin_counts(path):
    """{net: number of pins} from a SPEF's *CONN sections."""
    text = Path(path).read_text(errors="replace")
    counts = {plain(match[1]): len(re.findall(r"^\*[IP] ", match[2], re.M))
              for match in re.finditer(r"^\*D_NET (\S+) \S+\n(.*?)^\*(?:CAP|RES|END)", text, re.M | re.S)}
    if not counts:
        sys.exit(f"rc_coupling.py: {path} has no *D_NET section")
    return counts


def bounds():
    """{layer: ((ground low, ground high), (coupling low, coupling high))} from the extraction rules, in pF/um.

    An isolated wire over the substrate gives the least ground value, and an
    isolated wire between full planes on the layers below and above gives
    the most. The coupling term at full occupancy may add up to the value
    with neighbours at minimum spacing on both sides.
    """
    from rc_layers import RULES, TECH_LEF, context, expand, per_side, read_lef, read_rules
    routing, _ = read_lef(expand(TECH_LEF))
    tables = read_rules(expand(RULES))
    count = max(layer for layer, _ in tables)
    result = {}
    for number, (name, (pitch, width)) in enumerate(routing.items(), start=1):
        if name not in COUPLED_LAYERS:
            continue
        sandwich = tables[(number, context(number, count))]
        substrate = tables[(number, "OVER 0")]
        isolated_low = 2 * per_side(substrate, 1e3)
        isolated_high = 2 * per_side(sandwich, 1e3)
        minimum = 2 * per_side(sandwich, pitch - width)
        result[name] = ((isolated_low, isolated_high), (0.0, minimum - isolated_low))
    return result


def fit(options):
    import numpy
    from rc_fit import extract, read_spef, run_openroad, solve

    for path in (options.routed, options.global_route, *map(Path, options.liberty)):
        if not Path(path).is_file():
            sys.exit(f"rc_coupling.py: {path} is missing")
    probes = options.work / "probe"
    probes.mkdir(parents=True, exist_ok=True)
    extracted_spef = options.work / "extracted_nominal.spef"
    extract(options.routed, extracted_spef, options.work / "extract.log", options.threads)
    log = run_openroad(HERE / "rc_probe.tcl", options.work / "probe.log", options.threads,
                       RC_ODB=options.global_route, RC_LIBERTY=" ".join(options.liberty), RC_PROBE_DIR=probes,
                       RC_USAGE=options.work / "usage.txt")
    layers = re.search(r"^RC_PROBE layers (.*)$", log, re.M)[1].split()
    dbu = float(re.search(r"^RC_PROBE dbu (\S+)$", log, re.M)[1])

    extracted = read_spef(extracted_spef)
    probed = {name: read_spef(probes / f"{name}.spef") for name in layers}
    coupled = coupling_lengths(read_usage(options.work / "usage.txt"), dbu)
    nets = sorted(name for name in extracted if extracted[name][0] > 0 and name in coupled
                  and sum(segment for segment, _ in coupled[name].values()) >= COUPLED_MIN_UM)
    if len(nets) < 100:
        sys.exit(f"rc_coupling.py: only {len(nets)} nets over {COUPLED_MIN_UM:g} um are in both the extraction and the route")

    kit = {}
    for line in (HERE / "rc_layers.tcl").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in layers:
            kit[fields[0]] = float(fields[2])
    if set(kit) != set(layers):
        sys.exit(f"rc_coupling.py: rc_layers.tcl gives no capacitance for {sorted(set(layers) - set(kit))}")

    # Pin term, fitted first on the short nets, which keep the per-layer table
    pins = pin_counts(probes / f"{layers[0]}.spef")
    grid = read_usage(options.work / "usage.txt")[0]
    gcell = (grid[1] - grid[0]) / dbu
    pin_high = gcell * kit["Metal2"]
    short = sorted(name for name in extracted if extracted[name][0] > 0 and pins.get(name, 0) >= 2
                   and sum(segment for segment, _ in coupled.get(name, {}).values()) < COUPLED_MIN_UM)
    if len(short) < 100:
        sys.exit(f"rc_coupling.py: only {len(short)} nets under {COUPLED_MIN_UM:g} um are in both the extraction and the route")
    short_table = numpy.array([sum(probed[layer].get(net, (0, 0))[0] * kit[layer] for layer in layers) for net in short])
    short_pins = numpy.array([pins[net] for net in short], dtype=float)
    short_target = numpy.array([extracted[net][0] for net in short])
    access = float(numpy.clip(short_pins @ (short_table - short_target) / (short_pins @ short_pins), 0.0, pin_high))
    short_estimate = numpy.maximum(short_table - access * short_pins, PIN_FLOOR * short_table)

    fitted = [layer for layer in COUPLED_LAYERS if layer in layers]
    others = [layer for layer in layers if layer not in fitted]
    length = numpy.array([[probed[layer].get(net, (0, 0))[0] for layer in layers] for net in nets])
    # Route segments take the coupling model. Pin stubs inside a gcell, which
    # global routing does not lay out, keep the per-layer table.
    means = mean_occupancy(coupled)
    coupling = numpy.array([[coupled[net].get(layer, (0.0, 0.0))[1] for layer in fitted] for net in nets])
    segments = numpy.array([[coupled[net].get(layer, (0.0, 0.0))[0] for layer in fitted] for net in nets])
    stubs = numpy.maximum(length[:, [layers.index(layer) for layer in fitted]] - segments, 0.0)
    target = numpy.array([extracted[net][0] for net in nets])
    fixed = length[:, [layers.index(layer) for layer in others]] @ numpy.array([kit[layer] for layer in others]) \
        + stubs @ numpy.array([kit[layer] for layer in fitted]) - access * numpy.array([pins.get(net, 0) for net in nets])
    columns = numpy.hstack([segments, coupling])

    # Relative error on each net, so that every long net weighs alike
    limits = bounds()
    low = numpy.array([limits[layer][0][0] for layer in fitted] + [limits[layer][1][0] for layer in fitted])
    high = numpy.array([limits[layer][0][1] for layer in fitted] + [limits[layer][1][1] for layer in fitted])
    values, _ = solve(columns / target[:, None], (target - fixed) / target, low, high)
    predicted = columns @ values + fixed
    table_only = length @ numpy.array([kit[layer] for layer in layers])

    print(f"Coupling fit on {len(nets)} nets over {COUPLED_MIN_UM:g} um of {options.run}")
    print(f"  extraction: {options.routed}")
    print(f"  estimate:   {options.global_route}")
    print()
    print(f"Pin term on {len(short)} nets under {COUPLED_MIN_UM:g} um: {access * 1e3:.4f} fF a pin "
          f"(bounds 0 to {pin_high * 1e3:.4f}, one {gcell:g} um gcell of Metal2)")
    for label, prediction in (("per-layer table", short_table), ("with the pin term", short_estimate)):
        error = prediction / short_target - 1.0
        print(f"  {label:<30} wire C within 10%: {numpy.mean(numpy.abs(error) <= 0.10) * 100:5.1f}%, "
              f"median {numpy.median(error) * 100:+.1f}%, sum {prediction.sum() / short_target.sum() * 100 - 100:+.1f}%")
    print()
    print(f"{'Layer':<8} {'ground':>8} {'bounds':>15}   {'coupling':>8} {'bounds':>15}   {'occupancy':>9}   (fF/um)")
    count = len(fitted)
    for index, layer in enumerate(fitted):
        (ground_low, ground_high), (coupling_low, coupling_high) = limits[layer]
        print(f"{layer:<8} {values[index] * 1e3:8.4f} {ground_low * 1e3:7.4f}-{ground_high * 1e3:.4f}   "
              f"{values[count + index] * 1e3:8.4f} {coupling_low * 1e3:7.4f}-{coupling_high * 1e3:.4f}   "
              f"{means[layer]:9.3f}")
    print()
    for label, prediction in (("per-layer table (rc_layers.tcl)", table_only), ("coupling-aware", predicted)):
        error = prediction / target - 1.0
        print(f"{label:<32} wire C within 10%: {numpy.mean(numpy.abs(error) <= 0.10) * 100:5.1f}%, "
              f"median {numpy.median(error) * 100:+.1f}%, 5th to 95th percentile "
              f"{numpy.percentile(error, 5) * 100:+.1f}% to {numpy.percentile(error, 95) * 100:+.1f}%")

    rule = "# " + "=" * 66
    lines = [rule, f"# {options.out.name}", "# Ground and coupling capacitance by layer", rule,
             "# Generated by flow/techsetup/rc_coupling.py fit (make rc-fit). Do not edit.",
             f"# run: {options.run}, extraction of {Path(options.routed).name} against the "
             f"global route of {Path(options.global_route).name}",
             "# Nominal pF/um. A net's wire capacitance on a layer is its routed length",
             "# times the ground value, plus the length times the gcell occupancy of",
             "# the global route times the coupling value. Bounded by the extraction",
             "# rules' isolated and minimum-spacing wires. The row pins holds the",
             "# pin term in pF a pin, taken from every net's estimate down to",
             f"# {PIN_FLOOR:g} of the tool's total, and bounded by one gcell of Metal2.",
             "name,ground_capacitance,coupling_capacitance"]
    for index, layer in enumerate(fitted):
        lines.append(f"{layer},{values[index]:.4e},{values[count + index]:.4e}")
    lines.append(f"pins,{access:.4e},0")
    options.out.write_text("\n".join(lines) + "\n")
    print(f"\nwrote {options.out}")


def main():
    parser = argparse.ArgumentParser(description="Coupling term of the global-route estimate")
    commands = parser.add_subparsers(dest="command", required=True)
    scale = commands.add_parser("scale", help="add each net's coupling to an estimated SPEF")
    scale.add_argument("--usage", type=Path, required=True, help="route usage from write_route_usage")
    scale.add_argument("--spef", type=Path, required=True, help="the tool's estimate at the ground values")
    scale.add_argument("--scale", type=float, required=True, help="corner scale on capacitance")
    scale.add_argument("--dbu", type=float, required=True, help="database units per micron")
    scale.add_argument("--table", type=Path, default=HERE / "rc_coupling.csv")
    scale.add_argument("--out", type=Path, required=True)
    fitting = commands.add_parser("fit", help="fit ground and coupling values to a routed run's extraction")
    fitting.add_argument("--routed", required=True, help="routed database (6_final.odb)")
    fitting.add_argument("--global-route", required=True, help="global-routed database of the same run")
    fitting.add_argument("--liberty", nargs="+", required=True)
    fitting.add_argument("--run", required=True, help="name of the run, for the table's header")
    fitting.add_argument("--work", type=Path, required=True)
    fitting.add_argument("--out", type=Path, required=True)
    fitting.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    if options.command == "scale":
        scale_spef(options)
    else:
        fit(options)


if __name__ == "__main__":
    main()
