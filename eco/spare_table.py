#!/usr/bin/env python3
"""Spare cell table"""

import argparse
import os
import re
import sys

# Import the plan's tables without leaving a __pycache__ folder in eco/
sys.dont_write_bytecode = True
from spare_plan import KINDS, ROOT, TIE_KIND, component, def_statements, fail, shown

DEFAULT_TABLE = "eco/spare_cells.txt"
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF after the ECO")
    parser.add_argument("--output", default=os.path.join(ROOT, DEFAULT_TABLE), help="table to write")
    args = parser.parse_args()

    # Collect the spares
    print(f"spare_table: reading {shown(args.def_file)}")
    units = 1000
    spares = []
    for section, words in def_statements(args.def_file, "COMPONENTS"):
        if section is None and words[0] == "UNITS":
            units = int(words[3])
        if section != "COMPONENTS" or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        name, master, status, place, orient = component(words, units)
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{name}: not a spare name (spare_CLUSTER_KIND)")
        if status not in ("PLACED", "FIXED"):
            fail(f"{name} is {status}, not PLACED or FIXED")
        spares.append((name, match.group(1), match.group(2), master, place, orient))
    if not spares:
        fail(f"{args.def_file} holds no spare_* instance")

    # Check that every cluster is complete
    masters = {kind: master for kind, master, _, _ in KINDS}
    clusters = {}
    for name, cluster, kind, master, place, orient in spares:
        if kind not in masters:
            fail(f"{name}: unknown kind {kind}")
        if master != masters[kind]:
            print(f"spare_table: note that {name} is {master}, planned as {masters[kind]}")
        clusters.setdefault(cluster, set()).add(kind)
    for cluster, kinds in sorted(clusters.items()):
        missing = [kind for kind in masters if kind not in kinds]
        if missing:
            fail(f"cluster {cluster} lacks {' '.join(missing)}")

    # Write the table
    header = f"{'name':18} {'cluster':>7} {'kind':8} {'role':4} {'master':22} {'x_um':>9} {'y_um':>9} orient"
    lines = [f"# Written by eco/spare_table.py from {shown(args.def_file)}", f"# {header}"]
    order = list(masters)
    spares.sort(key=lambda spare: (spare[1], order.index(spare[2])))
    for name, cluster, kind, master, (x, y), orient in spares:
        role = "tie" if kind == TIE_KIND else "gate"
        lines.append(f"{name:20} {cluster:>7} {kind:8} {role:4} {master:22} {x:9.3f} {y:9.3f} {orient}")
    with open(args.output, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"spare_table: {len(clusters)} clusters, {len(spares)} spares "
          f"({len(clusters)} tie cells among them), wrote {shown(args.output)}")


if __name__ == "__main__":
    main()
