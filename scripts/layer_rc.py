#!/usr/bin/env python3
"""Layer RC table: fit to OpenRCX extraction, and check of estimates against extraction.

fit    reads a run's global-route unit estimates (one SPEF per layer), its placement unit estimate and
       the OpenRCX SPEF of the routed block, and writes the layer RC table that the flow sources.
check  reads the estimates that a run made with its table, at global route and at placement, and the
       OpenRCX SPEF of the same run, and fails where the capacitances differ by more than the tolerance.

Signal nets only: clock nets carry the tree's wider spacing and are left out, as are nets with no
extracted capacitance, nets that are not in both files, and nets with no estimated wire (under 0.01 um,
which lie within one cell's pins). Nets are grouped by the layer that holds most of their estimated
length; a layer's figure is the sum over its group. Clock nets are reported apart and not judged.
"""

import argparse
import math
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ROUTING = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
MIN_LENGTH = 0.01
UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}


class ParseError(Exception):
    pass


def read_spef(path):
    """Return {net: (capacitance in fF, resistance in kohm)} from a SPEF file."""
    if not os.path.isfile(path):
        raise ParseError(f"missing SPEF: {path}")
    names = {}
    nets = {}
    c_unit = r_unit = None
    net = None
    section = None
    with open(path, errors="replace") as spef:
        for line in spef:
            if not line.strip() or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()[:3]
                c_unit = float(value) * UNITS[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                _, value, unit = line.split()[:3]
                r_unit = float(value) * UNITS[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise ParseError(f"{path}: unreadable line: {line.strip()}")
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                net = None
                section = None
                continue
            if line.startswith("*CONN") or line.startswith("*CAP"):
                section = "other"
                continue
            if section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    raise ParseError(f"{path}: unreadable resistor: {line.strip()}")
                nets[net][1] += float(fields[3])
    if c_unit is None or r_unit is None:
        raise ParseError(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise ParseError(f"{path}: no nets")
    return {name: (c * c_unit, r * r_unit) for name, (c, r) in nets.items()}


def estimate_path(folder, stem):
    """The estimates of one stem: STEM.spef, or with several scenes the slow scene's STEM_slow.spef."""
    single = os.path.join(folder, f"{stem}.spef")
    return single if os.path.isfile(single) else os.path.join(folder, f"{stem}_slow.spef")


def read_clock_nets(path):
    if not os.path.isfile(path):
        raise ParseError(f"missing clock net list: {path}")
    with open(path) as names:
        return {line.strip() for line in names if line.strip()}


def read_table(path):
    """Return the layer and wire values of a table file written by this script or the kit."""
    table = {"layer": {}, "via": {}, "wire": {}}
    pattern_layer = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    pattern_via = re.compile(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)")
    pattern_wire = re.compile(r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = pattern_layer.fullmatch(line)
            if match:
                table["layer"][match[1]] = (float(match[2]), float(match[3]))
                continue
            match = pattern_via.fullmatch(line)
            if match:
                table["via"][match[1]] = float(match[2])
                continue
            match = pattern_wire.fullmatch(line)
            if match:
                table["wire"][match[1]] = (float(match[2]), float(match[3]))
                continue
            raise ParseError(f"{path}: unreadable line: {line}")
    return table


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        if abs(rows[pivot][col]) < 1e-12:
            raise ParseError("the fit's equations are singular: a layer has no group of nets")
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def dominant(lengths):
    layer = max(lengths, key=lengths.get)
    return layer


def fit(args):
    clocks = read_clock_nets(os.path.join(args.grt, "clock_nets.txt"))
    extracted = read_spef(args.extracted)
    unit = {layer: read_spef(estimate_path(args.grt, f"unit_{layer}")) for layer in LAYERS}
    vias = read_spef(estimate_path(args.grt, "unit_vias"))
    placement = read_spef(estimate_path(args.place, "unit_signal"))
    place_clocks = read_clock_nets(os.path.join(args.place, "clock_nets.txt"))
    kit = read_table(args.kit)

    # Per-layer estimated lengths of each signal net on the global routes
    nets = {}
    for name, (cap, res) in extracted.items():
        if name in clocks or cap <= 0.0 or not all(name in unit[layer] for layer in LAYERS):
            continue
        lengths = {layer: unit[layer][name][0] for layer in LAYERS}
        if sum(lengths.values()) < MIN_LENGTH:
            continue
        nets[name] = (lengths, cap, res, vias.get(name, (0.0, 0.0))[1])
    if len(nets) < 1000:
        raise ParseError(f"only {len(nets)} nets are in both files")

    # Capacitance: one equation for each routing layer. Over the nets that run mostly on it, the sum of
    # the estimated capacitance equals the sum of the extracted. M1 carries no signal route and keeps
    # the kit's value.
    groups = {layer: [] for layer in ROUTING}
    for name, (lengths, cap, res, via_res) in nets.items():
        layer = dominant({key: lengths[key] for key in ROUTING})
        groups[layer].append(name)
    m1_r, m1_c = kit["layer"]["M1"]
    matrix_c, vector_c = [], []
    for layer in ROUTING:
        members = groups[layer]
        if len(members) < 50:
            raise ParseError(f"only {len(members)} nets run mostly on {layer}")
        matrix_c.append([sum(nets[n][0][other] for n in members) for other in ROUTING])
        vector_c.append(sum(nets[n][1] - m1_c * nets[n][0]["M1"] for n in members))
    capacitance = dict(zip(ROUTING, solve(matrix_c, vector_c)))

    # Resistance: least squares over the nets, with one factor on the kit's via values, since the
    # extraction gives vias far less than the kit's table does
    unknowns = ROUTING + ["vias"]
    normal = [[0.0] * len(unknowns) for _ in unknowns]
    right = [0.0] * len(unknowns)
    for name, (lengths, cap, res, via_res) in nets.items():
        row = [lengths[layer] for layer in ROUTING] + [via_res]
        target = res - m1_r * lengths["M1"]
        for i, a in enumerate(row):
            right[i] += a * target
            for j, b in enumerate(row):
                normal[i][j] += a * b
    solution = solve(normal, right)
    resistance = dict(zip(ROUTING, solution[:-1]))
    via_factor = solution[-1]
    for layer in ROUTING:
        if capacitance[layer] <= 0.0 or resistance[layer] <= 0.0:
            raise ParseError(f"the fit gives {layer} a value of zero or less")
    if via_factor <= 0.0:
        raise ParseError("the fit gives the vias a resistance of zero or less")

    # Placement: one wire value, so that the summed estimate equals the summed extraction
    place_len = place_cap = place_res = 0.0
    place_count = 0
    for name, (length, _) in placement.items():
        if name in place_clocks or name not in nets or length < MIN_LENGTH:
            continue
        place_len += length
        place_cap += nets[name][1]
        place_res += nets[name][2]
        place_count += 1
    if place_count < 1000:
        raise ParseError(f"only {place_count} placed nets are in the extraction")
    signal_c = place_cap / place_len
    signal_r = place_res / place_len

    lines = [
        "# Layer RC table of the echo canceller's layout flow, in kohm/um and fF/um",
        "#",
        "# Generated by scripts/layer_rc.py fit (make layer-rc-fit); do not edit by hand.",
        f"# Fitted on {args.run}: {len(nets)} signal nets, global-route estimates against OpenRCX",
        "# extraction of the routed block. Each routing layer's row makes the summed estimate of the nets",
        "# that run mostly on that layer equal their summed extraction. M1 carries no signal route and",
        "# keeps the kit's row. Resistance is fitted by least squares over the nets, with the kit's via",
        f"# values scaled by one factor ({via_factor:.3f}). The placement wire makes the summed placement",
        "# estimate of the signal nets equal their extraction; clock wires take the M5 row, as the clock",
        "# tree step sets them.",
        "",
        f"set_layer_rc -layer M1 -resistance {m1_r:.5e} -capacitance {m1_c:.5e}",
    ]
    for layer in ROUTING:
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer]:.5e} "
                     f"-capacitance {capacitance[layer]:.5e}")
    lines.append(f"set_wire_rc -signal -resistance {signal_r:.5e} -capacitance {signal_c:.5e}")
    lines.append(f"set_wire_rc -clock -resistance {resistance['M5']:.5e} -capacitance {capacitance['M5']:.5e}")
    lines.append("")
    for via in VIAS:
        if via in kit["via"]:
            lines.append(f"set_layer_rc -via {via} -resistance {kit['via'][via] * via_factor:.5e}")
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")

    print(f"layer_rc fit: {len(nets)} signal nets from {args.run}")
    print(f"{'layer':6} {'nets':>7} {'R kohm/um':>11} {'C fF/um':>9} {'kit R':>11} {'kit C':>9}")
    for layer in ROUTING:
        kit_r, kit_c = kit["layer"][layer]
        print(f"{layer:6} {len(groups[layer]):7d} {resistance[layer]:11.4e} {capacitance[layer]:9.4f} "
              f"{kit_r:11.4e} {kit_c:9.4f}")
    print(f"signal {place_count:7d} {signal_r:11.4e} {signal_c:9.4f}")
    print(f"vias   factor {via_factor:.3f} on the kit's values")
    print(f"layer_rc fit: table written to {args.table}")
    return 0


def check(args):
    clocks = read_clock_nets(os.path.join(args.grt, "clock_nets.txt"))
    extracted = read_spef(args.extracted)
    estimate = read_spef(estimate_path(args.grt, "table"))
    unit = {layer: read_spef(estimate_path(args.grt, f"unit_{layer}")) for layer in LAYERS}
    placement = read_spef(estimate_path(args.place, "table"))
    place_clocks = read_clock_nets(os.path.join(args.place, "clock_nets.txt"))
    limit = args.tolerance

    sums = {layer: [0, 0.0, 0.0, 0.0, 0.0] for layer in ROUTING}
    for name, (cap, res) in extracted.items():
        if name in clocks or cap <= 0.0 or name not in estimate:
            continue
        if not all(name in unit[layer] for layer in LAYERS):
            continue
        lengths = {layer: unit[layer][name][0] for layer in ROUTING}
        if sum(lengths.values()) < MIN_LENGTH:
            continue
        group = sums[dominant(lengths)]
        group[0] += 1
        group[1] += estimate[name][0]
        group[2] += cap
        group[3] += estimate[name][1]
        group[4] += res

    clock_sum = [0, 0.0, 0.0]
    for name in clocks:
        if name in extracted and name in estimate:
            clock_sum[0] += 1
            clock_sum[1] += estimate[name][0]
            clock_sum[2] += extracted[name][0]

    place = [0, 0.0, 0.0]
    for name, (cap, _) in placement.items():
        if name in place_clocks or name not in extracted or name in clocks:
            continue
        if extracted[name][0] <= 0.0 or cap <= 0.0:
            continue
        place[0] += 1
        place[1] += cap
        place[2] += extracted[name][0]

    failed = []
    lines = [f"Layer RC check of {args.run}: estimated against OpenRCX-extracted capacitance of signal nets,",
             f"grouped by the layer that holds most of a net's global-route length; limit {limit:.1f}%.",
             "Resistance is reported and not judged.",
             "",
             f"{'stage':10} {'layer':6} {'nets':>7} {'est. fF':>12} {'extr. fF':>12} {'C error':>8} {'R error':>8}"]
    for layer in ROUTING:
        count, est_c, ext_c, est_r, ext_r = sums[layer]
        if count < 50:
            failed.append(f"{layer}: only {count} nets")
            lines.append(f"{'grt':10} {layer:6} {count:7d}   too few nets to judge")
            continue
        error_c = 100.0 * (est_c / ext_c - 1.0)
        error_r = 100.0 * (est_r / ext_r - 1.0) if ext_r > 0 else math.nan
        verdict = "" if abs(error_c) <= limit else "  FAIL"
        if verdict:
            failed.append(f"{layer}: {error_c:+.1f}%")
        lines.append(f"{'grt':10} {layer:6} {count:7d} {est_c:12.1f} {ext_c:12.1f} {error_c:+7.1f}% "
                     f"{error_r:+7.1f}%{verdict}")
    if place[0] < 1000:
        failed.append(f"placement: only {place[0]} nets")
        lines.append(f"{'placement':10} {'all':6} {place[0]:7d}   too few nets to judge")
    else:
        error = 100.0 * (place[1] / place[2] - 1.0)
        verdict = "" if abs(error) <= limit else "  FAIL"
        if verdict:
            failed.append(f"placement: {error:+.1f}%")
        lines.append(f"{'placement':10} {'all':6} {place[0]:7d} {place[1]:12.1f} {place[2]:12.1f} {error:+7.1f}% "
                     f"{'':>8}{verdict}")
    if clock_sum[2] > 0.0:
        error = 100.0 * (clock_sum[1] / clock_sum[2] - 1.0)
        lines.append(f"{'grt':10} {'clock':6} {clock_sum[0]:7d} {clock_sum[1]:12.1f} {clock_sum[2]:12.1f} "
                     f"{error:+7.1f}%   (not judged)")
    lines.append("")
    lines.append("layer_rc check: " + ("FAIL, " + "; ".join(failed) if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("action", choices=["fit", "check"])
    parser.add_argument("--grt", required=True, help="folder of the global-route estimates")
    parser.add_argument("--place", required=True, help="folder of the placement estimates")
    parser.add_argument("--extracted", required=True, help="OpenRCX SPEF of the routed block")
    parser.add_argument("--run", default="this run", help="name of the run, for the table's header")
    parser.add_argument("--kit", help="the kit's table, for M1 and the vias (fit)")
    parser.add_argument("--table", help="table to write (fit)")
    parser.add_argument("--tolerance", type=float, default=5.0, help="limit in percent (check)")
    parser.add_argument("--report", help="report to write (check)")
    args = parser.parse_args()
    try:
        if args.action == "fit":
            if not args.kit or not args.table:
                raise ParseError("fit needs --kit and --table")
            return fit(args)
        return check(args)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"layer_rc {args.action}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
