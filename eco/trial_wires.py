#!/usr/bin/env python3
"""Wires of a metal-only trial"""

import argparse
import hashlib
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit(f"trial_wires: {message}")


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    """Each net's routing statements and a digest of its whole text, by name"""
    nets = {}
    units = 1000
    with open(path) as layout:
        inside = False
        name = None
        text = []
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if name is None and stripped.startswith("- "):
                name = plain(stripped.split()[1])
                text = []
            if name is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    body = " ".join(text)
                    nets[name] = (hashlib.sha256(body.encode()).hexdigest(), body)
                    name = None
    if not nets:
        fail(f"{path}: no NETS section")
    return nets, units


def measure(body, units):
    """Wire length by layer in um, vias by name, and the places of the vias"""
    lengths = Counter()
    vias = Counter()
    places = set()
    for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", body)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        rest = re.sub(r"\bMASK \d+|\bTAPERRULE \S+|\bTAPER\b|\bSTYLE \d+", "", " ".join(words[1:]))
        points = POINT.findall(rest.split("RECT")[0])
        tail = POINT.sub("", rest).replace(";", "").split()
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
        if tail and tail[0] not in ("RECT", "+", "VIRTUAL"):
            vias[tail[0]] += 1
            places.add((tail[0], x, y))
    return lengths, vias, places


def compare(title, names, before, after, units):
    """Print the wires of some nets on both sides, and give the via places of each side"""
    lengths = {"before": Counter(), "after": Counter()}
    vias = {"before": Counter(), "after": Counter()}
    places = {"before": set(), "after": set()}
    for name in names:
        for side, nets in (("before", before), ("after", after)):
            if name not in nets:
                print(f"trial_wires: no net {name} in the {side} DEF")
                continue
            net_lengths, net_vias, net_places = measure(nets[name][1], units)
            lengths[side].update(net_lengths)
            vias[side].update(net_vias)
            places[side] |= {(name,) + place for place in net_places}
    print(f"\n{title}")
    print(f"{'layer':8} {'before um':>10} {'after um':>10} {'added um':>10}")
    for layer in sorted(set(lengths["before"]) | set(lengths["after"])):
        old, new = lengths["before"][layer], lengths["after"][layer]
        print(f"{layer:8} {old:10.3f} {new:10.3f} {new - old:10.3f}")
    old, new = sum(lengths["before"].values()), sum(lengths["after"].values())
    print(f"{'total':8} {old:10.3f} {new:10.3f} {new - old:10.3f}")
    print(f"{'via':8} {'before':>10} {'after':>10} {'added':>10}")
    for via in sorted(set(vias["before"]) | set(vias["after"])):
        old, new = vias["before"][via], vias["after"][via]
        print(f"{via:8} {old:10d} {new:10d} {new - old:10d}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the release")
    parser.add_argument("after", help="DEF of the trial")
    parser.add_argument("--nets", required=True, help="nets that the ECO stage rerouted, one a line")
    args = parser.parse_args()

    with open(args.nets) as listing:
        changed = [plain(line.strip()) for line in listing if line.strip()]
    print(f"trial_wires: {len(changed)} rerouted nets from {args.nets}")
    before, units = read_nets(args.before)
    after, _ = read_nets(args.after)

    # Compare every other net's text
    others = sorted(name for name in set(before) | set(after)
                    if name not in changed and before.get(name, ("",))[0] != after.get(name, ("",))[0])
    print(f"trial_wires: {len(others)} other nets differ")
    for name in others[:10]:
        print(f"trial_wires: differs: {name}")

    # Measure the rerouted nets, and the others that the router changed
    for name in changed:
        lengths = [sum(measure(nets[name][1], units)[0].values()) if name in nets else 0.0
                   for nets in (before, after)]
        print(f"trial_wires: {name}: {lengths[0]:.3f} um before, {lengths[1]:.3f} um after")
    places = compare("Rerouted nets", changed, before, after, units)
    if others:
        more = compare("Other nets changed by the router", others, before, after, units)
        for side in places:
            places[side] |= more[side]

    # List the first-level vias that were added or taken away, each with its enclosure on M1
    for label, first, second in (("added", "after", "before"), ("removed", "before", "after")):
        moved = sorted(place for place in places[first] - places[second] if place[1] == "VIA12")
        print(f"\nVIA12 {label}: {len(moved)}")
        for name, via, x, y in moved:
            print(f"  {name} at ({x / units:.3f}, {y / units:.3f})")


if __name__ == "__main__":
    main()
