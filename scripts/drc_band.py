#!/usr/bin/env python3
"""The flow's DRC deck on tiles of the die north of a given height"""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

HALO_UM = 5.0


def clip_tile(layout, top, box, inner, path, plant):
    dbu = layout.dbu
    region = db.Box(*(round(value / dbu) for value in box))
    clipped = layout.clip(top.cell_index(), region)
    tile = db.Layout()
    tile.dbu = dbu
    for index in layout.layer_indexes():
        tile.layer(layout.get_info(index))
    # Copy the clipped cell tree into a layout of its own
    target = tile.create_cell(top.name)
    target.copy_tree(layout.cell(clipped))
    layout.prune_cell(clipped, -1)

    # Plant an M3 wire 10 nm wide, below the width rule, where no M3 lies within 0.5 um
    if plant:
        metal3 = tile.layer(30, 0)
        existing = db.Region(target.begin_shapes_rec(metal3))
        inside = db.Box(*(round(value / dbu) for value in inner))
        clearance = round(0.5 / dbu)
        step = round(0.25 / dbu)
        site = None
        for y0 in range(inside.bottom + clearance, inside.top - clearance, step):
            for x0 in range(inside.left + clearance, inside.right - clearance, step):
                wire = db.Box(x0, y0, x0 + round(0.010 / dbu), y0 + round(0.5 / dbu))
                if existing.interacting(db.Region(wire.enlarged(clearance, clearance))).is_empty():
                    site = wire
                    break
            if site:
                break
        if site is None:
            raise ValueError("no free place on M3 in the first tile for the planted fault")
        target.shapes(metal3).insert(site)
        print(f"drc_band: planted an M3 wire 10 nm wide at {site.to_dtype(dbu)} um", flush=True)

    tile.write(path)


def markers(report, box):
    tree = ElementTree.parse(report)
    inside = {}
    outside = 0
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        points = []
        for value in item.iter("value"):
            points += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.text or "")]
        if len(points) < 2:
            raise ValueError(f"{report}: a marker of {category} has no position")
        x = sum(points[0::2]) / len(points[0::2])
        y = sum(points[1::2]) / len(points[1::2])
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            inside[category] = inside.get(category, 0) + 1
        else:
            outside += 1
    return inside, outside


def run_tile(deck, folder, name, box):
    path = os.path.join(folder, f"{name}.gds")
    report = os.path.join(folder, f"{name}.lyrdb")
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}",
               "-rd", "thr=1"]
    with open(os.path.join(folder, f"{name}.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(report):
        raise RuntimeError(f"{name}: the deck ended with exit {result.returncode} and no report")
    return markers(report, box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--south", type=float, required=True, help="lower edge of the first row of tiles in um")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--stock", required=True, help="comma-separated rules that sign-off counts as stock")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--plant", action="store_true", help="plant an M3 spacing fault in the first tile")
    parser.add_argument("--tiles", type=int, help="run the first tiles alone")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    stock = set(args.stock.split(","))

    # Read the layout and lay tiles over the die from the given height northwards
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    die = top.dbbox()
    columns = math.ceil(die.right / args.size - 1e-6)
    rows = math.ceil((die.top - args.south) / args.size - 1e-6)
    pending = [(i, j) for j in range(rows) for i in range(columns)]
    print(f"drc_band: {columns} x {rows} tiles of {args.size} um from y {args.south} um to {die.top} um",
          flush=True)
    if args.tiles:
        pending = pending[:args.tiles]
        print(f"drc_band: running the first {len(pending)} alone", flush=True)

    # Cut each tile with a halo, so that a rule near its edge sees the shapes beyond
    jobs = {}
    for number, (i, j) in enumerate(pending):
        south = args.south + j * args.size
        box = (i * args.size, south, min((i + 1) * args.size, die.right), min(south + args.size, die.top))
        halo = (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
        name = f"tile_{i}_{j}"
        clip_tile(layout, top, halo, box, os.path.join(args.out, f"{name}.gds"), args.plant and number == 0)
        jobs[name] = box

    # Run the deck on every tile
    totals = {}
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {pool.submit(run_tile, args.deck, args.out, name, box): name for name, box in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                inside, halo_markers = future.result()
            except (RuntimeError, ValueError, ElementTree.ParseError, subprocess.TimeoutExpired) as error:
                print(f"drc_band: {name}: FAILED, {error}", flush=True)
                failures += 1
                continue
            for rule, count in inside.items():
                totals[rule] = totals.get(rule, 0) + count
            other = {rule: count for rule, count in inside.items() if rule not in stock}
            print(f"drc_band: {name}: {sum(inside.values())} markers, {sum(other.values())} outside the stock rules"
                  f"{' ' + str(other) if other else ''}, {halo_markers} in the halo only", flush=True)

    other_total = sum(count for rule, count in totals.items() if rule not in stock)
    print("drc_band: rules with markers: " + ", ".join(f"{rule} {count}" for rule, count in sorted(totals.items())))
    if failures:
        print(f"drc_band: FAIL, {failures} tiles did not run")
        return 1
    if other_total:
        print(f"drc_band: FAIL, {other_total} markers outside the stock rules in {len(jobs)} tiles")
        return 1
    print(f"drc_band: PASS, {len(jobs)} tiles, no marker outside the stock rules")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"drc_band: {error}", file=sys.stderr)
        sys.exit(1)
