#!/usr/bin/env python3
"""Fit the global router's layer RC to a routed top's extraction.

usage: layer_rc_fit.py --estimates DIR --routed FILE.spef --kit setRC.tcl [--write FILE.tcl] [--run NAME]
                       [--write-clock FILE.tcl]

DIR holds the SPEF files of scripts/layer_rc_estimates.tcl: all.spef at the kit's RC, one per routing layer with
that layer's RC alone, and vias.spef with the vias alone. For every signal net found in both the estimate and the
routed SPEF, the routed wire capacitance is fitted as a weighted sum of the per-layer estimates, and the routed
resistance likewise, so that the long nets, whose delays the estimate must get right, count most. The fitted weights scale the kit's layer values. --write writes them as set_layer_rc commands, naming this
script and the run that it read. The fit fails on a missing file, a net count under 1,000 or a weight outside
0.3 to 3.

The clock nets (named clk*), whose non-default rule spaces them wider, are left out of that fit and fitted apart
with one weight for capacitance and one for resistance over all layers, as they are too few for a weight each;
--write-clock writes those as set_layer_rc commands too.
"""
import argparse
import pathlib
import re
import sys

import numpy

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
VIAS = ("V1", "V2", "V3", "V4", "V5", "V6", "V7")
MIN_NETS = 1000
WEIGHT_RANGE = (0.3, 3.0)
# SPEF units in picofarads and ohms
UNITS = {"C": {"PF": 1.0, "FF": 1e-3}, "R": {"OHM": 1.0, "KOHM": 1e3}}


def say(text):
    print(f"layer_rc_fit: {text}", flush=True)


def fail(text):
    sys.exit(f"layer_rc_fit: FAIL, {text}")


def read_spef(path):
    """Each net's total capacitance and the sum of its resistances, by name."""
    if not path.is_file():
        fail(f"no SPEF {path}")
    names = {}
    nets = {}
    section = None
    current = None
    scale = {"C": None, "R": None}
    with open(path) as spef:
        for line in spef:
            unit = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if unit:
                factors = UNITS[unit[1]]
                if unit[3].upper() not in factors:
                    fail(f"unknown {unit[1]} unit {unit[3]} in {path}")
                scale[unit[1]] = float(unit[2]) * factors[unit[3].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                _, ref, cap = line.split()[:3]
                current = names.get(ref, ref)
                nets[current] = [float(cap), 0.0]
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = "net"
                current = None
                continue
            if line.startswith(("*CAP", "*CONN")):
                section = "other"
                continue
            if section == "map":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    names[parts[0]] = parts[1]
                elif parts and not parts[0].startswith("*"):
                    section = None
            elif section == "res" and current is not None:
                parts = line.split()
                if len(parts) == 4:
                    nets[current][1] += float(parts[3])
    if not nets:
        fail(f"no net in {path}")
    if None in scale.values():
        fail(f"no C_UNIT or R_UNIT in {path}")
    return {name: [cap * scale["C"], res * scale["R"]] for name, (cap, res) in nets.items()}


def kit_values(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            values[match[1]] = (float(match[2]), float(match[3]))
        match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
        if match:
            values[match[1]] = float(match[2])
    missing = [layer for layer in LAYERS + VIAS if layer not in values]
    if missing:
        fail(f"no kit RC for {' '.join(missing)} in {path}")
    return values


def ratios(estimate, routed):
    ratio = estimate / routed
    return " ".join(f"{name} {numpy.percentile(ratio, q):.3f}" for name, q in (("p10", 10), ("median", 50), ("p90", 90)))


def fit(columns, target, label):
    solution, *_ = numpy.linalg.lstsq(columns, target, rcond=None)
    return solution


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimates", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--write")
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--write-clock")
    args = parser.parse_args()
    folder = pathlib.Path(args.estimates)
    kit = kit_values(args.kit)
    routed = read_spef(pathlib.Path(args.routed))
    total = read_spef(folder / "all.spef")
    per_layer = {layer: read_spef(folder / f"{layer}.spef") for layer in LAYERS}
    vias = read_spef(folder / "vias.spef")

    names = sorted(name for name in total if name in routed and not name.startswith("clk")
                   and routed[name][0] > 0 and routed[name][1] > 0 and total[name][0] > 0
                   and all(name in per_layer[layer] for layer in LAYERS) and name in vias)
    if len(names) < MIN_NETS:
        fail(f"only {len(names)} signal nets in both the estimate and the routed SPEF")
    say(f"{len(names)} signal nets in both, of {len(total)} estimated and {len(routed)} routed")

    routed_c = numpy.array([routed[name][0] for name in names])
    routed_r = numpy.array([routed[name][1] for name in names])
    kit_c = numpy.array([total[name][0] for name in names])
    kit_r = numpy.array([total[name][1] for name in names])
    layer_c = numpy.array([[per_layer[layer][name][0] for layer in LAYERS] for name in names])
    layer_r = numpy.array([[per_layer[layer][name][1] for layer in LAYERS] + [vias[name][1]] for name in names])

    c_weights = fit(layer_c, routed_c, "capacitance")
    r_weights = fit(layer_r, routed_r, "resistance")
    fitted_c = layer_c @ c_weights
    fitted_r = layer_r @ r_weights
    say(f"capacitance, estimate over routed, kit RC:    {ratios(kit_c, routed_c)}, sum {kit_c.sum() / routed_c.sum():.3f}")
    say(f"capacitance, estimate over routed, fitted RC: {ratios(fitted_c, routed_c)}, "
        f"sum {fitted_c.sum() / routed_c.sum():.3f}")
    say(f"resistance, estimate over routed, kit RC:     {ratios(kit_r, routed_r)}, sum {kit_r.sum() / routed_r.sum():.3f}")
    say(f"resistance, estimate over routed, fitted RC:  {ratios(fitted_r, routed_r)}, "
        f"sum {fitted_r.sum() / routed_r.sum():.3f}")
    # By size of the routed capacitance, and the clock nets apart
    for low, high in ((0, 1e-3), (1e-3, 3e-3), (3e-3, 1e-2), (1e-2, 1.0)):
        chosen = (routed_c >= low) & (routed_c < high)
        if chosen.any():
            say(f"  nets of {1e3 * low:.0f} to {1e3 * high:.0f} fF routed ({chosen.sum()}): capacitance kit "
                f"{ratios(kit_c[chosen], routed_c[chosen])}, fitted {ratios(fitted_c[chosen], routed_c[chosen])}")
    clocks = [name for name in total if name in routed and name.startswith("clk") and routed[name][0] > 0
              and routed[name][1] > 0]
    if len(clocks) < 50:
        fail(f"only {len(clocks)} clock nets in both the estimate and the routed SPEF")
    clock_c = numpy.array([routed[name][0] for name in clocks])
    clock_r = numpy.array([routed[name][1] for name in clocks])
    clock_kit_c = numpy.array([total[name][0] for name in clocks])
    clock_kit_r = numpy.array([total[name][1] for name in clocks])
    clock_c_weight = float(clock_c.sum() / clock_kit_c.sum())
    clock_r_weight = float(clock_r.sum() / clock_kit_r.sum())
    say(f"clock nets ({len(clocks)}): capacitance kit {ratios(clock_kit_c, clock_c)}, sum "
        f"{clock_kit_c.sum() / clock_c.sum():.3f}; resistance kit {ratios(clock_kit_r, clock_r)}, sum "
        f"{clock_kit_r.sum() / clock_r.sum():.3f}")
    say(f"clock nets: capacitance x{clock_c_weight:.3f}, resistance x{clock_r_weight:.3f} on every layer")
    bad = []
    for index, layer in enumerate(LAYERS):
        share = layer_c[:, index].sum() / layer_c.sum()
        say(f"{layer}: capacitance x{c_weights[index]:.3f}, resistance x{r_weights[index]:.3f}, "
            f"{100 * share:.1f}% of the estimated capacitance")
        for kind, weight in (("capacitance", c_weights[index]), ("resistance", r_weights[index])):
            if not WEIGHT_RANGE[0] <= weight <= WEIGHT_RANGE[1]:
                bad.append(f"{layer} {kind} x{weight:.3f}")
    say(f"vias: resistance x{r_weights[-1]:.3f}")
    for kind, weight in (("clock capacitance", clock_c_weight), ("clock resistance", clock_r_weight)):
        if not WEIGHT_RANGE[0] <= weight <= WEIGHT_RANGE[1]:
            bad.append(f"{kind} x{weight:.3f}")
    if bad:
        fail(f"weights outside {WEIGHT_RANGE[0]} to {WEIGHT_RANGE[1]}: {', '.join(bad)}")

    if args.write:
        lines = [
            "# trig_top layer RC for parasitic estimates, fitted to a routed top's extraction",
            f"# Generated by scripts/layer_rc_fit.py from the estimates of scripts/layer_rc_estimates.tcl on run "
            f"{args.run}; do not edit.",
            f"# {len(names)} signal nets; the kit's values times the fitted weights.",
        ]
        for index, layer in enumerate(LAYERS):
            resistance, capacitance = kit[layer]
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance * r_weights[index]:.5e} "
                         f"-capacitance {capacitance * c_weights[index]:.5e}")
        for via in VIAS:
            if via in kit:
                lines.append(f"set_layer_rc -via {via} -resistance {kit[via] * r_weights[-1]:.5e}")
        pathlib.Path(args.write).write_text("\n".join(lines) + "\n")
        say(f"wrote {args.write}")
    if args.write_clock:
        lines = [
            "# trig_top layer RC for the clock nets' global-route estimates, fitted to a routed top's extraction",
            f"# Generated by scripts/layer_rc_fit.py from the estimates of scripts/layer_rc_estimates.tcl on run "
            f"{args.run}; do not edit.",
            f"# {len(clocks)} clock nets; the kit's values times one weight for capacitance and one for resistance.",
        ]
        for layer in LAYERS:
            resistance, capacitance = kit[layer]
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance * clock_r_weight:.5e} "
                         f"-capacitance {capacitance * clock_c_weight:.5e}")
        for via in VIAS:
            if via in kit:
                lines.append(f"set_layer_rc -via {via} -resistance {kit[via] * clock_r_weight:.5e}")
        pathlib.Path(args.write_clock).write_text("\n".join(lines) + "\n")
        say(f"wrote {args.write_clock}")


if __name__ == "__main__":
    main()
