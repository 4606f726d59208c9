#!/usr/bin/env python3
# ==================================================================
# rc_layers.py
# Writes per-layer and via RC from the kit's extraction data
# ==================================================================

import argparse
import os
import re
import sys
import textwrap
from pathlib import Path

TECH_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
RULES = "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
SPREAD_RULES = "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.{}.magic.rules"

# Estimates for wires whose layer is not known yet
SIGNAL_LAYERS = ["Metal2", "Metal3"]
CLOCK_LAYERS = ["Metal4", "Metal5"]


def expand(path):
    text = os.path.expandvars(str(path))
    if "$" in text:
        sys.exit(f"rc_layers.py: {path} names an unset variable")
    if not Path(text).is_file():
        sys.exit(f"rc_layers.py: {text} is missing")
    return Path(text)


def shown(path):
    text = str(path)
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if os.environ.get(name):
            text = text.replace(os.environ[name], f"${name}")
    return text


def read_lef(path):
    """Routing layers in stack order as {name: (pitch, width)}, and {cut layer: ohms}."""
    text = re.sub(r"#.*", "", path.read_text())
    routing, cuts = {}, {}
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if kind and kind[1] == "ROUTING":
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            routing[name] = (float(pitch[1]), float(width[1]))
        elif kind and kind[1] == "CUT":
            ohms = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)", body, re.M)
            if ohms:
                cuts[name] = float(ohms[1])
    return routing, cuts


def read_rules(path):
    """{(layer number, context): [(distance, coupling, fringe, resistance)]} in um, pF/um and kohm/um."""
    tables, key = {}, None
    for line in path.read_text().splitlines():
        head = re.match(r"^Metal (\d+) ((?:RESOVER|OVER|UNDER|DIAGUNDER)(?: \d+)?(?: UNDER \d+)?)$", line.strip())
        if head:
            key = (int(head[1]), head[2])
            tables[key] = []
        elif line.startswith("END DIST"):
            key = None
        elif key and re.match(r"^[\d.]", line):
            tables[key].append(tuple(map(float, line.split())))
    if not tables:
        sys.exit(f"rc_layers.py: no pattern table in {path}")
    return tables


def context(number, count):
    """The pattern table for a wire with wires on the layers just below and above it."""
    below, above = number - 1, number + 1
    if below >= 1 and above <= count:
        return f"OVER {below} UNDER {above}"
    return f"UNDER {above}" if above <= count else f"OVER {below}"


def per_side(table, spacing):
    """Coupling plus fringe capacitance on one side, interpolated at the spacing."""
    rows = [(row[0], row[1] + row[2]) for row in table]
    if spacing <= rows[0][0]:
        return rows[0][1]
    for (near, low), (far, high) in zip(rows, rows[1:]):
        if near <= spacing <= far:
            return low + (high - low) * (spacing - near) / (far - near)
    return rows[-1][1]


def layer_rc(tables, number, count, pitch, width):
    key = (number, context(number, count))
    if key not in tables or not tables[key]:
        sys.exit(f"rc_layers.py: the rules have no table Metal {key[0]} {key[1]}")
    spacing = 2 * pitch - width
    resistance = [row[3] for (layer, name), rows in tables.items() if layer == number and name.startswith("RESOVER") for row in rows]
    if not resistance:
        sys.exit(f"rc_layers.py: the rules give layer {number} no resistance")
    return resistance[0], 2 * per_side(tables[key], spacing), key[1], spacing


def read_fit(path):
    """{name: (resistance, capacitance or None)} fitted to extraction, and the run named in the table."""
    values, run = {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("# run:"):
                run = line.split(":", 1)[1].strip()
            if not line.strip() or line.startswith("#"):
                continue
            row = [field.strip() for field in line.split(",")]
            if row[0] == "name":
                continue
            if len(row) != 3:
                sys.exit(f"rc_layers.py: {path}: rows are name,resistance,capacitance, not {row}")
            values[row[0]] = (float(row[1]), float(row[2]) if row[2] else None)
    if not run:
        sys.exit(f"rc_layers.py: {path} names no run")
    return values, run


def main():
    parser = argparse.ArgumentParser(description="Per-layer and via RC for the flow from the kit's extraction rules")
    parser.add_argument("--out", type=Path, required=True, help="Tcl file to write")
    parser.add_argument("--fit", type=Path, help="table name,resistance,capacitance fitted to extraction (rc_fit.py)")
    options = parser.parse_args()

    lef, rules = expand(TECH_LEF), expand(RULES)
    routing, cuts = read_lef(lef)
    tables = read_rules(rules)
    count = max(layer for layer, _ in tables)
    if count != len(routing):
        sys.exit(f"rc_layers.py: the rules have {count} layers and the LEF {len(routing)}")
    fit, run = read_fit(options.fit) if options.fit else ({}, None)
    unknown = set(fit) - set(routing) - set(cuts)
    if unknown:
        sys.exit(f"rc_layers.py: the fit names unknown layers {sorted(unknown)}")
    if uncapped := [name for name in fit if name in routing and fit[name][1] is None]:
        sys.exit(f"rc_layers.py: the fit gives layers {uncapped} no capacitance")

    # Nominal layer values, and the corner spread of the kit's min and max rule sets
    rows, spread = [], {}
    sets = {corner: read_rules(expand(SPREAD_RULES.format(corner))) for corner in ("min", "nom", "max")}
    for number, (name, (pitch, width)) in enumerate(routing.items(), start=1):
        resistance, capacitance, where, spacing = layer_rc(tables, number, count, pitch, width)
        source = "kit"
        if name in fit:
            resistance, capacitance, source = fit[name][0], fit[name][1], "fit"
        rows.append((name, resistance, capacitance, where, spacing, source))
        nominal = layer_rc(sets["nom"], number, count, pitch, width)[1]
        spread[name] = tuple(layer_rc(sets[corner], number, count, pitch, width)[1] / nominal for corner in ("min", "max"))
    low = sum(ratio[0] for ratio in spread.values()) / len(spread)
    high = sum(ratio[1] for ratio in spread.values()) / len(spread)

    if options.fit:
        origin = [f"#   {shown(options.fit)}, written by flow/techsetup/rc_fit.py (make rc-fit)",
                  *textwrap.wrap(f"from {run}", 66, initial_indent="#   ", subsequent_indent="#   ")]
    else:
        origin = ["#   no fit to extraction yet, so every value is the kit's"]
    lines = ["# " + "=" * 66, f"# {options.out.name}", "# Wire and via RC for parasitic estimates", "# " + "=" * 66,
             "# Generated by flow/techsetup/rc_layers.py (make techsetup) from:",
             f"#   {shown(lef)}", f"#   {shown(rules)}", f"#   {shown(SPREAD_RULES.format('{min,nom,max}'))}",
             *origin, "# Do not edit.", "",
             "# Wire resistance (kohm/um) and capacitance (pF/um) at nominal RC. A kit",
             "# value comes from the rules that sign-off extracts with, for a wire of",
             "# minimum width with neighbours two tracks away on both sides and wires on",
             "# the layers just below and above it. A fitted value replaces it, so",
             "# that the global-route estimate of each net's total R and C matches the",
             "# extraction of a routed run in the least squares sense. The fit keeps",
             "# every value near the kit's, and scales the capacitance of all signal",
             "# layers alike, because the rest of the mismatch is each net's own",
             "# neighbours. Source, pattern table and neighbour spacing (um) by layer:"]
    lines += [f"#   {name:<12} {source:<5} {where:<18} {spacing:.2f}" for name, _, _, where, spacing, source in rows]
    lines += ["#                  resistance    capacitance", "set rc_layers {"]
    lines += [f"    {name:<12} {resistance:.4e}    {capacitance:.4e}" for name, resistance, capacitance, *_ in rows]
    lines += ["}", "",
              "# Via resistance (kohm per cut). A kit value is the technology LEF's, as",
              "# sign-off takes it. Source by cut layer:"]
    vias = [(name, fit[name][0] if name in fit else ohms / 1000, "fit" if name in fit else "kit")
            for name, ohms in cuts.items() if name != "Cont"]  # contacts lie inside the cells
    lines += [f"#   {name:<12} {source}" for name, _, source in vias]
    lines += ["set rc_vias {"]
    lines += [f"    {name:<12} {resistance:.4e}" for name, resistance, _ in vias]
    lines += ["}", "",
              "# Capacitance scale by corner: the mean spread of the kit's min and max rule",
              "# sets against nominal, to two places as sign-off applies it. A session",
              "# with one corner is taken as the slow one, since setup is closed there.",
              f"set rc_scale_min {low:.2f}",
              f"set rc_scale_max {high:.2f}",
              "",
              "foreach rc_corner [sta::scenes] {",
              "    set rc_scale $rc_scale_max",
              "    if {[regexp -nocase {fast|min|ff|bc} $rc_corner]} { set rc_scale $rc_scale_min }",
              "    if {[regexp -nocase {typ|nom|tt|tc} $rc_corner]} { set rc_scale 1.0 }",
              "    foreach {rc_layer rc_resistance rc_capacitance} $rc_layers {",
              "        set_layer_rc -layer $rc_layer -resistance $rc_resistance \\",
              "            -capacitance [expr {$rc_capacitance * $rc_scale}] -corner $rc_corner",
              "    }",
              "    foreach {rc_via rc_resistance} $rc_vias {",
              "        set_layer_rc -via $rc_via -resistance $rc_resistance -corner $rc_corner",
              "    }",
              "",
              "    # Wires before global routing, on the layers that carry most of their length",
              f"    set_wire_rc -signal -layers {{{' '.join(SIGNAL_LAYERS)}}} -corner $rc_corner",
              f"    set_wire_rc -clock  -layers {{{' '.join(CLOCK_LAYERS)}}} -corner $rc_corner",
              "}"]
    options.out.write_text("\n".join(lines) + "\n")

    for name, resistance, capacitance, where, spacing, source in rows:
        low_ratio, high_ratio = spread[name]
        print(f"{name:<10} R {resistance * 1000:8.4f} ohm/um   C {capacitance * 1000:.4f} fF/um   {source}   "
              f"({where}, spacing {spacing:.2f}; spread {low_ratio:.3f} .. {high_ratio:.3f})")


if __name__ == "__main__":
    main()
