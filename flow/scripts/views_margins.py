#!/usr/bin/env python3
# Hold margins of a block model

import argparse
import math
import re
import sys

# Cover the rows' rounding to 0.1 ps
GUARD = 0.2


def optimism(row):
    """How far a row's model arc is looser than the block, in ps, as views_arcs.tcl gives it."""
    mode, corner, port, check, arc, at_top, derated, nominal = row[:8]
    if not arc or "clock_tree_path" in check:
        return None
    if len(row) > 11 and row[11]:
        return float(row[11])
    arc, derated, nominal = float(arc), float(derated), float(nominal)
    at_top = float(at_top) if at_top else arc
    if check.startswith(("hold", "setup")):
        return derated - arc
    if check.startswith("clock to output, early"):
        return max(arc - nominal, at_top - derated)
    return max(nominal - arc, derated - at_top)


def read_rows(path):
    rows = []
    with open(path) as channel:
        for line in channel:
            if line.strip():
                rows.append(line.rstrip("\n").split("\t"))
    return rows


def port_clock(row):
    """The port, its clock where the check names one, and the kind of arc."""
    check = row[3]
    clock = None
    match = re.search(r" to (\S+)$", check)
    if match:
        clock = match.group(1)
    kind = "hold" if check.startswith("hold") else "early" if check.startswith("clock to output, early") else None
    return row[2], clock, kind


def find_margins(rows):
    margins = {}
    for row in rows:
        port, clock, kind = port_clock(row)
        value = optimism(row)
        if kind is None or value is None or value <= 0:
            continue
        margins[(port, clock, kind)] = math.ceil((value + GUARD) * 10 - 1e-6) / 10
    return margins


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def shift_values(group, tables, shift):
    """Add shift to every value of the named tables inside one timing group."""
    def shifted(match):
        numbers = ",".join(number(float(value) + shift) for value in match.group(2).split(","))
        return match.group(1) + numbers + '"'

    def table(match):
        return re.sub(r'(")([-\d.eE+,]+)"', shifted, match.group(0))

    pattern = r"\b(?:%s)\([^)]*\) \{[^}]*\}" % "|".join(tables)
    return re.sub(pattern, table, group)


def pin_span(text, port):
    """Where a pin's group starts and ends, found by its braces."""
    start = text.find(f'    pin("{port}") {{')
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    return None


def patch_pin(body, clock, kind, margin):
    """Raise a pin's hold checks or lower its early clock-to-output tables by the margin."""
    changed = 0
    parts = re.split(r"(\n\s*timing\(\) \{)", body)
    for index in range(2, len(parts), 2):
        group = parts[index]
        related = re.search(r'related_pin : "([^"]+)";', group)
        timing_type = re.search(r"timing_type : (\w+);", group)
        if not related or not timing_type:
            continue
        if clock and related.group(1) != clock:
            continue
        if kind == "hold" and timing_type.group(1) == "hold_rising":
            parts[index] = shift_values(group, ["rise_constraint", "fall_constraint"], margin)
            changed += 1
        elif kind == "early" and timing_type.group(1) == "rising_edge" and "sdf_cond" in group:
            parts[index] = shift_values(group, ["cell_rise", "cell_fall"], -margin)
            changed += 1
    return "".join(parts), changed


def main():
    parser = argparse.ArgumentParser(description="Hold margins of a block model")
    parser.add_argument("model", help="Liberty model as the router wrote it")
    parser.add_argument("rows", nargs="?", help="arc rows of that model against the block on min paths")
    parser.add_argument("output", help="Liberty model with the margins")
    parser.add_argument("--loosen", nargs=2, metavar=("PORT", "PS"),
                        help="lower the hold checks of one port instead, as a planted fault for the check")
    args = parser.parse_args()
    with open(args.model) as channel:
        text = channel.read()

    # Plant a looser hold check
    if args.loosen:
        port, amount = args.loosen[0], float(args.loosen[1])
        span = pin_span(text, port)
        if span is None:
            sys.exit(f"views-margins: no pin {port} in {args.model}")
        body, changed = patch_pin(text[span[0]:span[1]], None, "hold", -amount)
        if not changed:
            sys.exit(f"views-margins: no hold arc of {port} in {args.model}")
        with open(args.output, "w") as channel:
            channel.write(text[:span[0]] + body + text[span[1]:])
        print(f"views-margins: hold checks of {port} lowered by {amount} ps in {args.output}")
        return

    # Measure the margins
    if not args.rows:
        sys.exit("views-margins: no arc rows given")
    rows = read_rows(args.rows)
    if not rows:
        sys.exit(f"views-margins: no rows in {args.rows}")
    margins = find_margins(rows)
    mode, corner = rows[0][0], rows[0][1]
    print(f"views-margins: {mode} {corner}, {len(rows)} rows, {len(margins)} arcs take a margin")

    # Apply them pin by pin
    for (port, clock, kind), margin in sorted(margins.items()):
        span = pin_span(text, port)
        if span is None:
            sys.exit(f"views-margins: no pin {port} in {args.model}")
        start, end = span
        body, changed = patch_pin(text[start:end], clock, kind, margin)
        if not changed:
            sys.exit(f"views-margins: no {kind} arc of {port} to patch in {args.model}")
        text = text[:start] + body + text[end:]

    # Note the margins in the header
    lines = [
        "/* Margins added by flow/scripts/views_margins.py from the arc rows of views_arcs.tcl, in ps.",
        "   Each hold check below is raised, and each early clock-to-output arc lowered, by the amount",
        "   that the router's model was looser than the flat block on the same parasitics, with the",
        f"   constraints' BUFx2 at the inputs and 4 fF at the outputs, plus {GUARD} ps for the rows'",
        "   rounding. On hold the model counts a long input wire twice, as a lumped load on the driver",
        "   and again inside the check, so its data arrive later than in the flat block.",
    ]
    for (port, clock, kind), margin in sorted(margins.items(), key=lambda item: (-item[1], item[0])):
        arc = "hold" if kind == "hold" else "early clock to output"
        lines.append(f"   {port}{' to ' + clock if clock else ''} {arc} {margin:.1f}")
    lines.append("*/")
    header, rest = text.split("\n", 1)
    text = header + "\n" + "\n".join(lines) + "\n" + rest

    with open(args.output, "w") as channel:
        channel.write(text)
    worst = max(margins.items(), key=lambda item: item[1], default=None)
    if worst:
        print(f"views-margins: largest margin {worst[1]:.1f} ps on {worst[0][0]} ({worst[0][2]})")
    print(f"views-margins: written to {args.output}")


if __name__ == "__main__":
    main()
