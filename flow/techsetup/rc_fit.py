#!/usr/bin/env python3
# ==================================================================
# rc_fit.py
# Fits per-layer and via RC to a routed run's extraction
# ==================================================================

import argparse
import itertools
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy

from rc_layers import RULES, TECH_LEF, expand, layer_rc, read_lef, read_rules

HERE = Path(__file__).resolve().parent

# Nets shorter than this in the global route are mostly pin access, which
# the estimate and the extraction draw differently
MIN_LENGTH_UM = 10.0

# A layer or cut layer is fitted when it carries at least this share of
# the probed length or vias; the others keep the kit's value
MIN_SHARE = 0.01

# Nets this long are the ones the delay agreement is judged on
LONG_UM = 200.0

# Bounds on a fitted value, as a ratio to the kit's. Wire capacitance
# gets one scale for all signal layers, since their lengths move together
# from net to net and a free fit trades one layer against another. The
# rules give about 0.6 to 1.8 times the two-track value, from an isolated
# wire to one with neighbours at minimum spacing. Wire resistance follows
# the drawn width, so it moves little. Via resistance may move more, since
# the estimate counts about twice the routed number of Via1 cuts.
CAPACITANCE_BOUNDS = (0.8, 1.2)
RESISTANCE_BOUNDS = (0.9, 1.1)
VIA_BOUNDS = (0.75, 1.25)


# ------------------------------------------------------------------
# Sessions and files
# ------------------------------------------------------------------

def run_openroad(script, log, threads, **variables):
    """Runs one openroad session on a Tcl file with RC_* variables in its environment."""
    environment = dict(os.environ, **{name: str(value) for name, value in variables.items()})
    command = ["openroad", "-no_splash", "-no_init", "-exit", "-threads", str(threads), str(script)]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    text = Path(log).read_text(errors="replace")
    if status != 0 or re.search(r"^\[ERROR|^Error:", text, re.M):
        tail = "\n".join(text.splitlines()[-15:])
        sys.exit(f"{Path(script).name} failed (status {status}), see {log}:\n{tail}")
    return text


def extract(odb, spef, log, threads):
    """Sign-off's extraction: nominal rules, and every cut layer at the technology LEF's resistance."""
    cuts = " ".join(f"{name} {ohms}" for name, ohms in read_lef(expand(TECH_LEF))[1].items())
    run_openroad(HERE / "rc_extract.tcl", log, threads,
                 RC_ODB=odb, RC_SPEF=spef, RC_RULES=expand(RULES), RC_CUT_OHMS=cuts)
    if not Path(spef).is_file() or Path(spef).stat().st_size == 0:
        sys.exit(f"extraction wrote no SPEF, see {log}")


def plain(name):
    """A SPEF or Tcl name without its escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """{net: (total capacitance in pF, sum of resistances in ohm)}."""
    text = Path(path).read_text(errors="replace")
    units = {"C": re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(PF|FF)", text, re.M),
             "R": re.search(r"^\*R_UNIT\s+([\d.eE+-]+)\s+(OHM|KOHM)", text, re.M)}
    if not all(units.values()):
        sys.exit(f"{path}: no C_UNIT or R_UNIT line")
    c_unit = float(units["C"][1]) * (1e-3 if units["C"][2] == "FF" else 1.0)
    r_unit = float(units["R"][1]) * (1e3 if units["R"][2] == "KOHM" else 1.0)
    head = text[:text.find("*D_NET")]
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", head, re.M))
    totals = {}
    for match in re.finditer(r"^\*D_NET\s+(\S+)\s+(\S+)\s*$(.*?)^\*END", text, re.M | re.S):
        key = match[1]
        name = names.get(key[1:], key) if key.startswith("*") else key
        resistance = 0.0
        section = match[3].split("*RES", 1)
        if len(section) == 2:
            for line in section[1].splitlines():
                fields = line.split()
                if len(fields) >= 4:
                    resistance += float(fields[3])
        totals[plain(name)] = (float(match[2]) * c_unit, resistance * r_unit)
    if not totals:
        sys.exit(f"{path}: no *D_NET section")
    return totals


# ------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------

def kit_values():
    """Nominal kit values: {layer: (kohm/um, pF/um)} and {cut layer: kohm}, as rc_layers.py derives them."""
    routing, cuts = read_lef(expand(TECH_LEF))
    tables = read_rules(expand(RULES))
    count = max(layer for layer, _ in tables)
    layers = {}
    for number, (name, (pitch, width)) in enumerate(routing.items(), start=1):
        resistance, capacitance, _, _ = layer_rc(tables, number, count, pitch, width)
        layers[name] = (resistance, capacitance)
    return layers, {name: ohms / 1000 for name, ohms in cuts.items() if name != "Cont"}


def solve(matrix, target, low, high):
    """Least squares on each net's total with every value between its bounds.

    The columns are few, so every choice of free, low and high values is
    tried and the best feasible one is kept. Long nets carry the largest
    totals and so weigh most, which suits the agreement checks. A fit on
    relative error is led by short nets, whose global route runs between
    gcell centres and can be several times their routed length.
    """
    normal, moment, count = matrix.T @ matrix, matrix.T @ target, matrix.shape[1]
    best, values = None, None
    for state in itertools.product(("free", "low", "high"), repeat=count):
        trial = numpy.where(numpy.array(state) == "low", low, high).astype(float)
        free = [index for index, kind in enumerate(state) if kind == "free"]
        held = [index for index, kind in enumerate(state) if kind != "free"]
        if free:
            right = moment[free] - normal[numpy.ix_(free, held)] @ trial[held]
            try:
                trial[free] = numpy.linalg.solve(normal[numpy.ix_(free, free)], right)
            except numpy.linalg.LinAlgError:
                continue
            if (trial[free] < low[free]).any() or (trial[free] > high[free]).any():
                continue
        cost = trial @ normal @ trial - 2 * moment @ trial
        if best is None or cost < best:
            best, values = cost, trial
    if values is None:
        sys.exit("rc_fit.py: the bounded fit has no solution, since two layers always appear together")
    return values, matrix @ values


def spread(prediction, target):
    error = numpy.abs(prediction / target - 1.0)
    return (numpy.median(error) * 100, numpy.percentile(error, 90) * 100,
            numpy.mean(error <= 0.10) * 100, (numpy.median(prediction / target) - 1.0) * 100)


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer and via RC to the extraction of a routed run")
    parser.add_argument("--routed", required=True, help="routed database (6_final.odb)")
    parser.add_argument("--global-route", required=True, help="global-routed database of the same run (5_1_grt.odb)")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty of the cells and macros")
    parser.add_argument("--run", required=True, help="name of the run, for the generated file's header")
    parser.add_argument("--work", type=Path, required=True, help="folder for SPEF files and logs")
    parser.add_argument("--out", type=Path, required=True, help="fit table to write (name,resistance,capacitance)")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    for path in (options.routed, options.global_route, *options.liberty):
        if not Path(path).is_file():
            sys.exit(f"rc_fit.py: {path} is missing")
    probes = options.work / "probe"
    probes.mkdir(parents=True, exist_ok=True)

    # Extraction of the routed run and unit probes of its global route
    extracted_spef = options.work / "extracted_nominal.spef"
    extract(options.routed, extracted_spef, options.work / "extract.log", options.threads)
    log = run_openroad(HERE / "rc_probe.tcl", options.work / "probe.log", options.threads,
                       RC_ODB=options.global_route, RC_LIBERTY=" ".join(options.liberty), RC_PROBE_DIR=probes)
    layers = re.search(r"^RC_PROBE layers (.*)$", log, re.M)[1].split()
    cuts = re.search(r"^RC_PROBE cuts (.*)$", log, re.M)[1].split()

    extracted = read_spef(extracted_spef)
    probed = {name: read_spef(probes / f"{name}.spef") for name in layers + cuts}
    nets = sorted(name for name in extracted
                  if all(value > 0 for value in extracted[name])
                  and sum(probed[layer].get(name, (0, 0))[0] for layer in layers) >= MIN_LENGTH_UM)
    if len(nets) < 100:
        sys.exit(f"rc_fit.py: only {len(nets)} nets are in both the extraction and the global route")

    # Probed lengths in um (from pF at 1 pF/um and ohm at 1 kohm/um) and via counts
    length_c = numpy.array([[probed[layer].get(net, (0, 0))[0] for layer in layers] for net in nets])
    length_r = numpy.array([[probed[layer].get(net, (0, 0))[1] / 1000 for layer in layers] for net in nets])
    vias = numpy.array([[probed[cut].get(net, (0, 0))[1] / 1000 for cut in cuts] for net in nets])
    capacitance = numpy.array([extracted[net][0] for net in nets])
    resistance = numpy.array([extracted[net][1] / 1000 for net in nets])

    kit_layers, kit_vias = kit_values()
    kit_c = numpy.array([kit_layers[layer][1] for layer in layers])
    kit_r = numpy.array([kit_layers[layer][0] for layer in layers] + [kit_vias[cut] for cut in cuts])
    share_layers = length_c.sum(axis=0) / length_c.sum()
    share_vias = vias.sum(axis=0) / max(vias.sum(), 1.0)
    fit_c = share_layers >= MIN_SHARE
    fit_r = numpy.concatenate([fit_c, share_vias >= MIN_SHARE])

    # Capacitance: C = scale * sum over layers of kit c * length, on the long nets
    long = length_c.sum(axis=1) >= LONG_UM
    if long.sum() < 50:
        sys.exit(f"rc_fit.py: only {long.sum()} nets are at least {LONG_UM:g} um long in the global route")
    unfitted_c = length_c[:, ~fit_c] @ kit_c[~fit_c]
    kit_fitted_c = length_c[:, fit_c] @ kit_c[fit_c]
    scale, _ = solve(kit_fitted_c[long, None], capacitance[long] - unfitted_c[long],
                     numpy.array([CAPACITANCE_BOUNDS[0]]), numpy.array([CAPACITANCE_BOUNDS[1]]))
    final_c = kit_c.copy()
    final_c[fit_c] *= scale[0]
    predicted_c = length_c @ final_c

    # Resistance: R = sum over layers of r * length + sum over cut layers of r * vias
    columns_r = numpy.hstack([length_r, vias])
    ratios = numpy.array([RESISTANCE_BOUNDS] * len(layers) + [VIA_BOUNDS] * len(cuts))[fit_r]
    values_r, _ = solve(columns_r[:, fit_r], resistance - columns_r[:, ~fit_r] @ kit_r[~fit_r],
                        kit_r[fit_r] * ratios[:, 0], kit_r[fit_r] * ratios[:, 1])
    final_r = kit_r.copy()
    final_r[fit_r] = values_r
    predicted_r = columns_r @ final_r
    bounded = numpy.zeros(len(kit_r), bool)
    bounded[fit_r] = numpy.isclose(values_r, kit_r[fit_r] * ratios[:, 0]) | numpy.isclose(values_r, kit_r[fit_r] * ratios[:, 1])
    scale_bounded = numpy.isclose(scale[0], CAPACITANCE_BOUNDS).any()

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------
    print(f"RC fit on {len(nets)} nets of {options.run}, global-route lengths of at least {MIN_LENGTH_UM:g} um")
    print(f"  extraction: {options.routed}")
    print(f"  estimate:   {options.global_route}")
    print()
    print(f"Capacitance scale on the kit's values of the fitted layers: {scale[0]:.3f} "
          f"(bounds {CAPACITANCE_BOUNDS[0]:g} to {CAPACITANCE_BOUNDS[1]:g}{', at a bound' if scale_bounded else ''}), "
          f"from {long.sum()} nets of at least {LONG_UM:g} um")
    print()
    print(f"{'Layer':<10} {'R kit':>10} {'R fit':>10} {'ratio':>6}   "
          f"{'C kit':>10} {'C fit':>10} {'ratio':>6}   {'length um':>11} {'share':>6}  source")
    for index, layer in enumerate(layers):
        source = ("fit, at a bound" if bounded[index] else "fit") if fit_c[index] else "kit"
        print(f"{layer:<10} {kit_r[index] * 1e3:10.4f} {final_r[index] * 1e3:10.4f} {final_r[index] / kit_r[index]:6.3f}   "
              f"{kit_c[index] * 1e3:10.4f} {final_c[index] * 1e3:10.4f} {final_c[index] / kit_c[index]:6.3f}   "
              f"{length_c[:, index].sum():11.0f} {share_layers[index] * 100:5.1f}%  {source}")
    print(f"{'(ohm/um, fF/um)':<10}")
    print()
    print(f"{'Cut':<10} {'R kit':>10} {'R fit':>10} {'ratio':>6}   {'vias':>9} {'share':>6}  source")
    for offset, cut in enumerate(cuts):
        index = len(layers) + offset
        source = ("fit, at a bound" if bounded[index] else "fit") if fit_r[index] else "kit"
        print(f"{cut:<10} {kit_r[index] * 1e3:10.3f} {final_r[index] * 1e3:10.3f} {final_r[index] / kit_r[index]:6.3f}   "
              f"{vias[:, offset].sum():9.0f} {share_vias[offset] * 100:5.1f}%  {source}")
    print(f"{'(ohm)':<10}")
    print()

    kit_predicted_c = length_c @ kit_c
    kit_predicted_r = columns_r @ kit_r
    print(f"Residuals against extraction, per net (relative), on all {len(nets)} nets and on the "
          f"{long.sum()} nets of at least {LONG_UM:g} um:")
    print(f"{'':<16} {'median':>7} {'90th pct':>9} {'within 10%':>11} {'bias':>7}     "
          f"{'median':>7} {'90th pct':>9} {'within 10%':>11} {'bias':>7}")
    for label, prediction, target in (("C, kit values", kit_predicted_c, capacitance),
                                      ("C, fitted", predicted_c, capacitance),
                                      ("R, kit values", kit_predicted_r, resistance),
                                      ("R, fitted", predicted_r, resistance)):
        text = f"{label:<16}"
        for chosen in (numpy.ones(len(nets), bool), long):
            if chosen.any():
                median, high, within, bias = spread(prediction[chosen], target[chosen])
                text += f" {median:6.1f}% {high:8.1f}% {within:10.1f}% {bias:+6.1f}%    "
        print(text)

    # ------------------------------------------------------------------
    # Fit table
    # ------------------------------------------------------------------
    rule = "# " + "=" * 66
    lines = [rule, f"# {options.out.name}", "# Per-layer and via RC fitted to extraction", rule,
             "# Generated by flow/techsetup/rc_fit.py (make rc-fit). Do not edit.",
             f"# run: {options.run}, extraction of {Path(options.routed).name} against the "
             f"global-route estimate of {Path(options.global_route).name}",
             "# Nominal values in kohm/um and pF/um, vias in kohm per cut. Layers and",
             "# cut layers that are not listed keep the kit's value.",
             f"# Capacitance is the kit's value times one scale of {scale[0]:.3f}.",
             "name,resistance,capacitance"]
    for index, layer in enumerate(layers):
        if fit_c[index]:
            lines.append(f"{layer},{final_r[index]:.4e},{final_c[index]:.4e}")
    for offset, cut in enumerate(cuts):
        if fit_r[len(layers) + offset]:
            lines.append(f"{cut},{final_r[len(layers) + offset]:.4e},")
    options.out.write_text("\n".join(lines) + "\n")
    print(f"\nwrote {options.out}")


if __name__ == "__main__":
    main()
