#!/usr/bin/env python3
"""Nearest spare gates"""

import argparse
import os
import sys

# Import the plan's tables without leaving a __pycache__ folder in eco/
sys.dont_write_bytecode = True
from spare_plan import GATE_KINDS, KINDS, ROOT, fail, shown

DEFAULT_TABLE = "eco/spare_cells.txt"


def read_table(path):
    spares = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 8:
                fail(f"{path}:{number}: unreadable row: {line}")
            name, cluster, kind, role, master, x, y, orient = fields
            spares.append((name, cluster, kind, master, float(x), float(y), orient))
    if not spares:
        fail(f"{path}: the table holds no spare")
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("x", type=float, help="x in um")
    parser.add_argument("y", type=float, help="y in um")
    parser.add_argument("kinds", nargs="*", metavar="KIND", help=f"default: {' '.join(GATE_KINDS)}")
    parser.add_argument("--table", default=os.path.join(ROOT, DEFAULT_TABLE), help="spare table")
    args = parser.parse_args()

    known = [kind for kind, *_ in KINDS]
    for kind in args.kinds:
        if kind not in known:
            fail(f"unknown kind {kind}, known kinds: {' '.join(known)}")
    spares = read_table(args.table)
    print(f"nearest_spare: {len(spares)} spares in {shown(args.table)}, "
          f"nearest to ({args.x:.3f}, {args.y:.3f}) by Manhattan distance to the lower-left corner")

    # Find the nearest of each kind
    for kind in args.kinds or GATE_KINDS:
        candidates = [spare for spare in spares if spare[2] == kind]
        if not candidates:
            fail(f"no spare of kind {kind} in {args.table}")
        name, cluster, _, master, x, y, orient = min(
            candidates, key=lambda spare: (abs(spare[4] - args.x) + abs(spare[5] - args.y), spare[0]))
        distance = abs(x - args.x) + abs(y - args.y)
        print(f"{kind:8} {name:20} {master:22} cluster {cluster}  at ({x:.3f}, {y:.3f}) {orient:2}  "
              f"distance {distance:.3f} um")


if __name__ == "__main__":
    main()
