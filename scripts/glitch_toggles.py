#!/usr/bin/env python3
# Glitch toggles and power

import argparse
import gzip
import re
import sys
import time
from multiprocessing import Pool
from collections import defaultdict

UNITS = (("rotators", ".u_rotator/"), ("filters", ".u_filter/"))
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC|fakeram)")


def progress(message):
    print(f"glitch_toggles: {message}", file=sys.stderr, flush=True)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def unit_of(instance):
    for unit, marker in UNITS:
        if marker in instance:
            return unit
    return None


def timesteps(vcd):
    """Time and value lines of each time step, read in large pieces."""
    carry = ""
    while True:
        piece = vcd.read(1 << 25)
        text = carry + piece
        cut = text.rfind("\n#") if piece else len(text)
        if cut < 0:
            carry = text
            continue
        for block in text[:cut].split("\n#"):
            lines = block.lstrip("#").split("\n")
            if lines[0].isdigit():
                yield int(lines[0]), lines[1:]
        if not piece:
            return
        carry = text[cut + 1:]


def count_vcd(path, scope, from_ps, until_ps):
    """Transitions per bit between settled values, inside (from_ps, until_ps)."""
    names = {}
    widths = {}
    stack = []
    started = time.time()
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as vcd:
        while True:
            words = vcd.readline().split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and ".".join(stack) == scope:
                width, code, name = int(words[2]), words[3], plain(words[4])
                names.setdefault(code, []).append(name)
                widths[code] = width
            elif words[0] == "$enddefinitions":
                break

        # Keep the last known level across an unknown, so 0-x-1 counts once and 0-x-0 never
        settled = dict.fromkeys(widths, None)
        toggles = defaultdict(int)
        unknown = defaultdict(int)
        for now, lines in timesteps(vcd):
            if now >= until_ps:
                break
            counting = now > from_ps
            # Take the last change in each time step, so that a zero-width pulse never counts
            changes = {line[1:]: line[0] for line in lines if line and line[0] in "01xz"}
            for line in lines:
                if line.startswith("b"):
                    bits, code = line[1:].split()
                    if code in widths:
                        changes[code] = bits.rjust(widths[code], "0" if bits[0] == "1" else bits[0])
            for code, value in changes.items():
                before = settled.get(code, "")
                if value == before or before == "":
                    continue
                if len(value) == 1:
                    if value in "01":
                        if counting and before is not None and before in "01":
                            toggles[code] += 1
                        settled[code] = value
                    elif counting and before is not None:
                        unknown[code] += 1
                    continue
                if before is None:
                    settled[code] = value
                    continue
                merged = []
                for bit, (new, old) in enumerate(zip(value, before)):
                    if new in "01":
                        if counting and new != old and old in "01":
                            toggles[(code, bit)] += 1
                        merged.append(new)
                    else:
                        if counting and old in "01":
                            unknown[(code, bit)] += 1
                        merged.append(old)
                settled[code] = "".join(merged)
    progress(f"{path}: {sum(toggles.values())} toggles in {time.time() - started:.0f} s")

    per_net = {}
    per_x = {}
    for code, signal_names in names.items():
        width = widths[code]
        for name in signal_names:
            if width == 1:
                per_net[name] = toggles.get(code, 0)
                per_x[name] = unknown.get(code, 0)
                continue
            for bit in range(width):
                net = f"{name}[{width - 1 - bit}]"
                per_net[net] = toggles.get((code, bit), 0)
                per_x[net] = unknown.get((code, bit), 0)
    return per_net, per_x


def read_liberty(paths):
    """Input capacitance (fF) and output pins of every cell."""
    inputs = defaultdict(dict)
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                line = line.strip()
                if line.startswith("cell ("):
                    cell = line.split("(")[1].split(")")[0].strip('" ')
                    pin = None
                elif line.startswith("pin (") and cell:
                    pin = line.split("(")[1].split(")")[0].strip('" ')
                    direction = None
                elif pin and line.startswith("direction"):
                    direction = line.split(":")[1].strip(' ;"')
                    if direction == "output":
                        outputs[cell].add(pin)
                elif pin and line.startswith("capacitance") and direction == "input":
                    inputs[cell][pin] = float(line.split(":")[1].strip(" ;"))
    return inputs, outputs


def read_netlist(path, inputs, outputs):
    """Driver instance and cell of every net, and the input pin load on it."""
    drivers = {}
    load = defaultdict(float)
    instance_re = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(")
    pin_re = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s(){}]+)\s*\)")
    text = open(path).read()
    for statement in text.split(";"):
        match = instance_re.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, instance = match.group(1), plain(match.group(2))
        for pin, net in pin_re.findall(statement):
            net = plain(net)
            if pin in outputs.get(cell, ()):
                drivers[net] = (instance, cell)
            elif pin in inputs.get(cell, {}):
                load[net] += inputs[cell][pin]
    return drivers, load


def read_spef(path):
    """Total capacitance of every net, in fF."""
    names = {}
    caps = {}
    scale = 1.0
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as spef:
        section = None
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                _, net, total = line.split()[:3]
                net = names.get(net, net)
                caps[net.replace("\\", "")] = float(total) * scale
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    return caps


def read_instances(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            instance, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[instance] = (cell, float(internal), float(switching), float(total))
    return power


def main():
    parser = argparse.ArgumentParser(description="Compare toggles of a timed and a zero-delay run and price the glitches.")
    parser.add_argument("--zero", required=True, help="VCD of the zero-delay run")
    parser.add_argument("--timed", required=True, help="VCD of the run with SDF delays")
    parser.add_argument("--scope", default="echo_canceller_tb.dut")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--until-ns", type=float, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--instances", help="power table of the zero-delay activity, for internal power")
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--nets", help="write toggles per net to this file")
    args = parser.parse_args()

    from_ps, until_ps = round(args.from_ns * 1000), round(args.until_ns * 1000)
    seconds = (args.until_ns - args.from_ns) * 1e-9

    progress("reading the Liberty files")
    inputs, outputs = read_liberty(args.liberty)
    progress("reading the netlist")
    drivers, pin_load = read_netlist(args.netlist, inputs, outputs)
    progress("reading the parasitics")
    wire_cap = read_spef(args.spef)
    progress("counting both runs")
    with Pool(2) as pool:
        jobs = [pool.apply_async(count_vcd, (path, args.scope, from_ps, until_ps)) for path in (args.zero, args.timed)]
        (zero, zero_x), (timed, timed_x) = [job.get() for job in jobs]
    power = read_instances(args.instances) if args.instances else {}

    # Sum toggles and switching power per unit, each net under its driver
    rows = defaultdict(lambda: defaultdict(float))
    extra_by_instance = defaultdict(lambda: [0, 0])
    registers = [0, 0]
    missing_cap = 0
    for net in sorted(set(zero) | set(timed)):
        driver = drivers.get(net)
        if driver is None:
            continue
        instance, cell = driver
        capacitance = wire_cap.get(net, 0.0) + pin_load.get(net, 0.0)
        if net not in wire_cap:
            missing_cap += 1
        energy = 0.5 * capacitance * 1e-15 * args.voltage ** 2
        before, after = zero.get(net, 0), timed.get(net, 0)
        for unit in ("block", unit_of(instance)):
            if unit is None:
                continue
            row = rows[unit]
            row["nets"] += 1
            row["zero"] += before
            row["timed"] += after
            row["zero_x"] += zero_x.get(net, 0)
            row["timed_x"] += timed_x.get(net, 0)
            row["zero_w"] += energy * before / seconds
            row["extra_w"] += energy * (after - before) / seconds
        extra_by_instance[instance][0] += before
        extra_by_instance[instance][1] += after
        if SEQUENTIAL.match(cell):
            registers[0] += before
            registers[1] += after

    # Scale each combinational driver's internal power by its own toggle ratio
    for instance, (cell, internal, switching, total) in power.items():
        unit = unit_of(instance)
        for key in ("block", unit):
            if key is None:
                continue
            rows[key]["signoff_w"] += total
            rows[key]["signoff_switching_w"] += switching
            rows[key]["signoff_internal_w"] += internal
        before, after = extra_by_instance.get(instance, (0, 0))
        if SEQUENTIAL.match(cell) or before == 0:
            continue
        for key in ("block", unit):
            if key is not None:
                rows[key]["extra_internal_w"] += internal * (after / before - 1)

    if missing_cap:
        progress(f"{missing_cap} driven nets have no parasitics and count pin load alone")

    # Check that both windows hold the same cycles, which the register outputs show
    progress(f"register and clock gate outputs: {registers[0]} toggles without delays, {registers[1]} with them")
    if registers[0] != registers[1]:
        progress("the windows disagree on the registers, so the runs are not aligned")
    print(f"window {args.from_ns:g} to {args.until_ns:g} ns, {args.voltage} V")
    header = ("unit", "nets", "zero toggles", "timed toggles", "ratio", "zero x", "timed x",
              "zero-delay switching mW", "extra switching mW", "extra internal mW",
              "signoff total mW", "signoff switching mW")
    print("\t".join(header))
    for unit in ("rotators", "filters", "block"):
        row = rows[unit]
        ratio = row["timed"] / row["zero"] if row["zero"] else float("nan")
        print("\t".join([unit, f"{row['nets']:.0f}", f"{row['zero']:.0f}", f"{row['timed']:.0f}", f"{ratio:.3f}",
                         f"{row['zero_x']:.0f}", f"{row['timed_x']:.0f}", f"{row['zero_w'] * 1e3:.3f}", f"{row['extra_w'] * 1e3:.3f}",
                         f"{row['extra_internal_w'] * 1e3:.3f}", f"{row['signoff_w'] * 1e3:.3f}",
                         f"{row['signoff_switching_w'] * 1e3:.3f}"]))

    if args.nets:
        with open(args.nets, "w") as table:
            table.write("net\tdriver\tcapacitance_ff\tzero\ttimed\tzero_x\ttimed_x\n")
            for net, (instance, cell) in sorted(drivers.items()):
                if net in zero or net in timed:
                    capacitance = wire_cap.get(net, 0.0) + pin_load.get(net, 0.0)
                    table.write(f"{net}\t{instance}\t{capacitance:.4f}\t{zero.get(net, 0)}\t{timed.get(net, 0)}\t"
                                f"{zero_x.get(net, 0)}\t{timed_x.get(net, 0)}\n")
    return 0 if registers[0] == registers[1] else 1


if __name__ == "__main__":
    sys.exit(main())
