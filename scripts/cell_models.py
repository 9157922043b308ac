#!/usr/bin/env python3
# Timed cell models for a netlist

import argparse
import re
import sys
from pathlib import Path

KIT_SUFFIX = "_ASAP7_75t_R"
CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9]+)(_ASAP7_75t_(?:R|L|SL))\s+\S")


def read_kit(folder):
    primitives = {}
    modules = {}
    for path in sorted(Path(folder).glob("asap7sc7p5t_*_RVT_*.v")):
        kind = None
        block = []
        for line in path.read_text().splitlines():
            words = line.split()
            if kind is None and words and words[0] in ("primitive", "module"):
                kind = words[0]
                name = words[1].split("(")[0]
                block = []
            if kind is None:
                continue
            block.append(line)
            if words and words[0] == "end" + kind:
                text = "\n".join(block) + "\n"
                if kind == "primitive":
                    primitives.setdefault(name, text)
                elif name.endswith(KIT_SUFFIX):
                    modules[name[: -len(KIT_SUFFIX)]] = text
                kind = None
    return primitives, modules


def used_cells(netlist):
    cells = set()
    with open(netlist) as source:
        for line in source:
            match = CELL_PATTERN.match(line)
            if match:
                cells.add((match.group(1), match.group(2)))
    return sorted(cells)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's RVT cell models under every flavour a netlist uses.")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--timescale", default="1ns/1ps")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    primitives, modules = read_kit(args.kit)
    cells = used_cells(args.netlist)

    # Take the primitives once, since every kit file repeats them
    parts = [f"`timescale {args.timescale}\n"]
    parts.extend(primitives.values())

    # Rename each base cell to the flavour that the netlist names
    missing = []
    for base, suffix in cells:
        if base not in modules:
            missing.append(base + suffix)
            continue
        text = modules[base].replace(base + KIT_SUFFIX, base + suffix, 1)
        parts.append("`celldefine\n" + text + "`endcelldefine\n")

    Path(args.output).write_text("\n".join(parts))
    print(f"cell_models: {len(cells) - len(missing)} cells, {len(primitives)} primitives in {args.output}")
    if missing:
        print("cell_models: no kit model for " + " ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
