#!/usr/bin/env python3
"""How often each register group takes a new value, from a VCD of the workload"""

import argparse
import collections
import re
import sys


def read_groups(path):
    groups = collections.Counter()
    fates = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"register_changes: unreadable line in {path}: {line.strip()}")
            source, fate = fields[0], fields[1]
            group = re.sub(r"(\[\d+\])+$", "", source).replace("/", ".")
            groups[group] += 1
            fates.setdefault(group, set()).add(fate)
    return groups, fates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--registers", required=True, help="register record of synthesis")
    parser.add_argument("--scope", default="echo_canceller_tb.dut", help="scope of the design in the VCD")
    parser.add_argument("--clock", default="dsp_clk", help="clock whose rising edges sample the registers")
    parser.add_argument("--top", type=int, default=0, help="print only this many groups, by bits")
    parser.add_argument("--clock-only", help="power of every register with its data held, to price each group")
    args = parser.parse_args()

    groups, fates = read_groups(args.registers)
    print(f"register_changes: {sum(groups.values())} register bits in {len(groups)} groups", file=sys.stderr)

    # Price each group's clock pins
    clock_power = collections.Counter()
    if args.clock_only:
        with open(args.clock_only) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "instance":
                    continue
                group = re.sub(r"(\[\d+\])+$", "", fields[0].split("$")[0]).replace("/", ".")
                clock_power[group] += float(fields[5])

    # Read the header: one code may stand for several names
    handle = open(args.vcd)
    scope = []
    names = collections.defaultdict(list)
    widths = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names[words[3]].append(".".join(scope + [words[4]]))
            widths[words[3]] = int(words[2])
        elif words[0] == "$enddefinitions":
            break
    prefix = args.scope + "."
    clock_name = prefix + args.clock
    clock_codes = [code for code, found in names.items() if clock_name in found]
    if not clock_codes:
        sys.exit(f"register_changes: no signal {clock_name} in {args.vcd}")
    clock = clock_codes[0]
    wanted = {}
    for code, found in names.items():
        for name in found:
            if name.startswith(prefix) and name[len(prefix):] in groups:
                wanted.setdefault(code, []).append(name[len(prefix):])
    print(f"register_changes: {len(wanted)} of the groups' signals found in the VCD, sampled on {clock_name}",
          file=sys.stderr)

    # Sample every wanted signal on each rising clock edge
    current = {}
    sampled = {}
    changed = collections.Counter()
    toggles = collections.Counter()
    touched = set()
    cycles = 0
    clock_value = "0"
    for line in handle:
        first = line[0]
        if first == "b":
            value, code = line[1:].split()
        elif first in "01xzXZ":
            value, code = first, line[1:].strip()
        else:
            continue
        if code == clock:
            if value == "1" and clock_value == "0":
                cycles += 1
                for touched_code in touched:
                    new = current[touched_code]
                    old = sampled.get(touched_code)
                    if old is not None and old != new:
                        width = max(len(old), len(new))
                        old, new = old.rjust(width, "0"), new.rjust(width, "0")
                        changed[touched_code] += 1
                        toggles[touched_code] += sum(1 for a, b in zip(old, new) if a != b)
                    sampled[touched_code] = new
                touched = set()
            clock_value = value
            continue
        if code in wanted:
            current[code] = value
            touched.add(code)
    if cycles == 0:
        sys.exit("register_changes: the clock never rose")

    # Report each group: the share of cycles in which it changed, and its bits' toggle rate
    rows = []
    for code, group_names in wanted.items():
        for group in group_names:
            rows.append((group, groups[group], changed[code] / cycles, toggles[code] / cycles / widths[code],
                         ",".join(sorted(fates[group]))))
    missing = sorted(set(groups) - {row[0] for row in rows})
    rows.sort(key=lambda row: -row[1])
    print(f"{cycles} cycles of {args.clock}")
    if args.clock_only:
        rows.sort(key=lambda row: -clock_power[row[0]] * (1 - row[2]))
        print(f"{'register group':64s} {'bits':>5s} {'changed':>8s} {'bit rate':>8s} {'clock uW':>9s} {'held uW':>8s}")
        for group, bits, share, rate, fate in rows[: args.top or len(rows)]:
            price = clock_power[group] * 1e6
            print(f"{group:64s} {bits:5d} {share:8.4f} {rate:8.4f} {price:9.1f} {price * (1 - share):8.1f}")
    else:
        print(f"{'register group':64s} {'bits':>5s} {'changed':>8s} {'bit rate':>8s}  fate")
        for group, bits, share, rate, fate in rows[: args.top or len(rows)]:
            print(f"{group:64s} {bits:5d} {share:8.4f} {rate:8.4f}  {fate}")
    if missing:
        print(f"{len(missing)} groups not in the VCD ({sum(groups[name] for name in missing)} bits): "
              + " ".join(missing[:20]) + (" ..." if len(missing) > 20 else ""))


if __name__ == "__main__":
    main()
