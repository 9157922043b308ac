#!/usr/bin/env python3
"""Layer RC table: fit to OpenRCX extraction, and check of estimates against extraction.

fit    reads a run's global-route unit estimates (one SPEF per layer), its placement unit estimate and
       the OpenRCX SPEF of the routed block, and writes the layer RC table that the flow sources.
check  reads the estimates that a run made with its table, at global route and at placement, and the
       OpenRCX SPEF of the same run, and fails where the capacitances differ by more than the tolerance.
       It can judge each routing layer's resistance too, and can estimate again with another table
       from the run's unit estimates.
fit-resistance  keeps the capacitance of the table that a run was estimated with and fits its
       resistance again, against an extraction that gives the cut layers the kit's via resistance.

Signal nets only: clock nets carry the tree's wider spacing and are left out, as are nets with no
extracted capacitance, nets that are not in both files, and nets with no estimated wire (under 0.01 um,
which lie within one cell's pins). Nets are grouped by the layer that holds most of their estimated
length; a layer's figure is the sum over its group. Clock nets are reported apart and not judged.
"""

import argparse
import collections
import math
import os
import re
import shlex
import sys
import textwrap

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ROUTING = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
MIN_LENGTH = 0.01
UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}


class ParseError(Exception):
    pass


def read_spef(path, tally=None):
    """Return {net: (capacitance in fF, resistance in kohm)} from a SPEF file.

    With tally, a Counter, also count the file's resistor values (in kohm).
    """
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
                if tally is not None:
                    tally[fields[3]] += 1
    if c_unit is None or r_unit is None:
        raise ParseError(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise ParseError(f"{path}: no nets")
    if tally is not None:
        counts = dict(tally)
        tally.clear()
        for value, count in counts.items():
            tally[float(value) * r_unit] += count
    return {name: (c * c_unit, r * r_unit) for name, (c, r) in nets.items()}


def estimate_path(folder, stem):
    """The estimates of one stem: STEM.spef, or with several scenes the slow scene's STEM_slow.spef."""
    single = os.path.join(folder, f"{stem}.spef")
    return single if os.path.isfile(single) else os.path.join(folder, f"{stem}_slow.spef")


def short_path(word):
    """A path under the working folder, relative to it; anything else as given"""
    if os.path.isabs(word) and os.path.commonpath([word, os.getcwd()]) == os.getcwd():
        return os.path.relpath(word)
    return word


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


def require_rows(table, path):
    missing = [layer for layer in LAYERS if layer not in table["layer"]]
    missing += [f"{kind} wire" for kind in ("signal", "clock") if kind not in table["wire"]]
    if missing or not table["via"]:
        raise ParseError(f"{path}: no row for {', '.join(missing) or 'the vias'}")


def via_scale(table, reference):
    """The one factor between the via rows of two tables"""
    ratios = []
    for via, value in reference["via"].items():
        if via not in table["via"] or value <= 0.0:
            raise ParseError(f"no usable row for via {via} in both tables")
        ratios.append(table["via"][via] / value)
    if max(ratios) > 1.001 * min(ratios):
        raise ParseError("the via rows are not one multiple of the run's table, so the run's via "
                         "estimates cannot be scaled to them")
    return sum(ratios) / len(ratios)


def signal_groups(extracted, clocks, unit, estimate):
    """The routing layer that holds most of the global-route length of each judged signal net"""
    groups = {}
    for name, (cap, res) in extracted.items():
        if name in clocks or cap <= 0.0 or name not in estimate:
            continue
        if not all(name in unit[layer] for layer in LAYERS):
            continue
        lengths = {layer: unit[layer][name][0] for layer in ROUTING}
        if sum(lengths.values()) < MIN_LENGTH:
            continue
        groups[name] = dominant(lengths)
    return groups


def route_estimates(written, unit, vias, table, scale):
    """Global-route estimates of the written nets with another table.

    A unit file's capacitance is the net's length on that layer, and its resistance the length that
    the resistance estimate rests on. The two are not the same length (on run 20 their sums differ by
    up to 16% on a layer), so each quantity takes its own. The via file holds the vias at the run's
    own values, which scale takes to the table's.
    """
    estimates = {}
    for name in written:
        if not all(name in unit[layer] for layer in LAYERS):
            continue
        if name not in vias:
            raise ParseError(f"net {name} has no via estimate")
        cap = sum(table["layer"][layer][1] * unit[layer][name][0] for layer in LAYERS)
        res = sum(table["layer"][layer][0] * unit[layer][name][1] for layer in LAYERS)
        estimates[name] = (cap, res + scale * vias[name][1])
    return estimates


def place_estimates(written, unit, clocks, table, scale):
    """Placement estimates of the written signal nets with another table.

    The unit file keeps the run's via values, so its resistance is the length plus the vias.
    """
    wire_r, wire_c = table["wire"]["signal"]
    estimates = {}
    for name in written:
        if name in clocks or name not in unit:
            continue
        length, res = unit[name]
        estimates[name] = (wire_c * length, wire_r * length + scale * (res - length))
    return estimates


def compare_sums(written, again, groups, what):
    """Fail unless the written estimates and those made again agree on every group's sums"""
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, group in groups.items():
        if name not in again:
            continue
        for index in (0, 1):
            sums[group][index] += written[name][index]
            sums[group][2 + index] += again[name][index]
    for group, (cap, res, cap_again, res_again) in sums.items():
        for quantity, first, second in (("capacitance", cap, cap_again), ("resistance", res, res_again)):
            if first <= 0.0 or abs(second / first - 1.0) > 0.002:
                raise ParseError(f"{what}: the {quantity} of the {group} nets made again from the unit "
                                 f"estimates is {second:.1f} against {first:.1f} written, so the run was "
                                 f"not estimated with that table")


def check_via_values(tally, table, path):
    """Fail unless the run's most common via resistor is one of the table's via values"""
    values = [value for value in tally if value > 1e-5]
    if not values:
        raise ParseError(f"{path}: no via resistors")
    common = max(values, key=tally.get)
    if not any(abs(common / value - 1.0) < 1e-3 for value in table["via"].values()):
        raise ParseError(f"{path}: the most common via resistor ({common:.5e} kohm) is none of the "
                         "table's via values, so the run was not estimated with that table")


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


def estimate_again(args, clocks, unit, estimate, placement, place_clocks):
    """The run's estimates made again from its unit estimates with the table of --table"""
    run_table = read_table(args.run_table)
    table = read_table(args.table)
    require_rows(run_table, args.run_table)
    require_rows(table, args.table)
    tally = collections.Counter()
    vias = read_spef(estimate_path(args.grt, "unit_vias"), tally)
    place_unit = read_spef(estimate_path(args.place, "unit_signal"))

    # Confirm that the run's own table gives back what the run wrote
    check_via_values(tally, run_table, estimate_path(args.grt, "unit_vias"))
    again = route_estimates(estimate, unit, vias, run_table, 1.0)
    compare_sums(estimate, again, signal_groups(estimate, clocks, unit, again), "global route")
    again = place_estimates(placement, place_unit, place_clocks, run_table, 1.0)
    compare_sums(placement, again, {name: "placed" for name in again}, "placement")
    print(f"layer_rc check: the unit estimates give back the run's own with {args.run_table}")

    scale = via_scale(table, run_table)
    return (route_estimates(estimate, unit, vias, table, scale),
            place_estimates(placement, place_unit, place_clocks, table, scale))


def fit_resistance(args):
    clocks = read_clock_nets(os.path.join(args.grt, "clock_nets.txt"))
    extracted = read_spef(args.extracted)
    estimate = read_spef(estimate_path(args.grt, "table"))
    unit = {layer: read_spef(estimate_path(args.grt, f"unit_{layer}")) for layer in LAYERS}
    tally = collections.Counter()
    vias = read_spef(estimate_path(args.grt, "unit_vias"), tally)
    place_unit = read_spef(estimate_path(args.place, "unit_signal"))
    placement = read_spef(estimate_path(args.place, "table"))
    place_clocks = read_clock_nets(os.path.join(args.place, "clock_nets.txt"))
    run_table = read_table(args.run_table)
    kit = read_table(args.kit)
    require_rows(run_table, args.run_table)
    factor = args.via_factor
    if factor <= 0.0:
        raise ParseError("the via factor must be above zero")

    # Confirm the run's table, then take its via estimates to the kit's values
    check_via_values(tally, run_table, estimate_path(args.grt, "unit_vias"))
    again = route_estimates(estimate, unit, vias, run_table, 1.0)
    compare_sums(estimate, again, signal_groups(estimate, clocks, unit, again), "global route")
    again = place_estimates(placement, place_unit, place_clocks, run_table, 1.0)
    compare_sums(placement, again, {name: "placed" for name in again}, "placement")
    to_kit = via_scale(kit, run_table)

    # Signal nets and their groups, as the check takes them
    groups = signal_groups(extracted, clocks, unit, estimate)
    if len(groups) < 1000:
        raise ParseError(f"only {len(groups)} nets are in both files")
    members = {layer: [name for name in groups if groups[name] == layer] for layer in ROUTING}
    for layer in ROUTING:
        if len(members[layer]) < 50:
            raise ParseError(f"only {len(members[layer])} nets run mostly on {layer}")
    lengths = {name: {layer: unit[layer][name][1] for layer in LAYERS} for name in groups}
    kit_vias = {name: to_kit * vias[name][1] for name in groups}
    m1_r = run_table["layer"]["M1"][0]

    # One equation for each routing layer: over the nets that run mostly on it, the summed estimate
    # equals the summed extraction. Solved for the wires alone and for the vias alone, the rows at
    # any via factor k are wires - k * vias.
    matrix = [[sum(lengths[name][other] for name in members[layer]) for other in ROUTING] for layer in ROUTING]
    wires = solve(matrix, [sum(extracted[name][1] - m1_r * lengths[name]["M1"] for name in members[layer])
                           for layer in ROUTING])
    per_via = solve(matrix, [sum(kit_vias[name] for name in members[layer]) for layer in ROUTING])
    resistance = {layer: wire - factor * via for layer, wire, via in zip(ROUTING, wires, per_via)}
    for layer in ROUTING:
        if resistance[layer] <= 0.0:
            raise ParseError(f"the fit gives {layer} a resistance of zero or less")

    # Net-to-net residual against the via factor, and the factor that makes it least
    base_error, slope = {}, {}
    for name in groups:
        base_error[name] = (sum(wire * lengths[name][layer] for layer, wire in zip(ROUTING, wires))
                            + m1_r * lengths[name]["M1"] - extracted[name][1])
        slope[name] = kit_vias[name] - sum(via * lengths[name][layer] for layer, via in zip(ROUTING, per_via))
    best = -sum(base_error[name] * slope[name] for name in groups) / sum(slope[name] ** 2 for name in groups)

    def spread(k):
        return math.sqrt(sum((base_error[name] + k * slope[name]) ** 2 for name in groups) / len(groups))

    # Placement wire: the summed placement estimate, with the vias, equals the summed extraction
    place_len = place_vias = place_res = 0.0
    place_count = 0
    for name, (length, res) in place_unit.items():
        if name in place_clocks or name not in groups or length < MIN_LENGTH:
            continue
        place_len += length
        place_vias += to_kit * factor * (res - length)
        place_res += extracted[name][1]
        place_count += 1
    if place_count < 1000:
        raise ParseError(f"only {place_count} placed nets are in the extraction")
    signal_r = (place_res - place_vias) / place_len
    if signal_r <= 0.0:
        raise ParseError("the fit gives the placement wire a resistance of zero or less")

    # Placement wire capacitance over the listed runs, where given: the summed placement estimate of
    # their signal nets equals their summed extraction
    signal_c = run_table["wire"]["signal"][1]
    place_runs = []
    for entry in args.placement_from or []:
        fields = entry.split(":")
        if len(fields) != 3:
            raise ParseError(f"--placement-from takes NAME:RESULTS:SPEF, not {entry}")
        place_runs.append(fields)
    if place_runs:
        total_c = total_len = 0.0
        for run_name, results, spef in place_runs:
            run_extracted = read_spef(spef)
            run_unit = read_spef(estimate_path(os.path.join(results, "rc_placement"), "unit_signal"))
            run_clocks = (read_clock_nets(os.path.join(results, "rc_placement", "clock_nets.txt"))
                          | read_clock_nets(os.path.join(results, "rc_global_routing", "clock_nets.txt")))
            run_c = run_len = 0.0
            count = 0
            for name, (length, _) in run_unit.items():
                if name in run_clocks or name not in run_extracted or length < MIN_LENGTH:
                    continue
                if run_extracted[name][0] <= 0.0:
                    continue
                run_c += run_extracted[name][0]
                run_len += length
                count += 1
            if count < 1000:
                raise ParseError(f"{run_name}: only {count} placed nets are in the extraction")
            print(f"layer_rc fit-resistance: {run_name}: {count} placed signal nets, {run_len:.0f} um, "
                  f"{run_c:.1f} fF extracted, {run_c / run_len:.5f} fF/um")
            total_c += run_c
            total_len += run_len
        signal_c = total_c / total_len

    # Write the table
    source = args.run_table
    with open(source) as text:
        fitted = re.search(r"^# Fitted on ([^:]+):", text.read(), re.M)
    origin = f"{short_path(source)}, fitted on {fitted[1]}" if fitted else short_path(source)
    command = shlex.join(["python3"] + [short_path(word) for word in sys.argv])
    kept = "the clock wire's capacitance" if args.placement_from else "the wire capacitance"
    notes = (f"Capacitance, the M1 row and {kept} are those of {origin}. Resistance is "
             f"fitted on {args.run}: {len(groups)} signal nets, global-route estimates against OpenRCX "
             "extraction of the routed block with the kit's via resistance on every cut layer. Each "
             "routing layer's resistance makes the summed estimate of the nets that run mostly on that "
             "layer equal their summed extraction, with the kit's via values times "
             f"{factor:.3f}. The placement wire makes the summed placement estimate of the signal nets, "
             "vias included, equal their extraction. Clock wires take the M5 row, as the clock tree "
             "step sets them.")
    if place_runs:
        names = " and ".join(run_name for run_name, _, _ in place_runs)
        notes += (f" The placement wire's capacitance is fitted on {names} together, so that their summed "
                  "placement estimate of the signal nets equals their summed extraction.")
    lines = [
        "# Layer RC table of the echo canceller's layout flow, in kohm/um and fF/um",
        "#",
        "# Generated by scripts/layer_rc.py fit-resistance; do not edit by hand. Command:",
    ]
    lines += textwrap.wrap(command, 100, initial_indent="#   ", subsequent_indent="#       ",
                           break_long_words=False, break_on_hyphens=False)
    lines.append("#")
    lines += textwrap.wrap(notes, 100, initial_indent="# ", subsequent_indent="# ")
    lines += [
        "",
        f"set_layer_rc -layer M1 -resistance {m1_r:.5e} -capacitance {run_table['layer']['M1'][1]:.5e}",
    ]
    for layer in ROUTING:
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer]:.5e} "
                     f"-capacitance {run_table['layer'][layer][1]:.5e}")
    lines.append(f"set_wire_rc -signal -resistance {signal_r:.5e} -capacitance {signal_c:.5e}")
    lines.append(f"set_wire_rc -clock -resistance {resistance['M5']:.5e} -capacitance {run_table['wire']['clock'][1]:.5e}")
    lines.append("")
    for via in VIAS:
        if via in kit["via"]:
            lines.append(f"set_layer_rc -via {via} -resistance {kit['via'][via] * factor:.5e}")
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")

    # Report the fit against the run's own estimates
    new_table = read_table(args.table)
    refit = route_estimates(estimate, unit, vias, new_table, via_scale(new_table, run_table))
    print(f"layer_rc fit-resistance: {len(groups)} signal nets from {args.run}")
    print(f"{'layer':6} {'nets':>7} {'R kohm/um':>11} {'was':>11} {'extr. kohm':>11} {'est. kohm':>10} "
          f"{'error':>7} {'was':>10} {'error':>7}")
    for layer in ROUTING:
        extr = sum(extracted[name][1] for name in members[layer])
        now = sum(refit[name][1] for name in members[layer])
        was = sum(estimate[name][1] for name in members[layer])
        print(f"{layer:6} {len(members[layer]):7d} {resistance[layer]:11.4e} {run_table['layer'][layer][0]:11.4e} "
              f"{extr:11.1f} {now:10.1f} {100.0 * (now / extr - 1.0):+6.1f}% {was:10.1f} "
              f"{100.0 * (was / extr - 1.0):+6.1f}%")
    print(f"{'signal':6} {place_count:7d} {signal_r:11.4e} {run_table['wire']['signal'][0]:11.4e}  "
          f"C {signal_c:.5f} fF/um, was {run_table['wire']['signal'][1]:.5f}")
    print(f"vias   kit's values times {factor:.3f}; net-to-net rms {spread(factor):.4f} kohm, "
          f"least at a factor of {best:.3f} ({spread(best):.4f} kohm)")
    print(f"layer_rc fit-resistance: table written to {args.table}")
    return 0


def check(args):
    clocks = read_clock_nets(os.path.join(args.grt, "clock_nets.txt"))
    extracted = read_spef(args.extracted)
    estimate = read_spef(estimate_path(args.grt, "table"))
    unit = {layer: read_spef(estimate_path(args.grt, f"unit_{layer}")) for layer in LAYERS}
    placement = read_spef(estimate_path(args.place, "table"))
    place_clocks = read_clock_nets(os.path.join(args.place, "clock_nets.txt"))
    if args.table:
        estimate, placement = estimate_again(args, clocks, unit, estimate, placement, place_clocks)
    limit = args.tolerance
    r_limit = args.resistance_tolerance

    sums = {layer: [0, 0.0, 0.0, 0.0, 0.0] for layer in ROUTING}
    for name, layer in signal_groups(extracted, clocks, unit, estimate).items():
        cap, res = extracted[name]
        group = sums[layer]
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

    place = [0, 0.0, 0.0, 0.0, 0.0]
    for name, (cap, res) in placement.items():
        if name in place_clocks or name not in extracted or name in clocks:
            continue
        if extracted[name][0] <= 0.0 or cap <= 0.0:
            continue
        place[0] += 1
        place[1] += cap
        place[2] += extracted[name][0]
        place[3] += res
        place[4] += extracted[name][1]

    failed = []
    if r_limit is None:
        lines = [f"Layer RC check of {args.run}: estimated against OpenRCX-extracted capacitance of signal nets,",
                 f"grouped by the layer that holds most of a net's global-route length; limit {limit:.1f}%.",
                 "Resistance is reported and not judged."]
    else:
        lines = [f"Layer RC check of {args.run}: estimated against OpenRCX-extracted capacitance and resistance",
                 "of signal nets, grouped by the layer that holds most of a net's global-route length.",
                 f"Limits: {limit:.1f}% on capacitance, {r_limit:.1f}% on each routing layer's resistance.",
                 "Resistance at placement and the clock nets are reported and not judged."]
    if args.table:
        lines += [f"Estimates made again with {args.table} from the run's unit estimates. The run's own",
                  f"were written with {args.run_table}."]
    lines += ["",
              f"{'stage':10} {'layer':6} {'nets':>7} {'est. fF':>12} {'extr. fF':>12} {'C error':>8} {'R error':>8}"
              + (f" {'est. kohm':>10} {'extr. kohm':>10}" if r_limit is not None else "")]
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
        if r_limit is None:
            lines.append(f"{'grt':10} {layer:6} {count:7d} {est_c:12.1f} {ext_c:12.1f} {error_c:+7.1f}% "
                         f"{error_r:+7.1f}%{verdict}")
            continue
        if not abs(error_r) <= r_limit:
            failed.append(f"{layer} resistance: {error_r:+.1f}%")
            verdict = "  FAIL"
        lines.append(f"{'grt':10} {layer:6} {count:7d} {est_c:12.1f} {ext_c:12.1f} {error_c:+7.1f}% "
                     f"{error_r:+7.1f}% {est_r:10.1f} {ext_r:10.1f}{verdict}")
    if place[0] < 1000:
        failed.append(f"placement: only {place[0]} nets")
        lines.append(f"{'placement':10} {'all':6} {place[0]:7d}   too few nets to judge")
    else:
        error = 100.0 * (place[1] / place[2] - 1.0)
        verdict = "" if abs(error) <= limit else "  FAIL"
        if verdict:
            failed.append(f"placement: {error:+.1f}%")
        if r_limit is None:
            lines.append(f"{'placement':10} {'all':6} {place[0]:7d} {place[1]:12.1f} {place[2]:12.1f} {error:+7.1f}% "
                         f"{'':>8}{verdict}")
        else:
            error_r = 100.0 * (place[3] / place[4] - 1.0) if place[4] > 0 else math.nan
            lines.append(f"{'placement':10} {'all':6} {place[0]:7d} {place[1]:12.1f} {place[2]:12.1f} {error:+7.1f}% "
                         f"{error_r:+7.1f}% {place[3]:10.1f} {place[4]:10.1f}{verdict}")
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
    parser.add_argument("action", choices=["fit", "fit-resistance", "check"])
    parser.add_argument("--grt", required=True, help="folder of the global-route estimates")
    parser.add_argument("--place", required=True, help="folder of the placement estimates")
    parser.add_argument("--extracted", required=True, help="OpenRCX SPEF of the routed block")
    parser.add_argument("--run", default="this run", help="name of the run, for the table's header")
    parser.add_argument("--kit", help="the kit's table, for M1 (fit) and the vias (fit, fit-resistance)")
    parser.add_argument("--table", help="table to write (fit, fit-resistance), or to estimate with "
                                        "instead of the run's own (check)")
    parser.add_argument("--run-table", help="table that the run's estimates were written with "
                                            "(fit-resistance, and check with --table)")
    parser.add_argument("--via-factor", type=float, default=1.0,
                        help="factor on the kit's via values (fit-resistance)")
    parser.add_argument("--tolerance", type=float, default=5.0, help="limit in percent (check)")
    parser.add_argument("--resistance-tolerance", type=float,
                        help="limit in percent on each routing layer's resistance (check)")
    parser.add_argument("--report", help="report to write (check)")
    parser.add_argument("--placement-from", action="append", metavar="NAME:RESULTS:SPEF",
                        help="a run whose placement estimates and extraction the placement wire's "
                             "capacitance is fitted on, repeated for each run (fit-resistance)")
    args = parser.parse_args()
    try:
        if args.action == "fit":
            if not args.kit or not args.table:
                raise ParseError("fit needs --kit and --table")
            return fit(args)
        if args.action == "fit-resistance":
            if not args.kit or not args.table or not args.run_table:
                raise ParseError("fit-resistance needs --kit, --table and --run-table")
            return fit_resistance(args)
        if bool(args.table) != bool(args.run_table):
            raise ParseError("check takes --table and --run-table together")
        if args.resistance_tolerance is not None and not args.resistance_tolerance > 0.0:
            raise ParseError("the resistance tolerance must be above zero")
        return check(args)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"layer_rc {args.action}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
