#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import struct
import sys
import zlib

SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASSES = {("CORE", "WELLTAP"), ("CORE", "SPACER")}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
DEF_SECTIONS = {
    "VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
    "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS",
}
TOKEN = re.compile(r'"[^"]*"|[^\s"]+')

RAMP = ((0.0, (0, 0, 110)), (0.25, (0, 90, 255)), (0.5, (0, 200, 60)), (0.75, (255, 220, 0)),
        (1.0, (220, 0, 0)))
MACRO_GREY = (150, 150, 150)
EMPTY = (40, 40, 40)
BACKGROUND = (16, 16, 16)
OUTLINE = (255, 255, 255)


class LayoutError(Exception):
    pass


class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.direction = None
        self.pitch = None


class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.classes = ()
        self.obstructions = []


class Library:
    def __init__(self):
        self.layers = {}
        self.sites = {}
        self.masters = {}
        self.via_layers = {}


# lef

def lef_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    return TOKEN.findall(text), path


def lef_statement(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def skip_block(tokens, index, name, path):
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise LayoutError(f"{path}: block {name} has no END")


def read_lef_layer(library, tokens, index, path):
    name = tokens[index]
    layer = library.layers.setdefault(name, Layer(name))
    index += 1
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == name:
            return index + 2
        statement, index = lef_statement(tokens, index)
        if statement[0] == "TYPE":
            layer.kind = statement[1]
        elif statement[0] == "DIRECTION":
            layer.direction = statement[1]
        elif statement[0] == "PITCH":
            layer.pitch = tuple(float(value) for value in statement[1:3])
    raise LayoutError(f"{path}: layer {name} has no END")


def read_lef_via(library, tokens, index, path):
    name = tokens[index]
    layers = []
    index += 1
    if tokens[index].upper() in ("DEFAULT", "GENERATED"):
        index += 1
    while index < len(tokens):
        if tokens[index] == "END" and tokens[index + 1] == name:
            library.via_layers[name] = layers
            return index + 2
        statement, index = lef_statement(tokens, index)
        if statement[0] == "LAYER":
            layers.append(statement[1])
        elif statement[0] == "LAYERS":
            layers.extend(statement[1:4])
    raise LayoutError(f"{path}: via {name} has no END")


def read_lef_site(library, tokens, index, path):
    name = tokens[index]
    index += 1
    while index < len(tokens):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        statement, index = lef_statement(tokens, index)
        if statement[0] == "SIZE":
            library.sites[name] = (float(statement[1]), float(statement[3]))
    raise LayoutError(f"{path}: site {name} has no END")


def read_lef_macro(library, tokens, index, path):
    name = tokens[index]
    master = Master(name)
    index += 1
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == name:
            library.masters[name] = master
            return index + 2
        if word == "PIN":
            index = skip_block(tokens, index + 2, tokens[index + 1], path)
        elif word == "OBS":
            index += 1
            layer = None
            while tokens[index] != "END":
                statement, index = lef_statement(tokens, index)
                if statement[0] == "LAYER":
                    layer = statement[1]
                elif statement[0] == "RECT" and layer is not None:
                    values = [float(value) for value in statement[1:] if value != "MASK"][-4:]
                    master.obstructions.append((layer, tuple(values)))
            index += 1
        else:
            statement, index = lef_statement(tokens, index)
            if statement[0] == "SIZE":
                master.size = (float(statement[1]), float(statement[3]))
            elif statement[0] == "CLASS":
                master.classes = tuple(statement[1:])
    raise LayoutError(f"{path}: macro {name} has no END")


def read_lef(library, path):
    tokens, path = lef_tokens(path)
    tokens.append("END")
    blocks = {"LAYER": read_lef_layer, "VIA": read_lef_via, "SITE": read_lef_site, "MACRO": read_lef_macro}
    index = 0
    try:
        while index < len(tokens) - 1:
            word = tokens[index]
            if word in blocks:
                index = blocks[word](library, tokens, index + 1, path)
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = skip_block(tokens, index + 1, word, path)
            elif word in ("VIARULE", "NONDEFAULTRULE"):
                index = skip_block(tokens, index + 2, tokens[index + 1], path)
            elif word == "END" and tokens[index + 1] == "LIBRARY":
                break
            else:
                _, index = lef_statement(tokens, index)
    except (ValueError, IndexError):
        raise LayoutError(f"{path}: unreadable statement near token {index} ({' '.join(tokens[index:index + 6])})")


# def

class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = []
        self.sections = {}
        self.ended = False


class Grid:
    def __init__(self, design, bin_size):
        x0, y0, x1, y1 = design.die
        self.die = design.die
        self.size = bin_size
        if design.rows:
            anchor_x = min(row[0] for row in design.rows)
            anchor_y = min(row[1] for row in design.rows)
        else:
            anchor_x, anchor_y = x0, y0

        # bins are aligned to the first row so that one bin holds whole rows
        self.x0 = anchor_x - math.ceil((anchor_x - x0) / bin_size) * bin_size
        self.y0 = anchor_y - math.ceil((anchor_y - y0) / bin_size) * bin_size
        self.columns = max(1, math.ceil((x1 - self.x0) / bin_size))
        self.rows = max(1, math.ceil((y1 - self.y0) / bin_size))
        self.count = self.columns * self.rows

    def column(self, x):
        return min(self.columns - 1, max(0, int((x - self.x0) // self.size)))

    def row(self, y):
        return min(self.rows - 1, max(0, int((y - self.y0) // self.size)))

    def spread_area(self, values, rect, weight=1.0):
        left, bottom, right, top = rect
        if right <= left or top <= bottom:
            return
        for row in range(self.row(bottom), self.row(top - 1e-9) + 1):
            row_low = self.y0 + row * self.size
            height = min(top, row_low + self.size) - max(bottom, row_low)
            if height <= 0:
                continue
            for column in range(self.column(left), self.column(right - 1e-9) + 1):
                column_low = self.x0 + column * self.size
                width = min(right, column_low + self.size) - max(left, column_low)
                if width > 0:
                    values[row * self.columns + column] += weight * width * height


def def_error(design, number, message):
    return LayoutError(f"{design.path}:{number}: {message}")


def numeric(design, number, text):
    try:
        return int(text)
    except ValueError:
        try:
            return float(text)
        except ValueError:
            raise def_error(design, number, f"expected a number, found {text!r}")


def split(line):
    return TOKEN.findall(line) if '"' in line else line.split()


def footprint(library, design, number, master_name, x, y, orient):
    master = library.masters.get(master_name)
    if master is None:
        raise def_error(design, number, f"unknown master {master_name}")
    if master.size is None:
        raise def_error(design, number, f"master {master_name} has no SIZE in the LEF")
    scale = design.units
    width, height = master.size[0] * scale, master.size[1] * scale
    if orient in ROTATED:
        width, height = height, width
    return master, (x, y, x + width, y + height)


def place_rect(master, scale, origin, orient, rect):
    width, height = master.size[0] * scale, master.size[1] * scale
    points = []
    for x, y in ((rect[0] * scale, rect[1] * scale), (rect[2] * scale, rect[3] * scale)):
        if orient == "N":
            points.append((x, y))
        elif orient == "S":
            points.append((width - x, height - y))
        elif orient == "FN":
            points.append((width - x, y))
        elif orient == "FS":
            points.append((x, height - y))
        elif orient == "W":
            points.append((height - y, x))
        elif orient == "E":
            points.append((y, width - x))
        elif orient == "FW":
            points.append((y, x))
        else:
            points.append((height - y, width - x))
    (ax, ay), (bx, by) = points
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def header_statement(design, library, tokens, number):
    word = tokens[0]
    if word == "UNITS":
        design.units = numeric(design, number, tokens[3])
    elif word == "DIEAREA":
        values = [numeric(design, number, value) for value in tokens[1:] if value not in "();"]
        xs, ys = values[0::2], values[1::2]
        if len(xs) < 2 or len(xs) != len(ys):
            raise def_error(design, number, "unreadable DIEAREA")
        design.die = (min(xs), min(ys), max(xs), max(ys))
    elif word == "ROW":
        if design.units is None:
            raise def_error(design, number, "ROW before UNITS")
        site = library.sites.get(tokens[2])
        if site is None:
            raise def_error(design, number, f"site {tokens[2]} is in no LEF")
        x, y = numeric(design, number, tokens[3]), numeric(design, number, tokens[4])
        across, up, step_x, step_y = 1, 1, 0, 0
        if "DO" in tokens:
            at = tokens.index("DO")
            across, up = numeric(design, number, tokens[at + 1]), numeric(design, number, tokens[at + 3])
            if "STEP" in tokens:
                at = tokens.index("STEP")
                step_x, step_y = numeric(design, number, tokens[at + 1]), numeric(design, number, tokens[at + 2])
        width, height = site[0] * design.units, site[1] * design.units
        if tokens[5] in ROTATED:
            width, height = height, width
        design.rows.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    elif word == "TRACKS":
        axis = tokens[1]
        start, count, step = (numeric(design, number, tokens[index]) for index in (2, 4, 6))
        if tokens[3] != "DO" or tokens[5] != "STEP" or "LAYER" not in tokens or axis not in ("X", "Y"):
            raise def_error(design, number, "unreadable TRACKS")
        positions = range(start, start + count * step, step) if step else [start]
        for layer in tokens[tokens.index("LAYER") + 1:-1]:
            design.tracks.setdefault((layer, axis), set()).update(positions)


def read_statements(lines, design, name, number):
    tokens = []
    for number, line in lines:
        words = split(line)
        if words[:2] == ["END", name]:
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            yield number, tokens
            tokens = []
    raise def_error(design, number, f"section {name} has no END {name}")


def read_def(path, library, kind, bins):
    design = Design(path)
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        lines = enumerate(handle, 1)
        pending = []
        for number, line in lines:
            words = split(line)
            if not words:
                continue
            if not pending and words[0] in DEF_SECTIONS:
                section = words[0]
                declared = numeric(design, number, words[1]) if len(words) > 2 else None
                if section == "COMPONENTS":
                    count = read_components(lines, design, library, number)
                elif section == "NETS" and kind == "routing":
                    bins.prepare(design, library)
                    count = read_nets(lines, design, library, bins, number)
                elif section == "VIAS":
                    count = read_vias(lines, design, library, number)
                else:
                    count = skip_section(lines, design, section, number)
                if None not in (declared, count) and count != declared:
                    raise def_error(design, number, f"{section} declares {declared} entries, {count} read")
                design.sections[section] = count
                continue
            if words[:2] == ["END", "DESIGN"]:
                design.ended = True
                break
            pending.extend(words)
            if pending[-1] == ";":
                try:
                    header_statement(design, library, pending, number)
                except (IndexError, ValueError):
                    raise def_error(design, number, f"unreadable {pending[0]} statement")
                pending = []
    if not design.ended:
        raise LayoutError(f"{path}: no END DESIGN, the file is cut short")
    if design.units is None or design.die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    return design


def skip_section(lines, design, name, number):
    for number, line in lines:
        if line.split()[:2] == ["END", name]:
            return None
    raise def_error(design, number, f"section {name} has no END {name}")


def read_vias(lines, design, library, number):
    count = 0
    for number, tokens in read_statements(lines, design, "VIAS", number):
        if tokens[0] != "-":
            raise def_error(design, number, "unreadable via definition")
        layers = []
        for index, word in enumerate(tokens):
            if word == "LAYERS":
                layers.extend(tokens[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                layers.append(tokens[index + 1])
        library.via_layers[tokens[1]] = layers
        count += 1
    return count


def read_components(lines, design, library, number):
    count = 0
    for number, tokens in read_statements(lines, design, "COMPONENTS", number):
        try:
            status = component_location(design, library, tokens, number)
        except IndexError:
            raise def_error(design, number, "unreadable component")
        design.components.append((number, tokens[2], status))
        count += 1
    return count


def component_location(design, library, tokens, number):
    if tokens[0] != "-" or len(tokens) < 4:
        raise def_error(design, number, "unreadable component")
    name, master_name = tokens[1], tokens[2]
    if master_name not in library.masters:
        raise def_error(design, number, f"unknown master {master_name} for {name}")
    status = None
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
                raise def_error(design, number, f"unreadable location of {name}")
            x, y = numeric(design, number, tokens[index + 2]), numeric(design, number, tokens[index + 3])
            status = (x, y, tokens[index + 5])
        elif word == "UNPLACED" and tokens[index - 1] == "+":
            status = "unplaced"
    if status is None or status == "unplaced":
        raise def_error(design, number, f"component {name} is not placed")
    return status


class Routing:
    def __init__(self, grid_size):
        self.size = grid_size
        self.grid = None
        self.lengths = {}
        self.totals = {}
        self.segments = 0

    def prepare(self, design, library):
        if design.units is None or design.die is None:
            raise LayoutError(f"{design.path}: NETS before UNITS or DIEAREA")
        self.grid = Grid(design, self.size * design.units)
        self.lengths = {layer: [0.0] * self.grid.count for layer in SIGNAL_LAYERS}

    def add(self, layer, x0, y0, x1, y1):
        if x0 != x1 and y0 != y1:
            return False
        length = abs(x1 - x0) + abs(y1 - y0)
        if not length:
            return True
        self.totals[layer] = self.totals.get(layer, 0) + length
        self.segments += 1
        values = self.lengths.get(layer)
        if values is None:
            return True
        grid = self.grid
        if y0 == y1:
            low, high = min(x0, x1), max(x0, x1)
            offset = grid.row(y0) * grid.columns
            first, last = grid.column(low), grid.column(high)
            if first == last:
                values[offset + first] += length
                return True
            for column in range(first, last + 1):
                edge = grid.x0 + column * grid.size
                values[offset + column] += min(high, edge + grid.size) - max(low, edge)
        else:
            low, high = min(y0, y1), max(y0, y1)
            column = grid.column(x0)
            first, last = grid.row(low), grid.row(high)
            if first == last:
                values[first * grid.columns + column] += length
                return True
            for row in range(first, last + 1):
                edge = grid.y0 + row * grid.size
                values[row * grid.columns + column] += min(high, edge + grid.size) - max(low, edge)
        return True


def read_nets(lines, design, library, routing, number):
    layers = library.layers
    via_layers = library.via_layers
    state = "idle"
    count = 0
    depth = 0
    layer = None
    last = None
    point = []
    virtual = False
    subnet = False
    for number, line in lines:
        words = split(line)
        if not words:
            continue
        if state == "idle" and words[0] == "END":
            if words[:2] != ["END", "NETS"]:
                raise def_error(design, number, "unexpected END in NETS")
            return count
        for word in words:
            if state == "wire":
                if word == "(":
                    state = "point"
                    point = []
                elif word == "NEW":
                    state = "layer"
                elif word == ";":
                    state = "idle"
                elif word == "+":
                    state = "option"
                elif word == "RECT":
                    state = "rect"
                    depth = 0
                elif word == "VIRTUAL":
                    virtual = True
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    state = "argument"
                elif word == "TAPER" or word in ORIENTS:
                    pass
                else:
                    pair = via_layers.get(word)
                    if pair is None:
                        raise def_error(design, number, f"unknown via {word}")
                    routed = [name for name in pair if name in layers and layers[name].kind == "ROUTING"]
                    if layer in routed and len(routed) == 2:
                        layer = routed[1] if routed[0] == layer else routed[0]
                    else:
                        layer = None
            elif state == "point":
                if word == ")":
                    if len(point) not in (2, 3):
                        raise def_error(design, number, "unreadable routing point")
                    x = last[0] if point[0] == "*" else numeric(design, number, point[0])
                    y = last[1] if point[1] == "*" else numeric(design, number, point[1])
                    if last is not None and not virtual:
                        if layer is None:
                            raise def_error(design, number, "wire follows a via of unknown layers")
                        if not routing.add(layer, last[0], last[1], x, y):
                            raise def_error(design, number, "diagonal wire")
                    last = (x, y)
                    virtual = False
                    state = "wire"
                else:
                    if word == "*" and last is None:
                        raise def_error(design, number, "'*' without a previous point")
                    point.append(word)
            elif state == "layer":
                if word not in layers:
                    raise def_error(design, number, f"layer {word} is in no LEF")
                layer = word
                last = None
                virtual = False
                state = "wire"
            elif state == "argument":
                state = "wire"
            elif state == "rect":
                if word == ")":
                    state = "wire"
            elif state == "idle":
                if word != "-":
                    raise def_error(design, number, f"expected a net, found {word!r}")
                state = "name"
            elif state == "name":
                count += 1
                subnet = False
                depth = 0
                state = "head"
            elif state in ("head", "skip"):
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif depth:
                    pass
                elif word == ";":
                    state = "idle"
                elif word == "+":
                    state = "option"
                elif subnet and word in WIRING:
                    state = "layer"
            elif state == "option":
                subnet = word == "SUBNET"
                state = "layer" if word in WIRING else "skip"
                depth = 0
    raise def_error(design, number, "section NETS has no END NETS")


# figures

def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def placement_map(design, library, grid):
    scale = design.units
    available = [0.0] * grid.count
    covered = [0.0] * grid.count
    macros = []
    cells = 0
    for row in design.rows:
        grid.spread_area(available, row)
    for number, master_name, (x, y, orient) in design.components:
        master, rect = footprint(library, design, number, master_name, x, y, orient)
        if master.classes[:1] == ("BLOCK",):
            macros.append(rect)
            for row in design.rows:
                overlap = (max(rect[0], row[0]), max(rect[1], row[1]), min(rect[2], row[2]), min(rect[3], row[3]))
                grid.spread_area(available, overlap, -1.0)
            continue
        if PHYSICAL_NAME.match(master_name) or master.classes[:1] == ("ENDCAP",) \
                or master.classes[:2] in PHYSICAL_CLASSES:
            continue
        if master.classes[:1] != ("CORE",):
            raise LayoutError(f"{design.path}:{number}: master {master_name} of class "
                              f"{' '.join(master.classes) or 'none'} has no place in the map")
        grid.spread_area(covered, rect)
        cells += 1
    if not cells:
        raise LayoutError(f"{design.path}: no standard cells placed")
    if not design.rows:
        raise LayoutError(f"{design.path}: no ROW statements")

    floor = 1e-6 * grid.size * grid.size
    values = [None] * grid.count
    for index in range(grid.count):
        if available[index] > floor:
            values[index] = covered[index] / available[index]
    used = [value for value in values if value is not None]
    area = sum(covered) / scale / scale
    figures = [
        ("cells", cells),
        ("macros", len(macros)),
        ("cell_area_um2", f"{area:.1f}"),
        ("utilization", f"{sum(covered) / sum(a for a in available if a > floor):.4f}"),
        ("bins", len(used)),
        ("mean_density", f"{sum(used) / len(used):.4f}"),
        ("p95_density", f"{percentile(used, 0.95):.4f}"),
        ("max_density", f"{max(used):.4f}"),
        ("bins_over_0.9", sum(value > 0.9 for value in used)),
    ]
    return values, macros, figures, [None] * grid.count


def capacity_map(design, library, grid, macros):
    capacity = {}
    for name in SIGNAL_LAYERS:
        layer = library.layers.get(name)
        if layer is None or layer.direction not in ("HORIZONTAL", "VERTICAL"):
            raise LayoutError(f"layer {name} has no DIRECTION in the LEF")
        axis = "Y" if layer.direction == "HORIZONTAL" else "X"
        positions = sorted(design.tracks.get((name, axis), ()))
        if not positions and not layer.pitch:
            raise LayoutError(f"{design.path}: layer {name} has neither TRACKS nor a LEF PITCH")
        pitch = (layer.pitch[-1] if axis == "Y" else layer.pitch[0]) * design.units if not positions else None

        def tracks(low, high):
            if high <= low:
                return 0
            if positions:
                return bisect.bisect_left(positions, high) - bisect.bisect_left(positions, low)
            return (high - low) / pitch

        def blocked(rect, values, sign):
            left, bottom, right, top = rect
            for row in range(grid.row(bottom), grid.row(top - 1e-9) + 1):
                row_low = grid.y0 + row * grid.size
                for column in range(grid.column(left), grid.column(right - 1e-9) + 1):
                    column_low = grid.x0 + column * grid.size
                    low_x, high_x = max(left, column_low), min(right, column_low + grid.size)
                    low_y, high_y = max(bottom, row_low), min(top, row_low + grid.size)
                    if high_x <= low_x or high_y <= low_y:
                        continue
                    if axis == "Y":
                        amount = tracks(low_y, high_y) * (high_x - low_x)
                    else:
                        amount = tracks(low_x, high_x) * (high_y - low_y)
                    values[row * grid.columns + column] += sign * amount

        values = [0.0] * grid.count
        blocked(design.die, values, 1.0)
        for master, origin, orient in macros:
            for obstruction_layer, rect in master.obstructions:
                if obstruction_layer == name:
                    blocked(place_rect(master, design.units, origin, orient, rect), values, -1.0)
        capacity[name] = [max(0.0, value) for value in values]
    return capacity


def routing_map(design, library, grid, routing):
    if routing.segments == 0:
        raise LayoutError(f"{design.path}: NETS holds no routed wires")
    scale = design.units
    macros = []
    placed_macros = []
    for number, master_name, (x, y, orient) in design.components:
        master, rect = footprint(library, design, number, master_name, x, y, orient)
        if master.classes[:1] == ("BLOCK",):
            macros.append(rect)
            placed_macros.append((master, (x, y), orient))
    capacity = capacity_map(design, library, grid, placed_macros)

    # a bin keeps a layer only where at least one track runs a tenth of the bin
    floor = 0.1 * grid.size
    values = [None] * grid.count
    worst_layer = [None] * grid.count
    means = []
    for name in SIGNAL_LAYERS:
        usages = []
        for index in range(grid.count):
            if capacity[name][index] <= floor:
                continue
            usage = routing.lengths[name][index] / capacity[name][index]
            usages.append(usage)
            if values[index] is None or usage > values[index]:
                values[index] = usage
                worst_layer[index] = name
        means.append((f"usage_{name}", f"{sum(usages) / len(usages):.4f}"))
    used = [(value, index) for index, value in enumerate(values) if value is not None]
    peak, peak_index = max(used)
    column, row = peak_index % grid.columns, peak_index // grid.columns
    figures = means + [
        ("bins", len(used)),
        ("mean_bin_usage", f"{sum(value for value, _ in used) / len(used):.4f}"),
        ("max_bin_usage", f"{peak:.4f}"),
        ("max_bin_layer", worst_layer[peak_index]),
        ("max_bin_column", column),
        ("max_bin_row", row),
        ("max_bin_x_um", f"{(grid.x0 + (column + 0.5) * grid.size) / scale:.2f}"),
        ("max_bin_y_um", f"{(grid.y0 + (row + 0.5) * grid.size) / scale:.2f}"),
        ("bins_over_0.9", sum(value > 0.9 for value, _ in used)),
        ("bins_over_1.0", sum(value > 1.0 for value, _ in used)),
        ("wire_length_um", f"{sum(routing.totals.values()) / scale:.1f}"),
    ]
    for name in sorted(routing.totals, key=lambda layer: (len(layer), layer)):
        figures.append((f"wire_length_{name}_um", f"{routing.totals[name] / scale:.1f}"))
    return values, macros, figures, worst_layer


def hottest(values, grid, scale, labels, count=5):
    ranked = sorted(((value, index) for index, value in enumerate(values) if value is not None), reverse=True)
    lines = []
    for value, index in ranked[:count]:
        column, row = index % grid.columns, index // grid.columns
        x = (grid.x0 + (column + 0.5) * grid.size) / scale
        y = (grid.y0 + (row + 0.5) * grid.size) / scale
        label = f" layer {labels[index]}" if labels[index] else ""
        lines.append(f"HOTSPOT {value:.4f} x_um {x:.2f} y_um {y:.2f}{label}")
    return lines


# picture

def colour(value):
    value = max(0.0, min(1.0, value))
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    try:
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
                         + chunk(b"IEND", b""))
    except OSError as error:
        raise LayoutError(f"cannot write {path}: {error.strerror}")


def draw(path, design, grid, values, macros):
    die_x0, die_y0, die_x1, die_y1 = design.die
    margin = 12
    legend = 28
    pixel = (die_x1 - die_x0) / 800.0
    inner_width = 800
    inner_height = max(1, round((die_y1 - die_y0) / pixel))
    width, height = inner_width + 2 * margin, inner_height + 2 * margin + legend
    pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def put(column, row, rgb):
        at = (row * width + column) * 3
        pixels[at:at + 3] = bytes(rgb)

    palette = {}
    for row in range(inner_height):
        y = die_y1 - (row + 0.5) * pixel
        bin_row = grid.row(y) * grid.columns
        macro_spans = [(rect[0], rect[2]) for rect in macros if rect[1] <= y < rect[3]]
        for column in range(inner_width):
            x = die_x0 + (column + 0.5) * pixel
            if any(low <= x < high for low, high in macro_spans):
                rgb = MACRO_GREY
            else:
                value = values[bin_row + grid.column(x)]
                if value is None:
                    rgb = EMPTY
                else:
                    key = round(value, 3)
                    rgb = palette.get(key)
                    if rgb is None:
                        rgb = palette[key] = colour(value)
            put(margin + column, margin + row, rgb)

    # die outline
    for column in range(margin - 1, margin + inner_width + 1):
        put(column, margin - 1, OUTLINE)
        put(column, margin + inner_height, OUTLINE)
    for row in range(margin - 1, margin + inner_height + 1):
        put(margin - 1, row, OUTLINE)
        put(margin + inner_width, row, OUTLINE)

    # legend from 0 to 1 with ticks at quarters
    top = margin + inner_height + 10
    span = 320
    for column in range(span):
        rgb = colour(column / (span - 1))
        for row in range(top, top + 12):
            put(margin + column, row, rgb)
    for quarter in range(5):
        column = margin + min(span - 1, round(quarter * (span - 1) / 4))
        for row in range(top + 12, top + 16):
            put(column, row, OUTLINE)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description="Bin density maps of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF (repeat)")
    parser.add_argument("--bin", type=float, default=2.7, help="bin edge in um (default 2.7, ten rows)")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--kind", choices=("placement", "routing"), default="placement")
    arguments = parser.parse_args()
    if arguments.bin <= 0:
        parser.error("--bin must be positive")

    try:
        library = Library()
        for path in arguments.lef:
            read_lef(library, path)
        routing = Routing(arguments.bin)
        design = read_def(arguments.def_path, library, arguments.kind, routing)
        if "COMPONENTS" not in design.sections:
            raise LayoutError(f"{design.path}: no COMPONENTS section")
        grid = routing.grid or Grid(design, arguments.bin * design.units)
        if arguments.kind == "placement":
            values, macros, figures, labels = placement_map(design, library, grid)
        else:
            if "NETS" not in design.sections:
                raise LayoutError(f"{design.path}: no NETS section")
            values, macros, figures, labels = routing_map(design, library, grid, routing)
        draw(arguments.png, design, grid, values, macros)
    except LayoutError as error:
        print(f"ERROR {error}")
        return 1

    print(f"FIGURE bin_um {arguments.bin:g}")
    print(f"FIGURE grid {grid.columns}x{grid.rows}")
    for name, value in figures:
        print(f"FIGURE {name} {value}")
    for line in hottest(values, grid, design.units, labels):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
