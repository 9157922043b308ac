#!/usr/bin/env python3
# Hold fix list

import argparse
import collections
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")


def fail(message):
    print(f"hold fixes: FAIL {message}")
    sys.exit(1)


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (2, 7):
                fail(f"{path}: cannot read the line {line.strip()!r}")
            rows.append(fields)
    return rows


def endpoint_class(endpoint):
    if endpoint.endswith("/SI"):
        return "scan link"
    if endpoint.startswith("u_control/u_config_transfer/"):
        return "configuration transfer"
    if endpoint.startswith("u_history/"):
        return "history"
    return "other"


def unit(endpoint):
    instance = endpoint.rsplit("/", 1)[0]
    parts = instance.split("/")
    name = "/".join(parts[:2]) if parts[0] == "u_control" and len(parts) > 2 else parts[0]
    if len(parts) == 1:
        name = "top-level registers"
    return re.sub(r"\[\d+\]", "[]", name)


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder of the endpoint tables, MODE_CORNER.tsv and MODE_CORNER_cells.tsv")
parser.add_argument("--target", type=float, default=12.0, help="hold slack to reach at every corner, ps")
parser.add_argument("--fix-below", type=float, default=13.0, help="fix every endpoint below this slack, ps")
parser.add_argument("--margin", type=float, default=3.0, help="size each fix to reach the target plus this, ps")
parser.add_argument("--setup-floor", type=float, default=50.0, help="least setup slack left at a fixed endpoint, ps")
parser.add_argument("--cells", nargs="+", required=True, help="delay cells, smallest first")
parser.add_argument("--list", required=True, help="change list to write")
parser.add_argument("--summary", required=True, help="summary to write")
parser.add_argument("--source", default="", help="layout named in the list's first line")
arguments = parser.parse_args()

# Read the endpoint tables of every mode and corner
slack = collections.defaultdict(dict)
setup = {}
place = {}
start = {}
clock = {}
below = collections.defaultdict(list)
added = collections.defaultdict(dict)
for mode in MODES:
    for corner in CORNERS:
        for endpoint, startpoint, capture, hold, setup_slack, x, y in read_rows(
                os.path.join(arguments.folder, f"{mode}_{corner}.tsv")):
            hold = float(hold)
            slack[endpoint][corner] = min(hold, slack[endpoint].get(corner, hold))
            setup[endpoint] = min(float(setup_slack), setup.get(endpoint, float(setup_slack)))
            place[endpoint] = (x, y)
            start[endpoint] = startpoint
            clock[endpoint] = capture
            if hold < arguments.target:
                below[(mode, corner)].append((endpoint, hold))
        cells_path = os.path.join(arguments.folder, f"{mode}_{corner}_cells.tsv")
        if os.path.isfile(cells_path):
            for master, delay in read_rows(cells_path):
                added[master][corner] = min(float(delay), added[master].get(corner, float(delay)))
print(f"hold fixes: {len(slack)} endpoints read from {len(MODES) * len(CORNERS)} tables")

# Summarize what misses the target, by mode, corner and class
lines = [f"Hold endpoints below {arguments.target:g} ps, by mode, corner and class", ""]
lines.append(f"{'mode':6} {'corner':6} {'class':24} {'endpoints':>9} {'worst ps':>9} {'largest shortfall ps':>21}")
for mode in MODES:
    for corner in CORNERS:
        groups = collections.defaultdict(list)
        for endpoint, hold in below[(mode, corner)]:
            groups[endpoint_class(endpoint)].append(hold)
        for name in ("scan link", "configuration transfer", "history", "other"):
            holds = groups.get(name, [])
            worst = f"{min(holds):9.2f}" if holds else f"{'-':>9}"
            shortfall = f"{arguments.target - min(holds):21.2f}" if holds else f"{'-':>21}"
            lines.append(f"{mode:6} {corner:6} {name:24} {len(holds):9d} {worst} {shortfall}")
lines.append("")
lines.append(f"Scan links below {arguments.target:g} ps at ff, func mode, by the unit of the capturing register")
lines.append("")
units = collections.defaultdict(list)
for endpoint, hold in below[("func", "ff")]:
    if endpoint_class(endpoint) == "scan link":
        units[(unit(endpoint), clock[endpoint])].append(hold)
lines.append(f"{'unit':44} {'clock':8} {'links':>5} {'worst ps':>9}")
for (name, capture), holds in sorted(units.items(), key=lambda item: -len(item[1])):
    lines.append(f"{name:44} {capture:8} {len(holds):5d} {min(holds):9.2f}")

# Size a delay cell for each endpoint below the fix limit
for master in arguments.cells:
    if set(added[master]) != set(CORNERS):
        fail(f"{master} has no measured delay at every corner")
fixes = []
for endpoint in sorted(slack):
    worst = min(slack[endpoint].values())
    if worst >= arguments.fix_below:
        continue
    if not endpoint_class(endpoint) == "scan link":
        fail(f"{endpoint} is not a scan link, and only scan links are fixed by a cell at the pin")
    needed = {corner: arguments.target + arguments.margin - slack[endpoint].get(corner, 1e9) for corner in CORNERS}
    chosen = next((master for master in arguments.cells
                   if all(added[master][corner] >= needed[corner] for corner in CORNERS)), None)
    if chosen is None:
        fail(f"no delay cell covers {endpoint}, short by {max(needed.values()):.2f} ps")
    if setup[endpoint] - added[chosen]["ss"] < arguments.setup_floor:
        fail(f"{chosen} at {endpoint} would leave {setup[endpoint] - added[chosen]['ss']:.1f} ps of setup")
    fixes.append((endpoint, chosen, worst))

lines.append("")
lines.append(f"Delay cells before {len(fixes)} scan inputs below {arguments.fix_below:g} ps, "
             f"sized to reach {arguments.target + arguments.margin:g} ps")
lines.append("")
lines.append(f"{'cell':22} {'added ss ps':>11} {'added tt ps':>11} {'added ff ps':>11} {'used':>5}")
for master in arguments.cells:
    used = sum(1 for fix in fixes if fix[1] == master)
    lines.append(f"{master:22} {added[master]['ss']:11.2f} {added[master]['tt']:11.2f} {added[master]['ff']:11.2f} {used:5d}")
least_setup = min(setup[fix[0]] for fix in fixes) if fixes else 0.0
lines.append("")
lines.append(f"Least setup slack at a fixed endpoint before the fix: {least_setup:.1f} ps")

with open(arguments.summary, "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))

# Write the change list, one buffer ahead of each scan input
with open(arguments.list, "w") as change_list:
    change_list.write(f"# written by eco/hold_fixes.py from the hold endpoints of {arguments.source}\n")
    change_list.write(f"# {len(fixes)} delay cells ahead of scan inputs below {arguments.fix_below:g} ps\n")
    for number, (endpoint, master, worst) in enumerate(fixes):
        x, y = place[endpoint]
        change_list.write(f"buffer eco_hold_{number:04d} {master} {x} {y} {endpoint}\n")
print(f"hold fixes: {len(fixes)} delay cells written to {arguments.list}")
