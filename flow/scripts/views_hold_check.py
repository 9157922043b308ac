#!/usr/bin/env python3
# Hold arcs of the block models against the block

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views_margins import optimism, read_rows  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")


def kind_of(check):
    if check.startswith("hold"):
        return "hold"
    if check.startswith("clock to output, early"):
        return "early"
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold arcs of the block models against the block")
    parser.add_argument("rows", nargs="+", help="arc rows of views_arcs.tcl on min paths")
    parser.add_argument("--bound", type=float, default=1.0, help="largest optimism allowed, in ps")
    args = parser.parse_args()

    failures = 0
    worst = {}
    counts = {}

    # Read every row of hold and early clock to output
    for path in args.rows:
        for row in read_rows(path):
            if len(row) < 11:
                print(f"views-hold-check: FAIL short row in {path}: {' '.join(row)}")
                failures += 1
                continue
            mode, corner, port, check = row[:4]
            kind = kind_of(check)
            if kind is None:
                continue
            key = (mode, corner, kind)
            counts[key] = counts.get(key, 0) + 1
            value = optimism(row)
            if value is None:
                print(f"views-hold-check: FAIL {mode} {corner} {port} has no model arc for {check}")
                failures += 1
                continue
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, port)
            if value > args.bound:
                print(f"views-hold-check: FAIL {mode} {corner} {port} {check}: model looser than the "
                      f"block by {value:.1f} ps (model {row[4]}, block {row[6]} derated, {row[7]} nominal)")
                failures += 1

    # Report the worst of each mode, corner and kind, and any that is missing
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("hold", "early"):
                key = (mode, corner, kind)
                if key not in counts:
                    print(f"views-hold-check: FAIL {mode} {corner} has no {kind} rows, so it is undecided")
                    failures += 1
                    continue
                value, port = worst.get(key, (float("nan"), "none"))
                print(f"views-hold-check: {mode} {corner} {kind:5} {counts[key]:4} arcs, "
                      f"worst optimism {value:+.1f} ps at {port}")

    if failures:
        print(f"views-hold-check: failed, {failures} arcs over {args.bound} ps or undecided")
        sys.exit(1)
    print(f"views-hold-check: passed, no hold or early clock-to-output arc looser than the block "
          f"by more than {args.bound} ps")


if __name__ == "__main__":
    main()
