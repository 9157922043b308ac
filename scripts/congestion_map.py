#!/usr/bin/env python3
"""Congestion map from global-route guides"""

import argparse
import array
import bisect
import os
import struct
import sys
import time
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_LEF = os.path.join(ROOT, "build", "platform", "asap7", "lef")
DEFAULT_TECH_LEF = os.path.join(PLATFORM_LEF, "asap7_tech_1x_201209.lef")
DEFAULT_MACRO_LEF = os.path.join(PLATFORM_LEF, "fakeram_256x64.lef")
DEFAULT_LAYERS = "M2,M3,M4,M5,M6,M7"

SCALE_TOP = 1.2
MAX_WIDTH = 800

# Leave gcells with fewer free tracks out of the ratios. A gcell that a macro edge almost covers
# keeps a track or so and would otherwise head the list with two nets.
MIN_CAPACITY = 2.0

# DEF sections that are read line by line without being parsed
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "SLOTS", "FILLS", "NETS",
                    "SCANCHAINS", "GROUPS", "REGIONS", "STYLES", "PROPERTYDEFINITIONS", "BEGINEXT"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "ROW",
                      "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}


class MapError(Exception):
    pass


def progress(message):
    print(message, flush=True)


# LEF reading

def read_layer_directions(path):
    directions = {}
    layer = None
    definitions = False
    with open(path) as lef:
        for line in lef:
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            if fields[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = fields[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif fields[0] == "LAYER" and len(fields) >= 2 and layer is None:
                layer = fields[1]
            elif fields[0] == "END" and layer is not None and len(fields) >= 2 and fields[1] == layer:
                layer = None
            elif fields[0] == "DIRECTION" and layer is not None:
                if len(fields) < 2 or fields[1] not in ("HORIZONTAL", "VERTICAL"):
                    raise MapError(f"{path}: unreadable DIRECTION of layer {layer}: {line.strip()}")
                directions[layer] = fields[1][0]
    if not directions:
        raise MapError(f"{path}: no layer with a DIRECTION")
    return directions


def read_macro_lef(path):
    macros = {}
    macro = None
    in_obs = False
    definitions = False
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            key = fields[0]
            if key == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = fields[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif key == "MACRO":
                name = fields[1]
                macro = {"size": None, "obs": []}
                macros[name] = macro
            elif macro is None:
                continue
            elif fields[:2] == ["END", name]:
                macro = None
            elif key == "SIZE":
                try:
                    macro["size"] = (float(fields[1]), float(fields[3]))
                except (IndexError, ValueError):
                    raise MapError(f"{path}:{number}: unreadable SIZE: {line.strip()}")
            elif key == "OBS":
                in_obs = True
                layer = None
            elif in_obs and key == "END":
                in_obs = False
            elif in_obs and key == "LAYER":
                layer = fields[1]
            elif in_obs and key == "RECT":
                values = [field for field in fields[1:] if field != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                try:
                    xl, yl, xh, yh = (float(value) for value in values)
                except ValueError:
                    raise MapError(f"{path}:{number}: unreadable OBS rectangle: {line.strip()}")
                macro["obs"].append((layer, min(xl, xh), min(yl, yh), max(xl, xh), max(yl, yh)))
            elif in_obs and key in ("POLYGON", "ITERATE", "PATH"):
                raise MapError(f"{path}:{number}: OBS {key} is not supported: {line.strip()}")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise MapError(f"{path}: macro {name} has no SIZE")
    if not macros:
        raise MapError(f"{path}: no MACRO")
    return macros


# DEF reading

def def_statements(handle, counter):
    tokens = []
    for line in handle:
        counter[0] += 1
        counter[1] += len(line)
        if line.lstrip().startswith("#"):
            continue
        for token in line.replace(";", " ; ").split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
        if len(tokens) == 2 and tokens[0] == "END":
            yield tokens
            tokens = []
    if tokens:
        yield tokens


def to_int(token, where):
    try:
        return int(round(float(token)))
    except ValueError:
        raise MapError(f"{where}: number expected, found {token}")


def parse_component(tokens, macros, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise MapError(f"{where}: unreadable component: {' '.join(tokens[:6])}")
    if tokens[2] not in macros:
        return None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise MapError(f"{where}: unreadable placement of {tokens[1]}")
            x = to_int(tokens[index + 2], where)
            y = to_int(tokens[index + 3], where)
            return tokens[1], tokens[2], x, y, tokens[index + 5]
    raise MapError(f"{where}: macro {tokens[1]} ({tokens[2]}) is not placed")


def orient_rect(rect, width, height, orient):
    xl, yl, xh, yh = rect
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "E": lambda x, y: (y, width - x),
        "W": lambda x, y: (height - y, x),
        "FE": lambda x, y: (y, x),
        "FW": lambda x, y: (height - y, width - x),
    }
    if orient not in transforms:
        raise MapError(f"unknown orientation {orient}")
    ax, ay = transforms[orient](xl, yl)
    bx, by = transforms[orient](xh, yh)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_rect(tokens, index, where):
    values = tokens[index:index + 8]
    if len(values) < 8 or values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
        raise MapError(f"{where}: unreadable rectangle: {' '.join(values)}")
    xl, yl, xh, yh = (to_int(values[i], where) for i in (1, 2, 5, 6))
    return min(xl, xh), min(yl, yh), max(xl, xh), max(yl, yh)


def read_polygon(tokens, index, where):
    xs, ys = [], []
    while index < len(tokens) and tokens[index] == "(":
        xs.append(to_int(tokens[index + 1], where))
        ys.append(to_int(tokens[index + 2], where))
        index += 4
    if len(xs) < 3:
        raise MapError(f"{where}: unreadable polygon")
    return (min(xs), min(ys), max(xs), max(ys)), index


def parse_blockage(tokens, obstructions, notes, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise MapError(f"{where}: unreadable blockage: {' '.join(tokens[:8])}")
    if tokens[1] != "LAYER":
        return
    layer = tokens[2]
    index = 3
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT":
            obstructions.setdefault(layer, []).append(read_rect(tokens, index + 1, where))
            index += 9
        elif token == "POLYGON":
            rect, index = read_polygon(tokens, index + 1, where)
            obstructions.setdefault(layer, []).append(rect)
            notes["polygon"] = notes.get("polygon", 0) + 1
        else:
            index += 1


def parse_special_net(tokens, obstructions, notes, where):
    layer = None
    width = 0
    points = []
    last = None

    # Close the current path into wire rectangles
    def flush():
        if layer is None or width <= 0:
            return
        half = width / 2
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if ay == by:
                rect = (min(ax, bx), ay - half, max(ax, bx), ay + half)
            elif ax == bx:
                rect = (ax - half, min(ay, by), ax + half, max(ay, by))
            else:
                raise MapError(f"{where}: diagonal special wire on {layer}")
            obstructions.setdefault(layer, []).append(rect)
            notes["wires"] = notes.get("wires", 0) + 1

    index = 0
    routing = False
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "+" and index + 1 < count:
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                flush()
                layer, width = tokens[index + 2], to_int(tokens[index + 3], where)
                points, last, routing = [], None, True
                index += 4
            elif keyword == "SHIELD":
                flush()
                layer, width = tokens[index + 3], to_int(tokens[index + 4], where)
                points, last, routing = [], None, True
                index += 5
            elif keyword in ("SHAPE", "STYLE", "MASK") and routing:
                index += 3
            elif keyword == "RECT":
                flush()
                layer, routing = None, False
                obstructions.setdefault(tokens[index + 2], []).append(read_rect(tokens, index + 3, where))
                index += 11
            elif keyword == "POLYGON":
                flush()
                layer, routing = None, False
                polygon_layer = tokens[index + 2]
                rect, index = read_polygon(tokens, index + 3, where)
                obstructions.setdefault(polygon_layer, []).append(rect)
                notes["polygon"] = notes.get("polygon", 0) + 1
            else:
                flush()
                layer, routing = None, False
                index += 2
        elif token == "NEW" and routing:
            flush()
            layer, width = tokens[index + 1], to_int(tokens[index + 2], where)
            points, last = [], None
            index += 3
        elif token == "(" and routing:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) < 2:
                raise MapError(f"{where}: unreadable point in special wire on {layer}")
            x = last[0] if values[0] == "*" else to_int(values[0], where)
            y = last[1] if values[1] == "*" else to_int(values[1], where)
            last = (x, y)
            points.append(last)
            index = end + 1
        else:
            # Via names and the net header carry no wire
            index += 1
    flush()


def read_def(path, macros):
    design = {"units": None, "die": None, "tracks": {}, "gcell": {}, "macros": [], "obstructions": {}}
    notes = {}
    counter = [0, 0]
    section = None
    size = os.path.getsize(path)
    with open(path) as handle:
        statements = def_statements(handle, counter)
        for tokens in statements:
            where = f"{path}:{counter[0]}"
            if not tokens:
                continue
            key = tokens[0]
            if section is not None:
                if key == "END":
                    if tokens[1:2] != [section]:
                        raise MapError(f"{where}: END {section} expected, found {' '.join(tokens)}")
                    if section == "SPECIALNETS":
                        progress(f"  DEF read up to END SPECIALNETS (line {counter[0]}), rest not needed")
                        section = "done"
                        break
                    section = None
                elif section == "COMPONENTS":
                    placed = parse_component(tokens, macros, where)
                    if placed:
                        design["macros"].append(placed)
                elif section == "BLOCKAGES":
                    parse_blockage(tokens, design["obstructions"], notes, where)
                elif section == "SPECIALNETS":
                    parse_special_net(tokens, design["obstructions"], notes, where)
                continue
            if key == "UNITS":
                design["units"] = to_int(tokens[3], where)
            elif key == "DIEAREA":
                values = [to_int(token, where) for token in tokens[1:] if token not in ("(", ")")]
                if len(values) != 4:
                    raise MapError(f"{where}: only a rectangular DIEAREA is supported")
                design["die"] = (min(values[0], values[2]), min(values[1], values[3]),
                                 max(values[0], values[2]), max(values[1], values[3]))
            elif key == "TRACKS":
                if len(tokens) < 9 or tokens[3] != "DO" or tokens[5] != "STEP" or "LAYER" not in tokens:
                    raise MapError(f"{where}: unreadable TRACKS: {' '.join(tokens)}")
                start, number, step = (to_int(tokens[i], where) for i in (2, 4, 6))
                # Merge into sets, because the flow writes the same M2 pattern several times
                for layer in tokens[tokens.index("LAYER") + 1:]:
                    design["tracks"].setdefault((layer, tokens[1]), set()).update(
                        start + i * step for i in range(number))
            elif key == "GCELLGRID":
                if len(tokens) != 7 or tokens[3] != "DO" or tokens[5] != "STEP":
                    raise MapError(f"{where}: unreadable GCELLGRID: {' '.join(tokens)}")
                axis = tokens[1]
                start, number, step = (to_int(tokens[i], where) for i in (2, 4, 6))
                if number > 1:
                    design["gcell"].setdefault(axis, (start, step))
            elif key in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS"):
                section = key
                progress(f"  DEF {key} at line {counter[0]} ({100 * counter[1] // max(size, 1)}% of file)")
            elif key in SKIPPED_SECTIONS:
                for line in handle:
                    counter[0] += 1
                    counter[1] += len(line)
                    fields = line.split()
                    if fields[:2] == ["END", key]:
                        break
                else:
                    raise MapError(f"{path}: END {key} missing")
            elif key in SKIPPED_STATEMENTS:
                continue
            elif key == "END" and tokens[1:2] == ["DESIGN"]:
                break
            else:
                raise MapError(f"{where}: unexpected DEF statement: {' '.join(tokens[:8])}")
    if section not in (None, "done"):
        raise MapError(f"{path}: file ends inside {section}")
    for field in ("units", "die"):
        if design[field] is None:
            raise MapError(f"{path}: no {field.upper()} statement")
    if not design["tracks"]:
        raise MapError(f"{path}: no TRACKS statements")
    design["notes"] = notes
    return design


# Guide reading

def read_guides(path, layer_index):
    boxes = array.array("q")
    skipped = {}
    extents = {}
    nets = 0
    net_open = False
    net_name = None
    size = os.path.getsize(path)
    step = max(size // 10, 1)
    reported = step
    read = 0
    with open(path) as guides:
        for number, line in enumerate(guides, 1):
            read += len(line)
            if read >= reported:
                progress(f"  guides {100 * read // size}%: {nets} nets, {len(boxes) // 6} boxes kept")
                reported += step
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 5 and net_open:
                try:
                    xl, yl, xh, yh = map(int, fields[:4])
                except ValueError:
                    raise MapError(f"{path}:{number}: unreadable guide box: {line.strip()}")
                if xh <= xl or yh <= yl:
                    raise MapError(f"{path}:{number}: empty guide box: {line.strip()}")
                extents[xh - xl] = extents.get(xh - xl, 0) + 1
                extents[yh - yl] = extents.get(yh - yl, 0) + 1
                layer = fields[4]
                if layer not in layer_index:
                    skipped[layer] = skipped.get(layer, 0) + 1
                    continue
                boxes.extend((nets, layer_index[layer], xl, yl, xh, yh))
            elif len(fields) == 1 and fields[0] == "(" and net_name is not None and not net_open:
                net_open = True
            elif len(fields) == 1 and fields[0] == ")" and net_open:
                net_open = False
                net_name = None
                nets += 1
            elif len(fields) == 1 and fields[0] not in ("(", ")") and net_name is None and not net_open:
                net_name = fields[0]
            else:
                raise MapError(f"{path}:{number}: unexpected line: {line.strip()}")
    if net_open or net_name is not None:
        raise MapError(f"{path}: file ends inside the guide of net {net_name}")
    if not len(boxes):
        raise MapError(f"{path}: no guide boxes on the routing layers")
    return boxes, nets, skipped, extents


# Gcell grid

class Grid:
    def __init__(self, die, origin, step):
        self.die = die
        self.origin = origin
        self.step = step
        self.columns = max(1, (die[2] - origin[0]) // step)
        self.rows = max(1, (die[3] - origin[1]) // step)

    # Give the last column and row the rest of the die, as the router does
    def column_edges(self, column):
        low = self.origin[0] + column * self.step
        high = self.die[2] if column == self.columns - 1 else low + self.step
        return low, high

    def row_edges(self, row):
        low = self.origin[1] + row * self.step
        high = self.die[3] if row == self.rows - 1 else low + self.step
        return low, high

    def column_of(self, x):
        return min(max(int((x - self.origin[0]) // self.step), 0), self.columns - 1)

    def row_of(self, y):
        return min(max(int((y - self.origin[1]) // self.step), 0), self.rows - 1)


def choose_grid(design, extents, gcell_um):
    die = design["die"]
    units = design["units"]
    if gcell_um:
        step = int(round(gcell_um * units))
        origin = (die[0], die[1])
        source = "option"
    elif "X" in design["gcell"] and "Y" in design["gcell"]:
        (x0, step_x), (y0, step_y) = design["gcell"]["X"], design["gcell"]["Y"]
        if step_x != step_y:
            raise MapError(f"GCELLGRID steps differ ({step_x}, {step_y}), give --gcell")
        step, origin = step_x, (x0, y0)
        source = "DEF GCELLGRID"
    else:
        step = max(extents, key=lambda extent: (extents[extent], -extent))
        origin = (die[0], die[1])
        source = "most common guide box extent"
    if step <= 0:
        raise MapError("gcell size must be positive")
    return Grid(die, origin, step), source


# Demand

def build_demand(boxes, layers, directions, grid, wires_only):
    cells = grid.columns * grid.rows
    demand = [array.array("i", bytes(4 * cells)) for _ in layers]
    stamp = [array.array("q", [-1]) * cells for _ in layers]
    edges = [0] * len(layers)
    horizontal = [directions[layer] == "H" for layer in layers]
    off_grid = outside = 0
    ox, oy = grid.origin
    step = grid.step
    die_xl, die_yl, die_xh, die_yh = grid.die
    last_column, last_row = grid.columns - 1, grid.rows - 1
    columns = grid.columns
    for start in range(0, len(boxes), 6):
        net, layer, xl, yl, xh, yh = boxes[start:start + 6]
        if xl < die_xl or yl < die_yl or xh > die_xh or yh > die_yh:
            outside += 1
            continue
        c0, xl_rest = divmod(xl - ox, step)
        c1, xh_rest = divmod(xh - ox, step)
        r0, yl_rest = divmod(yl - oy, step)
        r1, yh_rest = divmod(yh - oy, step)
        if xl_rest or yl_rest or (xh_rest and xh != die_xh) or (yh_rest and yh != die_yh):
            off_grid += 1
        c0, r0 = min(c0, last_column), min(r0, last_row)
        c1 = min(c1 - (0 if xh_rest else 1), last_column)
        r1 = min(r1 - (0 if yh_rest else 1), last_row)

        # Count the gcell edges that a wire crosses along the preferred direction
        span, width = (c1 - c0, r1 - r0 + 1) if horizontal[layer] else (r1 - r0, c1 - c0 + 1)
        edges[layer] += span * width
        if wires_only and span == 0:
            continue

        layer_demand = demand[layer]
        layer_stamp = stamp[layer]
        for row in range(r0, r1 + 1):
            base = row * columns
            for cell in range(base + c0, base + c1 + 1):
                if layer_stamp[cell] != net:
                    layer_stamp[cell] = net
                    layer_demand[cell] += 1
    return demand, edges, off_grid, outside


# Capacity

def layer_tracks(design, layer, direction):
    axis = "Y" if direction == "H" else "X"
    positions = sorted(design["tracks"].get((layer, axis), ()))
    if len(positions) < 2:
        raise MapError(f"no TRACKS {axis} for layer {layer} in the DEF")
    steps = sorted(b - a for a, b in zip(positions, positions[1:]))
    return positions, steps[len(steps) // 2]


def build_capacity(design, grid, layers, directions, obstructions, adjustment):
    columns, rows = grid.columns, grid.rows
    capacity = []
    details = []
    for layer in layers:
        direction = directions[layer]
        positions, pitch = layer_tracks(design, layer, direction)
        lanes = rows if direction == "H" else columns
        edges = grid.row_edges if direction == "H" else grid.column_edges
        base = []
        for lane in range(lanes):
            low, high = edges(lane)
            base.append(bisect.bisect_left(positions, high) - bisect.bisect_left(positions, low))
        free = array.array("d", bytes(8 * columns * rows))
        for row in range(rows):
            for column in range(columns):
                free[row * columns + column] = base[row if direction == "H" else column]
        original = sum(free)

        # Take out the length of every track that an obstruction covers. A track counts as blocked
        # when its centre line lies within half a pitch of the shape, so that an M2 rail takes the
        # one track under it and leaves the two beside it free.
        half = pitch / 2
        for xl, yl, xh, yh in obstructions.get(layer, ()):
            if direction == "H":
                across_low, across_high, along_low, along_high = yl - half, yh + half, xl, xh
                lane_of, span_of, span_edges = grid.row_of, grid.column_of, grid.column_edges
            else:
                across_low, across_high, along_low, along_high = xl - half, xh + half, yl, yh
                lane_of, span_of, span_edges = grid.column_of, grid.row_of, grid.row_edges
            first = bisect.bisect_right(positions, across_low)
            last = bisect.bisect_left(positions, across_high)
            if last <= first:
                continue
            blocked = {}
            for position in positions[first:last]:
                lane = lane_of(position)
                blocked[lane] = blocked.get(lane, 0) + 1
            for span in range(span_of(along_low), span_of(max(along_high - 1, along_low)) + 1):
                low, high = span_edges(span)
                share = (min(high, along_high) - max(low, along_low)) / (high - low)
                if share <= 0:
                    continue
                for lane, count in blocked.items():
                    cell = lane * columns + span if direction == "H" else span * columns + lane
                    free[cell] -= count * share

        for cell in range(len(free)):
            free[cell] = max(free[cell], 0.0) * (1 - adjustment)
        capacity.append(free)
        per_gcell = sum(base) / len(base)
        details.append({"pitch": pitch, "tracks": per_gcell, "original": original,
                        "blocked": 1 - sum(free) / ((1 - adjustment) * original) if original else 0})
    return capacity, details


# Ratios

def metric_groups(layers, directions, metric):
    if metric == "worst":
        return [(layer, [index]) for index, layer in enumerate(layers)]
    return [(name, [index for index, layer in enumerate(layers) if directions[layer] == name])
            for name in ("H", "V")]


def gcell_ratios(demand, capacity, groups, cells):
    ratio = array.array("d", bytes(8 * cells))
    worst_group = array.array("b", [-1]) * cells
    starved = [0] * len(demand)
    for index, (layer_demand, layer_capacity) in enumerate(zip(demand, capacity)):
        for cell in range(cells):
            if layer_demand[cell] and layer_capacity[cell] < MIN_CAPACITY:
                starved[index] += 1
    for number, (_, members) in enumerate(groups):
        group_demand = [sum(values) for values in zip(*(demand[index] for index in members))]
        group_capacity = [sum(values) for values in zip(*(capacity[index] for index in members))]
        for cell in range(cells):
            if group_capacity[cell] < MIN_CAPACITY:
                continue
            value = group_demand[cell] / group_capacity[cell]
            if value > ratio[cell]:
                ratio[cell] = value
                worst_group[cell] = number
    return ratio, worst_group, starved


def tightest_window(demand, capacity, groups, columns, rows, size):
    size = max(1, min(size, columns, rows))

    # Sum each window with prefix tables
    def prefix(arrays):
        table = [[0.0] * (columns + 1) for _ in range(rows + 1)]
        for row in range(rows):
            running = 0.0
            above, here = table[row], table[row + 1]
            for column in range(columns):
                cell = row * columns + column
                running += sum(values[cell] for values in arrays)
                here[column + 1] = above[column + 1] + running
        return table

    def window_sum(table, column, row):
        top, right = row + size, column + size
        return table[top][right] - table[row][right] - table[top][column] + table[row][column]

    best = None
    for name, members in groups:
        demand_table = prefix([demand[index] for index in members])
        capacity_table = prefix([capacity[index] for index in members])
        for row in range(rows - size + 1):
            for column in range(columns - size + 1):
                window_capacity = window_sum(capacity_table, column, row)
                if window_capacity < MIN_CAPACITY * size * size:
                    continue
                value = window_sum(demand_table, column, row) / window_capacity
                if best is None or value > best[0]:
                    best = (value, column, row, name)
    return best, size


# Colours

RAMP = [(0.0, (30, 40, 120), "dark blue"), (0.3, (40, 110, 220), "blue"), (0.55, (40, 190, 120), "green"),
        (0.75, (230, 220, 40), "yellow"), (0.9, (250, 140, 20), "orange"), (1.0, (210, 40, 20), "red")]
OVER_COLOUR = (235, 0, 235)
TOP_COLOUR = (255, 255, 255)
STEPS = 20


def ramp(fraction):
    for (f0, c0, _), (f1, c1, _) in zip(RAMP, RAMP[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(round(a + (b - a) * t)) for a, b in zip(c0, c1))
    return RAMP[-1][1]


def make_palette():
    colours = [ramp((index + 0.5) / STEPS) for index in range(STEPS)] + [OVER_COLOUR, TOP_COLOUR]
    codes = {}
    for name in ("background", "outline", "text"):
        codes[name] = len(colours)
        colours.append((255, 255, 255) if name == "background" else (0, 0, 0))
    return colours, codes


def colour_index(value):
    if value >= SCALE_TOP:
        return STEPS + 1
    if value >= 1.0:
        return STEPS
    return int(value * STEPS)


FONT = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], ">": ["100", "010", "001", "010", "100"],
}


def draw_text(pixels, width, x, y, text, colour, zoom=2):
    for character in text:
        glyph = FONT[character]
        for gy, line in enumerate(glyph):
            for gx, bit in enumerate(line):
                if bit == "1":
                    for dy in range(zoom):
                        for dx in range(zoom):
                            pixels[(y + gy * zoom + dy) * width + x + gx * zoom + dx] = colour
        x += 4 * zoom


def rectangle_pixels(pixels, width, left, top, right, bottom, code):
    for px in range(left, right + 1):
        pixels[top * width + px] = code
        pixels[bottom * width + px] = code
    for py in range(top, bottom + 1):
        pixels[py * width + left] = code
        pixels[py * width + right] = code


def write_png(path, width, height, pixels, palette):
    rows = []
    previous = None
    for y in range(height):
        row = bytes(pixels[y * width:(y + 1) * width])
        # Repeat rows as filter Up, which zlib packs to almost nothing
        rows.append(b"\x02" + bytes(width) if row == previous else b"\x00" + row)
        previous = row
    raw = b"".join(rows)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = b"".join(bytes(colour) for colour in palette)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", plte)
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, grid, ratio, macro_boxes, scale):
    palette, codes = make_palette()
    die = grid.die
    per_pixel = grid.step / scale
    map_width = int(-(-(die[2] - die[0]) // per_pixel))
    map_height = int(-(-(die[3] - die[1]) // per_pixel))
    margin = 12
    legend_height = 40
    width = map_width + 2 * margin
    height = map_height + 2 * margin + legend_height
    pixels = bytearray([codes["background"]]) * (width * height)

    # Paint the gcells
    column_of_pixel = [grid.column_of(int(die[0] + (px + 0.5) * per_pixel)) for px in range(map_width)]
    for py in range(map_height):
        row = grid.row_of(int(die[3] - (py + 0.5) * per_pixel))
        base = row * grid.columns
        start = (margin + py) * width + margin
        pixels[start:start + map_width] = bytes(colour_index(ratio[base + column])
                                                for column in column_of_pixel)

    # Outline the die and the macros
    def to_pixel(x, y):
        return (margin + int((x - die[0]) / per_pixel), margin + int((die[3] - y) / per_pixel))

    def rectangle(xl, yl, xh, yh, code):
        left, top = to_pixel(xl, yh)
        right, bottom = to_pixel(xh, yl)
        left, top = max(left, margin - 1), max(top, margin - 1)
        right, bottom = min(right, margin + map_width), min(bottom, margin + map_height)
        rectangle_pixels(pixels, width, left, top, right, bottom, code)

    for xl, yl, xh, yh in macro_boxes:
        rectangle(xl, yl, xh, yh, codes["outline"])
    rectangle(die[0] - per_pixel, die[1] - per_pixel, die[2] + per_pixel, die[3] + per_pixel,
              codes["outline"])

    # Draw the legend bar with its ticks
    bar_top = margin + map_height + 10
    bar_width = min(map_width, 480)
    bar_scale = SCALE_TOP + 0.3
    for px in range(bar_width):
        code = colour_index((px + 0.5) / bar_width * bar_scale)
        for py in range(bar_top, bar_top + 10):
            pixels[py * width + margin + px] = code
    rectangle_pixels(pixels, width, margin - 1, bar_top - 1, margin + bar_width, bar_top + 10,
                     codes["outline"])
    labels = [(step / 10, "0" if step == 0 else f"{step / 10:.1f}") for step in range(0, 13, 2)]
    for value, text in labels:
        px = margin + int(value / bar_scale * bar_width)
        for py in range(bar_top + 10, bar_top + 14):
            pixels[py * width + px] = codes["text"]
        draw_text(pixels, width, max(margin, px - len(text) * 4 + 1), bar_top + 17, text, codes["text"])
    px = margin + int((SCALE_TOP + 0.15) / bar_scale * bar_width)
    draw_text(pixels, width, px - 16, bar_top + 17, f">{SCALE_TOP:.1f}", codes["text"])
    write_png(path, width, height, pixels, palette)
    return width, height


# Report

def densest_band(values, count, width):
    histogram = [0] * count
    for value in values:
        histogram[value] += 1
    inside = sum(histogram[:width])
    best = (inside, 0)
    for low in range(1, count - width + 1):
        inside += histogram[low + width - 1] - histogram[low - 1]
        best = max(best, (inside, low))
    return best[1], best[1] + width - 1, best[0]


def describe_scale():
    lines = [f"Colour scale of demand/capacity, fixed for every run, in steps of {1 / STEPS:.2f}:"]
    for (low, _, first), (high, _, second) in zip(RAMP, RAMP[1:]):
        lines.append(f"  {low:4.2f} to {high:4.2f}  {first} to {second}")
    lines.append(f"  1.00 to {SCALE_TOP:4.2f}  magenta (over capacity)")
    lines.append(f"  above {SCALE_TOP:4.2f}   white")
    lines.append("  Macros and the die are outlined in black.")
    return lines


def summarize(args, design, grid, source, layers, directions, demand, edges, capacity, details, groups,
              ratio, worst_group, starved, nets, skipped, window, image):
    units = design["units"]
    um = lambda value: value / units
    die = grid.die
    cells = grid.columns * grid.rows
    lines = [f"Congestion map of {args.guide}", f"DEF {args.def_file}", ""]
    lines.append(f"Die {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um, "
                 f"{len(design['macros'])} macros, {nets} nets with guides")
    last_column = grid.column_edges(grid.columns - 1)
    last_row = grid.row_edges(grid.rows - 1)
    lines.append(f"Gcell {um(grid.step):.3f} um ({source}), grid {grid.columns} columns x {grid.rows} rows, "
                 f"last column {um(last_column[1] - last_column[0]):.3f} um, "
                 f"last row {um(last_row[1] - last_row[0]):.3f} um")
    lines.append(f"Capacity: preferred-direction tracks less obstructions, times {1 - args.adjustment:.2f} "
                 f"(adjustment {args.adjustment:.2f})")
    if skipped:
        lines.append("Guide boxes left out (layers not mapped): "
                     + ", ".join(f"{layer} {count}" for layer, count in sorted(skipped.items())))
    lines.append("")

    demand_name = "guide gcells" if args.demand == "guides" else "wire gcells"
    lines.append(f"{'layer':5} {'dir':3} {'pitch um':>8} {'tracks/gcell':>12} {'blocked':>8} {'capacity':>9} "
                 f"{demand_name:>12} {'usage':>6} {'wire edges':>10} {'usage':>6} {'starved':>8}")
    totals = [0, 0, 0]
    for index, layer in enumerate(layers):
        layer_capacity = sum(capacity[index])
        layer_demand = sum(demand[index])
        totals = [totals[0] + layer_capacity, totals[1] + layer_demand, totals[2] + edges[index]]
        share = (lambda value: 100 * value / layer_capacity) if layer_capacity else (lambda value: 0)
        lines.append(f"{layer:5} {directions[layer]:3} {um(details[index]['pitch']):8.3f} "
                     f"{details[index]['tracks']:12.1f} {100 * details[index]['blocked']:7.1f}% "
                     f"{layer_capacity:9.0f} {layer_demand:12d} {share(layer_demand):5.1f}% "
                     f"{edges[index]:10d} {share(edges[index]):5.1f}% {starved[index]:8d}")
    lines.append(f"{'total':5} {'':3} {'':8} {'':12} {'':8} {totals[0]:9.0f} {totals[1]:12d} "
                 f"{100 * totals[1] / totals[0]:5.1f}% {totals[2]:10d} {100 * totals[2] / totals[0]:5.1f}%")
    lines.append("")
    lines.append("Capacity and blocked count free tracks per gcell after macro obstructions, DEF")
    lines.append("blockages and supply wires. Wire edges are the gcell edges that guide boxes cross")
    lines.append("along the layer's direction, which is how the global router counts its usage.")
    lines.append(f"Starved counts gcells with demand but under {MIN_CAPACITY:.0f} free tracks (macro edges),")
    lines.append("which are left out of the ratios.")
    lines.append("")

    metric = "worst layer" if args.metric == "worst" else "larger of summed horizontal and vertical"
    lines.append(f"Gcells by demand/capacity ({metric}), of {cells}:")
    for threshold in (0.8, 0.9, 1.0):
        count = sum(1 for value in ratio if value > threshold)
        lines.append(f"  above {100 * threshold:3.0f}%  {count:7d}  {100 * count / cells:6.2f}%")
    lines.append("")

    lines.append("Worst gcells:")
    lines.append(f"  {'column':>6} {'row':>4}  {'x um':>15} {'y um':>15}  {'layer':5} {'demand':>6} "
                 f"{'capacity':>8} {'ratio':>6}")
    order = sorted(range(cells), key=lambda cell: -ratio[cell])[:5]
    for cell in order:
        if ratio[cell] <= 0:
            break
        column, row = cell % grid.columns, cell // grid.columns
        x0, x1 = grid.column_edges(column)
        y0, y1 = grid.row_edges(row)
        name, members = groups[worst_group[cell]]
        cell_demand = sum(demand[index][cell] for index in members)
        cell_capacity = sum(capacity[index][cell] for index in members)
        lines.append(f"  {column:6d} {row:4d}  {um(x0):7.2f}-{um(x1):7.2f} {um(y0):7.2f}-{um(y1):7.2f}  "
                     f"{name:5} {cell_demand:6d} {cell_capacity:8.2f} {ratio[cell]:6.2f}")
    lines.append("")

    hot = [cell for cell in range(cells) if ratio[cell] > 0.9]
    if hot:
        columns_hot = sorted(cell % grid.columns for cell in hot)
        rows_hot = sorted(cell // grid.columns for cell in hot)
        centre_column = sum(columns_hot) / len(hot)
        centre_row = sum(rows_hot) / len(hot)
        lines.append(f"Hottest region: {len(hot)} gcells above 90%, centre at column {centre_column:.1f}, "
                     f"row {centre_row:.1f} ({um(grid.origin[0] + (centre_column + 0.5) * grid.step):.1f}, "
                     f"{um(grid.origin[1] + (centre_row + 0.5) * grid.step):.1f} um)")
        for name, values, count, edges_of in (("rows", rows_hot, grid.rows, grid.row_edges),
                                              ("columns", columns_hot, grid.columns, grid.column_edges)):
            low, high, inside = densest_band(values, count, max(4, count // 10))
            lines.append(f"  densest band of {name}: {low}-{high} ({um(edges_of(low)[0]):.1f} to "
                         f"{um(edges_of(high)[1]):.1f} um), {inside} of them")
    else:
        lines.append("Hottest region: no gcell above 90%")
    if window[0]:
        value, column, row, name = window[0]
        size = window[1]
        x0 = grid.column_edges(column)[0]
        x1 = grid.column_edges(column + size - 1)[1]
        y0 = grid.row_edges(row)[0]
        y1 = grid.row_edges(row + size - 1)[1]
        lines.append(f"Tightest {size}x{size} gcell window: ({um(x0):.1f}, {um(y0):.1f}) ({um(x1):.1f}, "
                     f"{um(y1):.1f}) um, columns {column}-{column + size - 1}, rows {row}-{row + size - 1}, "
                     f"{name} at {100 * value:.0f}%")
    lines.append("")

    if args.demand == "guides":
        lines.append("Demand counts every gcell that a net's guide covers on a layer, including gcells")
        lines.append("that the net only passes by via, so it is an upper bound on the wires there.")
    else:
        lines.append("Demand counts only gcells that a guide box runs through along the layer's direction.")
        lines.append("Via stacks and wires within one gcell are left out, so it tends to be low near pins.")
    lines.append("Supply vias and cell pins on the mapped layers are not taken from the capacity.")
    lines.append("A net with a non-default rule (the clock nets) counts once, though the router")
    lines.append("charges it more than one track.")
    lines.append("")
    lines.append(f"PNG {args.png}: {image[0]} x {image[1]} px, {args.scale} px per gcell")
    lines.extend(describe_scale())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide", help="route guides of the global router (route.guide)")
    parser.add_argument("def_file", metavar="def", help="DEF of the same design (3_place.def or 6_final.def)")
    parser.add_argument("--png", required=True, help="map to write")
    parser.add_argument("--summary", help="text summary to write as well")
    parser.add_argument("--tech-lef", default=DEFAULT_TECH_LEF, help="technology LEF for layer directions")
    parser.add_argument("--macro-lef", action="append", help="LEF of the macros (repeatable); "
                        "default the fakeram_256x64 LEF of the platform")
    parser.add_argument("--layers", default=DEFAULT_LAYERS, help="layers to map, comma separated")
    parser.add_argument("--adjustment", type=float, default=0.25,
                        help="share of every layer's tracks left to detailed routing")
    parser.add_argument("--gcell", type=float, help="gcell size in um; default from the DEF or the guides")
    parser.add_argument("--demand", choices=("guides", "wires"), default="guides",
                        help="count every gcell of a net's guides, or only gcells that a guide box runs "
                        "through along the layer's direction")
    parser.add_argument("--metric", choices=("worst", "hv"), default="worst",
                        help="colour by the worst layer, or by the summed horizontal and vertical layers")
    parser.add_argument("--scale", type=int, help="pixels per gcell; default 2, or 1 on a very wide die")
    parser.add_argument("--window", type=int, default=4, help="gcells on a side of the tightest-area window")
    args = parser.parse_args()
    started = time.time()

    try:
        macro_lefs = args.macro_lef or [DEFAULT_MACRO_LEF]
        for path in [args.guide, args.def_file, args.tech_lef] + macro_lefs:
            if not os.path.isfile(path):
                raise MapError(f"missing file: {path}")
        if not 0 <= args.adjustment < 1:
            raise MapError("--adjustment must lie in [0, 1)")
        layers = [layer.strip() for layer in args.layers.split(",") if layer.strip()]

        # Read the LEFs
        progress(f"reading {args.tech_lef}")
        directions = read_layer_directions(args.tech_lef)
        for layer in layers:
            if layer not in directions:
                raise MapError(f"layer {layer} has no DIRECTION in {args.tech_lef}")
        macros = {}
        for path in macro_lefs:
            progress(f"reading {path}")
            macros.update(read_macro_lef(path))

        # Read the DEF
        progress(f"reading {args.def_file}")
        design = read_def(args.def_file, macros)
        units = design["units"]
        macro_boxes = []
        for _, cell, x, y, orient in design["macros"]:
            width, height = (int(round(value * units)) for value in macros[cell]["size"])
            rotated = orient in ("E", "W", "FE", "FW")
            macro_boxes.append((x, y, x + (height if rotated else width), y + (width if rotated else height)))
            for layer, *rect in macros[cell]["obs"]:
                scaled = [int(round(value * units)) for value in rect]
                xl, yl, xh, yh = orient_rect(scaled, width, height, orient)
                design["obstructions"].setdefault(layer, []).append((x + xl, y + yl, x + xh, y + yh))
        notes = design["notes"]
        progress(f"  die {design['die']}, {units} units per um, {len(macro_boxes)} macros, "
                 f"{notes.get('wires', 0)} supply wire segments")
        if notes.get("polygon"):
            progress(f"  {notes['polygon']} polygons taken as their bounding boxes")

        # Read the guides
        progress(f"reading {args.guide}")
        layer_index = {layer: index for index, layer in enumerate(layers)}
        boxes, nets, skipped, extents = read_guides(args.guide, layer_index)
        grid, source = choose_grid(design, extents, args.gcell)
        progress(f"  {nets} nets, {len(boxes) // 6} boxes on {','.join(layers)}, "
                 f"gcell {grid.step} units from {source}, grid {grid.columns} x {grid.rows}")

        progress("counting demand")
        demand, edges, off_grid, outside = build_demand(boxes, layers, directions, grid,
                                                        args.demand == "wires")
        if off_grid:
            raise MapError(f"{off_grid} guide boxes lie off the {grid.step}-unit gcell grid; "
                           "give the router's gcell size with --gcell")
        if outside:
            raise MapError(f"{outside} guide boxes reach outside the die; is the DEF of the same run?")

        progress("counting capacity")
        capacity, details = build_capacity(design, grid, layers, directions, design["obstructions"],
                                           args.adjustment)

        progress("computing ratios")
        groups = metric_groups(layers, directions, args.metric)
        ratio, worst_group, starved = gcell_ratios(demand, capacity, groups, grid.columns * grid.rows)
        window = tightest_window(demand, capacity, groups, grid.columns, grid.rows, args.window)

        scale = args.scale
        if scale is None:
            scale = 2 if 2 * grid.columns <= MAX_WIDTH else 1
        if scale < 1:
            raise MapError("--scale must be at least 1")
        args.scale = scale
        progress(f"drawing {args.png}")
        os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
        image = draw_map(args.png, grid, ratio, macro_boxes, scale)

        lines = summarize(args, design, grid, source, layers, directions, demand, edges, capacity, details,
                          groups, ratio, worst_group, starved, nets, skipped, window, image)
    except MapError as error:
        print(f"congestion_map: error: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"congestion_map: error: {error}", file=sys.stderr)
        return 1

    print()
    print("\n".join(lines))
    if args.summary:
        os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
        with open(args.summary, "w") as summary:
            summary.write("\n".join(lines) + "\n")
        progress(f"wrote {args.summary}")
    progress(f"done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
