#!/usr/bin/env python3
"""Workload power split by class and by unit"""

import argparse
import csv
import json
import re
import sys

CLASSES = [
    "clock tree",
    "clock gates",
    "register clock pins",
    "register data",
    "combinational logic",
    "repair buffers",
    "hold cells",
]
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
REPAIR = re.compile(r"^(rebuffer|split|wire|input|output|load_slew|max_cap|max_length|gain)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE)")
UNITS = [
    ("u_rotator", "rotators"),
    ("u_lms", "LMS update"),
    ("u_filter", "replica filters"),
    ("u_phase_loop", "phase loop"),
    ("u_canceller", "cancellers"),
    ("u_nco", "NCO"),
    ("u_tap_products", "tap products"),
    ("u_alignment", "alignment"),
    ("u_power", "echo power"),
    ("u_activity", "group activity"),
    ("u_history", "transmit history"),
    ("u_control", "control registers"),
]


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_split: {path} holds no power table")
    return rows


def unit_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAM"
    for key, name in UNITS:
        if re.search(rf"(^|[./]){key}([./\[]|$)", instance):
            return name
    if REGISTER.match(cell):
        return "port and pipeline registers"
    return "top-level logic"


def class_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith("ICG"):
        return "clock gates"
    if "clkbuf" in instance or "clkload" in instance or instance.startswith("sram_clock_buffer"):
        return "clock tree"
    if REGISTER.match(cell):
        return "register"
    if instance.startswith("hold"):
        return "hold cells"
    if REPAIR.match(instance):
        return "repair buffers"
    return "combinational logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power of every cell, tab-separated")
    parser.add_argument("--clock-only", required=True, help="power of every register with its data held")
    parser.add_argument("--report", help="report.json of the sign-off run, for its power figures")
    parser.add_argument("--title", default="Workload power at TT")
    args = parser.parse_args()

    rows = read_table(args.instances)
    clock_only = {row["instance"]: row for row in read_table(args.clock_only)}
    print(f"power_split: {len(rows)} cells, {len(clock_only)} registers priced with their data held", file=sys.stderr)

    # Sum by class and unit
    classes = {name: [0.0, 0.0, 0.0, 0] for name in CLASSES + ["SRAM"]}
    units = {}
    missing = 0
    for row in rows:
        instance, cell = row["instance"], row["cell"]
        if PHYSICAL.match(cell) or instance.startswith("spare_"):
            continue
        values = [float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"])]
        kind = class_of(instance, cell)
        if kind == "register":
            held = clock_only.get(instance)
            if held is None:
                missing += 1
                continue
            clock = [float(held["internal_w"]), float(held["switching_w"]), 0.0]
            data = [values[0] - clock[0], values[1] - clock[1], 0.0]
            clock[2] = values[2]
            for name, part in (("register clock pins", clock), ("register data", data)):
                for index in range(3):
                    classes[name][index] += part[index]
            classes["register clock pins"][3] += 1
        else:
            for index in range(3):
                classes[kind][index] += values[index]
            classes[kind][3] += 1
        if kind not in ("clock tree", "clock gates", "repair buffers", "hold cells"):
            unit = units.setdefault(unit_of(instance, cell), [0.0, 0])
            unit[0] += sum(values)
            unit[1] += 1
    if missing:
        sys.exit(f"power_split: {missing} registers have no row in {args.clock_only}")

    # Print the class table
    milliwatt = 1e3
    cells_total = sum(sum(values[:3]) for name, values in classes.items() if name != "SRAM")
    print(args.title)
    print()
    print(f"{'class':24s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for name in CLASSES:
        values = classes[name]
        total = sum(values[:3])
        count = "" if name == "register data" else str(values[3])
        print(f"{name:24s} {count:>7s} {values[0] * milliwatt:9.3f} {values[1] * milliwatt:9.3f} "
              f"{values[2] * milliwatt:8.3f} {total * milliwatt:8.3f} {100 * total / cells_total:5.1f}%")
    sums = [sum(classes[name][index] for name in CLASSES) for index in range(3)]
    print(f"{'standard cells':24s} {'':7s} {sums[0] * milliwatt:9.3f} {sums[1] * milliwatt:9.3f} "
          f"{sums[2] * milliwatt:8.3f} {cells_total * milliwatt:8.3f}")
    sram = classes["SRAM"]
    print(f"{'SRAM (Liberty view)':24s} {sram[3]:7d} {sram[0] * milliwatt:9.3f} {sram[1] * milliwatt:9.3f} "
          f"{sram[2] * milliwatt:8.3f} {sum(sram[:3]) * milliwatt:8.3f}")
    print()

    # Print the unit table
    print(f"{'unit':30s} {'cells':>7s} {'total':>8s}")
    for name, (total, count) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{name:30s} {count:7d} {total * milliwatt:8.3f}")
    print()

    # Compare with the sign-off figures
    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle).get("figures", {})
        for key in ("power_mw", "macro_power_mw"):
            if key not in figures:
                sys.exit(f"power_split: {args.report} has no figure {key}")
        power, macro = figures["power_mw"], figures["macro_power_mw"]
        print(f"sign-off power_mw {power:.3f}, of which SRAMs {macro:.3f} (with the limits' own figure per SRAM)")
        print(f"standard cells {power - macro:.3f} mW by sign-off, {cells_total * milliwatt:.3f} mW in this table")
        if abs((power - macro) - cells_total * milliwatt) > 0.01 * (power - macro):
            sys.exit("power_split: the table and the sign-off figures differ by more than 1%")


if __name__ == "__main__":
    main()
