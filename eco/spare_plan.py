#!/usr/bin/env python3
"""Spare gate plan"""

import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DEF = "build/flow/results/asap7/echo_canceller/base/6_final.def"
DEFAULT_LIST = "eco/changes/spares.txt"
LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"
CELL_LEF = f"{LEF_DIR}/asap7sc7p5t_28_R_1x_220121a.lef"
MACRO_LEF = f"{LEF_DIR}/fakeram_256x64.lef"
MACRO = "fakeram_256x64"
SKIPPED_MASTERS = ("TAPCELL", "FILLER", "DECAP")
MARGIN = 3.0
SHARE = 0.01

# Cluster contents, in their order along the row: kind, master, inputs, output.
# Every master is RVT, so the spares leave the block's LVT and SLVT share as it is.
KINDS = [
    ("tie_low", "TIELOx1_ASAP7_75t_R", (), "L"),
    ("nand2", "NAND2xp5_ASAP7_75t_R", ("A", "B"), "Y"),
    ("nor2", "NOR2xp67_ASAP7_75t_R", ("A", "B"), "Y"),
    ("inv", "INVx1_ASAP7_75t_R", ("A",), "Y"),
    ("buf", "BUFx2_ASAP7_75t_R", ("A",), "Y"),
    ("aoi22", "AOI22xp5_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), "Y"),
    ("oai22", "OAI22xp5_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), "Y"),
    # The library has no 2:1 multiplexer, so AO22 with the cluster's inverter on the select stands in
    ("ao22", "AO22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), "Y"),
    ("flop", "SDFHx1_ASAP7_75t_R", ("CLK", "D", "SE", "SI"), "QN"),
]
TIE_KIND = "tie_low"
GATE_KINDS = [kind for kind, *_ in KINDS if kind != TIE_KIND]


def fail(message):
    sys.exit(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {message}")


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def read_lef(path):
    macros = {}
    name = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "NETS", "GROUPS", "FILLS")


def def_statements(path, last_section):
    """Yield (section, words) for each statement of the DEF up to the end of last_section."""
    section = None
    pending = []
    with open(path) as design:
        for line in design:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "END" and section and words[1:2] == [section]:
                if section == last_section:
                    return
                section = None
                continue
            pending += words
            while ";" in pending:
                end = pending.index(";")
                statement, pending = pending[:end], pending[end + 1:]
                if section is None and statement and statement[0] in SECTIONS:
                    section = statement[0]
                elif statement:
                    yield section, statement


def component(words, units):
    """Name, master, status, lower-left in um and orientation of a COMPONENTS statement."""
    name, master = words[1].replace("\\", ""), words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
            return name, master, word, (x, y), words[index + 5]
    return name, master, "UNPLACED", None, None


def read_def(path):
    units = 1000
    die = None
    rows, macros, blockages = [], [], []
    cells = spares = 0
    for section, words in def_statements(path, "BLOCKAGES"):
        if section is None and words[0] == "UNITS":
            units = int(words[3])
        elif section is None and words[0] == "DIEAREA":
            die = [int(words[i]) / units for i in (2, 3, 6, 7)]
        elif section is None and words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x / units, (x + count * step) / units, y / units, step / units))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master, status, place, orient = component(words, units)
            halo = [0.0] * 4
            if "HALO" in words:
                values = [word for word in words[words.index("HALO") + 1:] if word != "SOFT"]
                halo = [int(value) / units for value in values[:4]]
            if name.startswith("spare_"):
                spares += 1
            if master == MACRO:
                macros.append((name, place, orient, halo))
            elif place and not master.startswith(SKIPPED_MASTERS):
                cells += 1
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
            for index, word in enumerate(words):
                if word == "RECT":
                    blockages.append([int(words[index + i]) / units for i in (2, 3, 6, 7)])
    return die, rows, macros, blockages, cells, spares


def subtract(pieces, low, high):
    kept = []
    for start, end in pieces:
        if high <= start or low >= end:
            kept.append((start, end))
            continue
        if low > start:
            kept.append((start, low))
        if high < end:
            kept.append((high, end))
    return kept


def spread(count, start, end):
    return [start + (index + 0.5) * (end - start) / count for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=os.path.join(ROOT, DEFAULT_DEF), help="routed DEF")
    parser.add_argument("--output", default=os.path.join(ROOT, DEFAULT_LIST), help="change list to write")
    args = parser.parse_args()

    # Check the masters and their pins
    library = read_lef(CELL_LEF)
    for kind, master, inputs, output in KINDS:
        if master not in library:
            fail(f"{master} is not in {CELL_LEF}")
        pins = library[master]["pins"]
        for pin in inputs + (output,):
            if pin not in pins:
                fail(f"{master} has no pin {pin} in {CELL_LEF}")
        wanted = {pin: "INPUT" for pin in inputs}
        wanted[output] = "OUTPUT"
        found = {pin: way for pin, way in pins.items() if way in ("INPUT", "OUTPUT")}
        if found != wanted:
            fail(f"{master}: pins {sorted(found.items())} in the LEF, expected {sorted(wanted.items())}")
    widths = [library[master]["size"][0] for _, master, _, _ in KINDS]
    cluster_width = sum(widths)
    row_height = max(library[master]["size"][1] for _, master, _, _ in KINDS)

    # Read the floorplan
    print(f"spare_plan: reading {shown(args.def_file)}")
    die, rows, macros, blockages, cells, spares = read_def(args.def_file)
    if not die or not rows or not cells:
        fail(f"{args.def_file}: no DIEAREA, ROWs or placed standard cells")
    if spares:
        fail(f"{args.def_file} already holds {spares} spare_* instances")
    macro_size = read_lef(MACRO_LEF)[MACRO]["size"]
    print(f"spare_plan: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(rows)} rows, "
          f"{len(macros)} x {MACRO}, {len(blockages)} placement blockages, {cells} placed standard cells")

    # Build the keep-out boxes
    keepouts = [[x0 - MARGIN, y0 - MARGIN, x1 + MARGIN, y1 + MARGIN] for x0, y0, x1, y1 in blockages]
    for name, place, orient, halo in macros:
        if not place:
            fail(f"{name} is not placed")
        width, height = macro_size if orient in ("N", "S", "FN", "FS") else macro_size[::-1]
        keepouts.append([place[0] - halo[0] - MARGIN, place[1] - halo[1] - MARGIN,
                         place[0] + width + halo[2] + MARGIN, place[1] + height + halo[3] + MARGIN])
    core = [min(row[0] for row in rows), min(row[2] for row in rows),
            max(row[1] for row in rows), max(row[2] for row in rows) + row_height]
    print(f"spare_plan: core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}, "
          f"{MARGIN} um kept from its edge and from every SRAM and blockage")

    # Collect the free stretch of each row, grouped into regions of equal x span
    regions = {}
    for x0, x1, y, step in rows:
        if y < core[1] + MARGIN or y + row_height > core[3] - MARGIN:
            continue
        pieces = [(max(x0, core[0] + MARGIN), min(x1, core[2] - MARGIN))]
        for left, bottom, right, top in keepouts:
            if bottom < y + row_height and top > y:
                pieces = subtract(pieces, left, right)
        for start, end in pieces:
            if end - start >= cluster_width:
                regions.setdefault((round(start, 3), round(end, 3)), []).append((y, x0, step))
    if not regions:
        fail("no row has room for a cluster")

    # Share the clusters among the regions by area
    clusters = round(cells * SHARE / len(GATE_KINDS))
    areas = {span: (span[1] - span[0]) * len(lines) * row_height for span, lines in regions.items()}
    total = sum(areas.values())
    counts = {span: int(clusters * area / total) for span, area in areas.items()}
    for span in sorted(areas, key=lambda span: clusters * areas[span] / total - counts[span], reverse=True):
        if sum(counts.values()) == clusters:
            break
        counts[span] += 1

    # Lay each region's clusters on an even grid
    points = []
    for span, lines in sorted(regions.items(), key=lambda item: (-item[1][0][0], item[0][0])):
        count = counts[span]
        if not count:
            continue
        lines.sort()
        width, height = span[1] - span[0], len(lines) * row_height
        grid_rows = max(1, min(count, round(math.sqrt(count * height / width))))
        shares = [count // grid_rows + (index < count % grid_rows) for index in range(grid_rows)]
        bottom, top = lines[0][0], lines[-1][0] + row_height
        print(f"spare_plan: region x {span[0]:.3f}..{span[1]:.3f} y {bottom:.3f}..{top:.3f} um, "
              f"{count} clusters on {grid_rows} grid lines")
        for share, centre_y in zip(shares, spread(grid_rows, bottom, top)):
            y, origin, step = min(lines, key=lambda line: abs(line[0] + row_height / 2 - centre_y))
            for centre_x in spread(share, span[0], span[1]):
                x = min(max(centre_x - cluster_width / 2, span[0]), span[1] - cluster_width)
                x = origin + math.ceil(round((x - origin) / step, 6)) * step
                if x + cluster_width > span[1]:
                    x -= step
                points.append((x, y))

    # Write the change list
    digits = max(2, len(str(len(points) - 1)))
    text = [f"# Written by eco/spare_plan.py from {shown(args.def_file)}"]
    for number, (x, y) in enumerate(sorted(points, key=lambda point: (-point[1], point[0]))):
        cluster = f"spare_{number:0{digits}d}"
        text += ["", f"# cluster {number:0{digits}d}", f"net {cluster}_low"]
        for (kind, master, inputs, output), width in zip(KINDS, widths):
            text.append(f"cell {cluster}_{kind} {master} {x:.3f} {y:.3f}")
            if kind == TIE_KIND:
                text.append(f"connect {cluster}_{kind} {output} {cluster}_low")
            text += [f"connect {cluster}_{kind} {pin} {cluster}_low" for pin in inputs]
            x += width
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as changes:
        changes.write("\n".join(text) + "\n")

    gates = len(points) * len(GATE_KINDS)
    print(f"spare_plan: {len(points)} clusters, {gates} spare gates and {len(points)} tie cells, "
          f"{100 * gates / cells:.2f}% of {cells} placed standard cells")
    print(f"spare_plan: cluster width {cluster_width:.3f} um, wrote {shown(args.output)}")


if __name__ == "__main__":
    main()
