#!/usr/bin/env python3
"""DRC windows of several sign-off runs"""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

# Cut layers, which a window's GDS holds only inside the window (V0, V1 and V2 of the ASAP7 stream map)
WINDOW_LAYERS = ((18, 0), (21, 0), (25, 0))


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    box = db.Box()
    for layer, datatype in WINDOW_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        box = box + db.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        raise ValueError(f"{path}: no shapes on the window layers")
    centre = box.to_dtype(layout.dbu).center()
    return round(centre.x * 2) / 2, round(centre.y * 2) / 2


def marker_rules(path):
    rules = {}
    with open(path) as markers:
        for line in markers:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}: unparsed marker line: {line.strip()}")
            rules[fields[0]] = rules.get(fields[0], 0) + 1
    return rules


def run_figures(run):
    with open(os.path.join(run, "report.json")) as report_file:
        report = json.load(report_file)
    drc = report["checks"]["drc"]
    figures = drc.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        raise ValueError(f"{run}: the drc check has no marker figures")
    windows_note = [note for note in drc.get("notes", []) if "windows" in note]
    match = re.search(r"on (\d+) of the die's (\d+) windows", " ".join(windows_note))
    if not match:
        raise ValueError(f"{run}: no window count among the drc notes")
    return drc["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"], \
        int(match.group(1)), int(match.group(2))


def read_listing(path, seen, checked_by):
    labels = []
    with open(path) as listing:
        for line in listing:
            match = re.match(r"# run (\d+): (\S+)$", line.strip())
            if match:
                if int(match.group(1)) != len(labels) + 1:
                    raise ValueError(f"{path}: run {match.group(1)} out of order")
                labels.append(match.group(2))
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not re.fullmatch(r"\d+(,\d+)*", fields[2]):
                raise ValueError(f"{path}: unparsed window line: {line.strip()}")
            runs = fields[2].split(",")
            if any(int(run) < 1 or int(run) > len(labels) for run in runs):
                raise ValueError(f"{path}: window names a run that the listing does not: {line.strip()}")
            centre = (float(fields[0]), float(fields[1]))
            seen.add(centre)
            checked_by.setdefault(centre, []).extend(runs)
    if not labels or not seen:
        raise ValueError(f"{path}: no runs or no windows")
    return labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="sign-off output folders, each with report.json and drc/")
    parser.add_argument("--list", help="file to write each checked window's centre and the runs that checked it")
    parser.add_argument("--previous", help="a listing written earlier, whose runs and windows count as checked")
    parser.add_argument("--new-in", help="a run folder whose window layouts are written: print how many of its "
                                         "windows the other runs have not checked, and nothing else")
    args = parser.parse_args()
    if not args.runs and not args.previous:
        parser.error("name sign-off runs, an earlier listing or both")

    seen = set()
    checked_by = {}
    total_windows = None
    labels = []
    if args.previous:
        labels = read_listing(args.previous, seen, checked_by)
        print(f"{args.previous}: {len(seen)} windows checked by {len(labels)} earlier runs")
    for number, run in enumerate(args.runs, len(labels) + 1):
        status, violations, stock, count, total_windows = run_figures(run)
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if len(paths) != count:
            raise ValueError(f"{run}: {len(paths)} window layouts for {count} windows in the report")
        centres = {window_centre(path) for path in paths}
        rules = marker_rules(os.path.join(run, "drc", "violations.txt"))
        new = centres - seen
        seen |= centres
        for centre in centres:
            checked_by.setdefault(centre, []).append(str(number))
        print(f"{run}: drc {status}, {count} windows ({len(new)} not checked before), "
              f"{violations} markers outside the stock classes, {stock} stock markers")
        print("    rules with markers: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))

    # Count the windows of a started run that are new, from its window layouts alone
    if args.new_in:
        paths = sorted(glob.glob(os.path.join(args.new_in, "drc", "window*.gds")))
        if not paths:
            raise ValueError(f"{args.new_in}: no window layouts")
        centres = {window_centre(path) for path in paths}
        print(f"{args.new_in}: {len(paths)} windows, {len(centres - seen)} not checked before")
        return

    print(f"distinct windows checked: {len(seen)} of {total_windows}")

    # Write the checked windows, by centre from south to north and west to east
    if args.list:
        with open(args.list, "w") as listing:
            listing.write("# Written by scripts/drc_windows.py: the windows checked, by the centre of their cut-layer shapes in um,\n"
                          "# and the runs that checked them\n")
            for number, run in enumerate(labels + args.runs, 1):
                listing.write(f"# run {number}: {run}\n")
            for x, y in sorted(seen, key=lambda centre: (centre[1], centre[0])):
                listing.write(f"{x:8.1f} {y:8.1f}  {','.join(checked_by[(x, y)])}\n")
        print(f"drc_windows: {len(seen)} windows written to {args.list}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        sys.exit(1)
