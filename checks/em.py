#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import time
import tomllib
from collections import defaultdict, namedtuple

BOLTZMANN_EV = 8.617333e-5
BIN_UM = 20.0
TOLERANCE_UM = 0.0015
TAP_LINE_UM = 10.0                # a horizontal strap this close to a tap's y is on the tap line

Element = namedtuple("Element", "ratio kind layer net x y load capacity size owner")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL em: {message}")


def reason(error):
    return str(error) if isinstance(error, Unreadable) else f"{type(error).__name__} {error}"


# TECHNOLOGY LEF
# Layers in stack order with their type and average DC limit, and the fixed vias.
def read_technology(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    layers = []
    limits = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind[1]))
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body, re.M)
        if density:
            try:
                limits[name] = float(density[1])
            except ValueError:
                raise Unreadable(f"{path}: the DCCURRENTDENSITY of {name} is a table, not one value")
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        shapes = defaultdict(list)
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if shapes:
            vias[name] = dict(shapes)
    return layers, limits, vias


# CELL LEF
# Size and supply pin shapes of each cell.
def read_cells(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not size:
                raise Unreadable(f"{path}: no SIZE in {name}")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)\s*;", pin_body):
                    continue
                shapes = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words and words[0] == "LAYER":
                        layer = words[1]
                    elif words and words[0] == "RECT" and layer:
                        x0, y0, x1, y1 = (float(word) for word in words[1:5])
                        shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                pins[pin] = shapes
            cells[name] = (float(size[1]), float(size[2]), pins)
    return cells


def orient(box, orientation, width, height):
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (height - y, width - x), "FE": (y, x),
        }[orientation])
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def shifted(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# DEF
def statements(text):
    return [statement.split() for statement in text.split(";")]


def section(text, name, path):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\s*$", text, re.M)
    if not start or not end:
        raise Unreadable(f"{path}: no {name} section")
    return text[start.end():end.start()]


def box_after(tokens, index, scale):
    start = tokens.index("(", index)
    end = tokens.index(")", tokens.index("(", start + 1))
    numbers = [float(word) / scale for word in tokens[start:end] if word not in ("(", ")")]
    if len(numbers) != 4:
        raise Unreadable(f"a box of {len(numbers)} numbers in '{' '.join(tokens[index:end + 1])}'")
    x0, y0, x1, y1 = numbers
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), end + 1


def defined_via(tokens, name, scale):
    values = {}
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens):
            items = []
            for word in tokens[index + 2:]:
                if word == "+":
                    break
                items.append(word)
            values[tokens[index + 1]] = items
    if "PATTERN" in values or "POLYGON" in values:
        raise Unreadable(f"via {name} has a cut pattern or a polygon, which this check does not read")
    shapes = defaultdict(list)
    if "VIARULE" in values:
        bottom, cut, top = values["LAYERS"]
        cut_width, cut_height = (float(word) / scale for word in values["CUTSIZE"])
        space_x, space_y = (float(word) / scale for word in values["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (float(word) / scale for word in values["ENCLOSURE"])
        rows, columns = (int(word) for word in values["ROWCOL"])
        origin_x, origin_y = (float(word) / scale for word in values.get("ORIGIN", ["0", "0"]))
        offsets = [float(word) / scale for word in values.get("OFFSET", ["0"] * 4)]
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        left, low = origin_x - width / 2, origin_y - height / 2
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_width + space_x)
                y = low + row * (cut_height + space_y)
                shapes[cut].append((x, y, x + cut_width, y + cut_height))
        shapes[bottom].append((left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                               left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1]))
        shapes[top].append((left - top_x + offsets[2], low - top_y + offsets[3],
                            left + width + top_x + offsets[2], low + height + top_y + offsets[3]))
        return dict(shapes)
    for index, token in enumerate(tokens):
        if token == "RECT":
            box, _ = box_after(tokens, index, scale)
            shapes[tokens[index + 1]].append(box)
    if not shapes:
        raise Unreadable(f"via {name} has neither a VIARULE nor RECT shapes")
    return dict(shapes)


def read_def(path, nets):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units[1])

    # VIAS
    vias = {}
    if re.search(r"^VIAS\s+\d+\s*;", text, re.M):
        for tokens in statements(section(text, "VIAS", path)):
            if tokens and tokens[0] == "-":
                vias[tokens[1]] = defined_via(tokens[2:], tokens[1], scale)

    # COMPONENTS
    components = {}
    for tokens in statements(section(text, "COMPONENTS", path)):
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                x, y = float(tokens[index + 2]) / scale, float(tokens[index + 3]) / scale
                components[tokens[1].replace("\\", "")] = (tokens[2], x, y, tokens[index + 5])
                break

    # SUPPLY PINS
    pins = defaultdict(list)
    for tokens in statements(section(text, "PINS", path)):
        if len(tokens) < 5 or tokens[0] != "-" or "NET" not in tokens:
            continue
        net = tokens[tokens.index("NET") + 1]
        if net not in nets:
            continue
        shapes = []
        for index, token in enumerate(tokens):
            if token == "LAYER":
                box, _ = box_after(tokens, index, scale)
                shapes.append((tokens[index + 1], box))
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y = float(tokens[index + 2]) / scale, float(tokens[index + 3]) / scale
                for layer, box in shapes:
                    pins[net].append((layer, shifted(orient(box, tokens[index + 5], 0.0, 0.0), x, y)))
                shapes = []

    # SPECIAL WIRING
    # Special wires end at their points, without the half-width extension of signal wires.
    wires = defaultdict(list)
    placed_vias = defaultdict(list)
    connections = defaultdict(set)
    for tokens in statements(section(text, "SPECIALNETS", path)):
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in nets:
            continue
        net = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections[net].add((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index += 4
        layer = width = shape = None
        points = []
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if token == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if following == "SHIELD" else 2
                layer, width, shape, points = tokens[index], float(tokens[index + 1]) / scale, "", []
                index += 2
            elif token == "NEW":
                layer, width, shape, points = following, float(tokens[index + 2]) / scale, "", []
                index += 3
            elif token == "+" and following == "SHAPE":
                shape = tokens[index + 2]
                index += 3
            elif token == "+" and following in ("STYLE", "MASK"):
                index += 3
            elif token == "+" and following == "RECT":
                rectangle_layer = tokens[index + 2]
                box, index = box_after(tokens, index + 2, scale)
                wires[net].append((rectangle_layer, box, shape or "RECT"))
            elif token == "+" and following == "POLYGON":
                raise Unreadable(f"{path}: a POLYGON in {net}, which this check does not read")
            elif token == "+":
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
                layer = None
            elif token == "(" and layer:
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == "*" else float(values[0]) / scale
                y = points[-1][1] if values[1] == "*" else float(values[1]) / scale
                extension = float(values[2]) / scale if len(values) > 2 else 0.0
                if points:
                    x0, y0, extension0 = points[-1]
                    if x0 != x and y0 != y:
                        raise Unreadable(f"{path}: a diagonal {layer} wire of {net} at ({x}, {y})")
                    half = width / 2
                    first, last = sorted(((x0, y0, extension0), (x, y, extension)))
                    if y0 == y:
                        box = (first[0] - first[2], y - half, last[0] + last[2], y + half)
                    else:
                        box = (x - half, first[1] - first[2], x + half, last[1] + last[2])
                    wires[net].append((layer, box, shape))
                points.append((x, y, extension))
                index = end + 1
            elif layer and points and re.fullmatch(r"[A-Za-z_][^\s()]*", token):
                x, y, _ = points[-1]
                columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
                if following == "DO":
                    columns, rows = int(tokens[index + 2]), int(tokens[index + 4])
                    step_x, step_y = float(tokens[index + 6]) / scale, float(tokens[index + 7]) / scale
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        placed_vias[net].append((token, x + column * step_x, y + row * step_y))
                index += 1
            else:
                raise Unreadable(f"{path}: cannot read '{token}' in the special net {net}")
    return vias, components, pins, wires, placed_vias, connections


# GEOMETRY
def contains(box, x, y):
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


def touching(first, second):
    return first[0] <= second[2] + TOLERANCE_UM and second[0] <= first[2] + TOLERANCE_UM and \
        first[1] <= second[3] + TOLERANCE_UM and second[1] <= first[3] + TOLERANCE_UM


def distance(boxes, x, y):
    return min(math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3])) for box in boxes)


class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, key, box, item):
        for i in range(math.floor(box[0] / BIN_UM), math.floor(box[2] / BIN_UM) + 1):
            for j in range(math.floor(box[1] / BIN_UM), math.floor(box[3] / BIN_UM) + 1):
                self.cells[key, i, j].append(item)

    def near(self, key, x, y):
        return self.cells.get((key, math.floor(x / BIN_UM), math.floor(y / BIN_UM)), ())


class Shape:
    __slots__ = ("layer", "box", "kind", "rank")
    WIRE, PIN, CELL_PIN, PAD = 3, 2, 1, 0

    def __init__(self, layer, box, kind, rank):
        self.layer, self.box, self.kind, self.rank = layer, box, kind, rank

    def across(self, horizontal, vertical):
        width, height = self.box[2] - self.box[0], self.box[3] - self.box[1]
        if horizontal:
            return height
        if vertical:
            return width
        return min(width, height)


class Via:
    __slots__ = ("name", "cut", "cuts", "x", "y", "boxes", "kind", "current", "rows")

    def __init__(self, name, cut, cuts, x, y, boxes):
        self.name, self.cut, self.cuts, self.x, self.y, self.boxes = name, cut, cuts, x, y, boxes
        self.kind = cut
        self.current = 0.0
        self.rows = 0


def stack(layers):
    return [name for name, kind in layers]


# SHAPES OF A NET
# Every wire, block pin and cell supply pin of the net, named by the element that it stands for,
# and every via with its cuts.
def srams_of(components, macros):
    srams = []
    for instance, (cell, x, y, orientation) in components.items():
        if cell in macros:
            width, height, _ = macros[cell]
            srams.append((instance, shifted(orient((0.0, 0.0, width, height), orientation, width, height), x, y)))
    return srams


def sram_at(srams, x, y):
    for name, box in srams:
        if contains(box, x, y):
            return name
    return None


def wire_kind(layer, box, shape, srams, tap_ys):
    horizontal = box[2] - box[0] >= box[3] - box[1]
    if shape == "FOLLOWPIN":
        return f"{layer} rail"
    if shape == "RING":
        return f"{layer} ring"
    if shape == "DRCFILL":
        return f"{layer} patch"
    middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    ends = ((box[0], middle_y), (box[2], middle_y)) if horizontal else ((middle_x, box[1]), (middle_x, box[3]))
    if all(sram_at(srams, x, y) for x, y in ends):
        return f"SRAM {layer} strap"
    if horizontal and any(box[1] - TAP_LINE_UM <= y <= box[3] + TAP_LINE_UM for y in tap_ys):
        return f"{layer} tap line"
    return f"{layer} strap"


def net_shapes(net, design, technology, macros, standard, tap_ys, reach):
    def_vias, components, pins, wires, placed_vias, connections = design
    layers, _, lef_vias = technology
    srams = srams_of(components, macros)
    shapes = Index()
    for layer, box, shape in wires[net]:
        shapes.add(layer, box, Shape(layer, box, wire_kind(layer, box, shape, srams, tap_ys), Shape.WIRE))
    for layer, box in pins[net]:
        shapes.add(layer, box, Shape(layer, box, f"{layer} tap pin", Shape.PIN))

    # cell supply pins
    every = {pin for instance, pin in connections[net] if instance == "*"}
    named = {(instance, pin) for instance, pin in connections[net]}
    for instance, (cell, x, y, orientation) in components.items():
        macro = cell in macros
        if not macro and cell not in standard:
            continue
        width, height, cell_pins = macros[cell] if macro else standard[cell]
        for pin, pin_shapes in cell_pins.items():
            if pin not in every and (instance, pin) not in named:
                continue
            for layer, local in pin_shapes:
                box = shifted(orient(local, orientation, width, height), x, y)
                if macro:
                    shapes.add(layer, box, Shape(layer, box, f"SRAM {layer} pin", Shape.PIN))
                else:
                    shapes.add((layer, "cell"), box, Shape(layer, box, f"{layer} cell pin", Shape.CELL_PIN))

    # vias
    vias = Index()
    all_vias = []
    cut_layers = {name for name, kind in layers if kind == "CUT"}
    for name, x, y in placed_vias[net]:
        geometry = def_vias.get(name) or lef_vias.get(name)
        if geometry is None:
            raise Unreadable(f"the via {name} of {net} is neither in the DEF nor in the technology LEF")
        cuts = [layer for layer in geometry if layer in cut_layers]
        if len(cuts) != 1:
            raise Unreadable(f"the via {name} has {len(cuts)} cut layers")
        boxes = {layer: [shifted(box, x, y) for box in layer_boxes] for layer, layer_boxes in geometry.items()}
        via = Via(name, cuts[0], len(geometry[cuts[0]]), x, y, boxes)
        outline = [box for layer_boxes in boxes.values() for box in layer_boxes]
        vias.add(via.cut, (min(box[0] for box in outline) - reach, min(box[1] for box in outline) - reach,
                           max(box[2] for box in outline) + reach, max(box[3] for box in outline) + reach), via)
        for layer, layer_boxes in boxes.items():
            if layer not in cut_layers:
                for box in layer_boxes:
                    shapes.add(layer, box, Shape(layer, box, f"{layer} via pad", Shape.PAD))
        all_vias.append(via)
    classify_vias(all_vias, shapes, stack(layers))
    return shapes, vias, all_vias, srams


def widest_wire(shapes, layer, x, y):
    best = None
    for shape in shapes.near(layer, x, y):
        if shape.rank >= Shape.PIN and contains(shape.box, x, y):
            if best is None or (shape.across(False, False), shape.rank) > (best.across(False, False), best.rank):
                best = shape
    return best


def classify_vias(all_vias, shapes, order):
    for via in all_vias:
        position = order.index(via.cut)
        below, above = order[position - 1], order[position + 1]
        bottom = widest_wire(shapes, below, via.x, via.y)
        top = widest_wire(shapes, above, via.x, via.y)
        bottom = bottom.kind if bottom else "pad"
        top = top.kind if top else "pad"
        if bottom.startswith("SRAM") and bottom.endswith("pin"):
            via.kind = f"{via.cut} onto SRAM {below} pins"
        elif bottom.startswith("SRAM") and bottom.endswith("strap"):
            via.kind = f"{via.cut} strap to SRAM strap"
        elif bottom.endswith("tap line"):
            via.kind = f"{via.cut} strap to tap line"
        elif bottom.endswith(("rail", "patch")) or bottom == "pad":
            via.kind = f"{via.cut} rail stack"
        elif bottom.endswith("ring") and top.endswith("ring"):
            via.kind = f"{via.cut} ring corner"
        elif bottom.endswith("ring") or top.endswith("ring"):
            via.kind = f"{via.cut} strap to ring"
        elif bottom.endswith("strap") and top.endswith("strap"):
            via.kind = f"{via.cut} strap crossing"
        else:
            via.kind = f"{via.cut} {bottom} to {top}"


# CURRENT FILE
def read_rows(path):
    rows = []
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if not header or len(header) != 7 or header[-1].strip() != "Current":
                raise Unreadable(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, 2):
                try:
                    layer0, x0, y0, layer1, x1, y1, current = row
                    rows.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), abs(float(current))))
                except ValueError:
                    raise Unreadable(f"{path} line {number}: cannot read {row}")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not rows:
        raise Unreadable(f"{path} holds no row")
    return rows


# SEGMENTS
# A straight segment is held to the extent across it of the widest shape of the net that holds it
# whole: a DEF shape, a via's metal or an SRAM pin.
def widest(shapes, layer, x0, y0, x1, y1):
    best = None
    for shape in shapes.near(layer, x0, y0):
        if contains(shape.box, x0, y0) and contains(shape.box, x1, y1):
            across = shape.across(y0 == y1, x0 == x1)
            if best is None or (across, shape.rank) > (best[0], best[1].rank):
                best = (across, shape)
    return best


# The solver's mesh also joins nodes of the cells' pin stubs, beside and across the rail and on a slant,
# and the rail's own current takes those links. A segment that no DEF shape holds whole must have its
# ends in touching shapes of the net, and is held to the widest DEF shape within reach of both ends,
# which is the rail that the stubs hang from.
def linked(shapes, layer, x0, y0, x1, y1, reach):
    def holding(x, y):
        return [shape for key in (layer, (layer, "cell")) for shape in shapes.near(key, x, y)
                if contains(shape.box, x, y)]

    first, second = holding(x0, y0), holding(x1, y1)
    if not any(touching(a.box, b.box) for a in first for b in second):
        return None
    nearby = {id(shape): shape for dx in (-reach, 0.0, reach) for dy in (-reach, 0.0, reach)
              for shape in shapes.near(layer, x0 + dx, y0 + dy)}
    best = None
    for shape in nearby.values():
        if shape.rank >= Shape.PIN and max(distance([shape.box], x0, y0), distance([shape.box], x1, y1)) <= reach:
            if best is None or shape.across(False, False) > best.across(False, False):
                best = shape
    return (best.across(False, False), best) if best else None


# VIAS
# The solver ties a via to nodes of its two layers that can lie outside the via's own shapes (along a
# TopMetal1 strap its nodes are 10 um apart), so a via row goes to the via of that cut layer whose
# shapes lie nearest to both of its ends, within reach. A via's rows are summed.
def match_via(vias, cut, layer0, x0, y0, layer1, x1, y1, reach):
    best = None
    for x, y in ((x0, y0), (x1, y1)):
        for via in vias.near(cut, x, y):
            gap = max(distance(via.boxes[layer0], x0, y0), distance(via.boxes[layer1], x1, y1))
            if gap <= reach and (best is None or gap < best[0]):
                best = (gap, via)
    return best


def match_rows(rows, shapes, vias, order, reach, link_reach):
    segments = []
    unmatched = []
    farthest = 0.0
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, current = row
        if layer0 == layer1:
            best = widest(shapes, layer0, x0, y0, x1, y1) if x0 == x1 or y0 == y1 else None
            if best:
                segments.append((row, best[1], best[0], None))
                continue
            link = linked(shapes, layer0, x0, y0, x1, y1, link_reach)
            if link:
                segments.append((row, link[1], link[0], True))
                continue
            unmatched.append((row, "no shape of the net holds the segment"))
            continue
        if layer0 not in order or layer1 not in order or abs(order.index(layer0) - order.index(layer1)) != 2:
            unmatched.append((row, "not between two adjacent layers"))
            continue
        cut = order[(order.index(layer0) + order.index(layer1)) // 2]
        found = match_via(vias, cut, layer0, x0, y0, layer1, x1, y1, reach)
        if found is None:
            unmatched.append((row, f"no {cut} via of the net within {reach:g} um of both ends"))
            continue
        gap, via = found
        farthest = max(farthest, gap)
        via.current += current
        via.rows += 1
    return segments, unmatched, farthest


# LIMITS
# The SG13G2 Process Specification rates its current densities for 11 years at 105 C (section 2.15,
# Maximum Current Densities, and attachment A.v) and gives no rule for other temperatures, so Black's
# equation takes them to the hot corner. A cut layer's value is taken per cut, as that table gives it
# (mA/Via), not per square micron as LEF defines it.
def derating(arguments):
    hot = arguments.hot_c + 273.15
    rated = arguments.rated_c + 273.15
    return math.exp(arguments.activation_ev / (arguments.exponent * BOLTZMANN_EV) * (1.0 / hot - 1.0 / rated))


def place(x, y, srams):
    sram = sram_at(srams, x, y)
    return f"({x:.2f}, {y:.2f})" + (f" over {sram}" if sram else "")


def describe(element, srams):
    return (f"{element.ratio:6.3f}  {element.net} {element.load:7.3f} of {element.capacity:7.3f} mA "
            f"({element.size}) at {place(element.x, element.y, srams)}")


def main():
    parser = argparse.ArgumentParser(
        description="Average current density of the supply grid at the sign-off's currents.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--signoff", required=True, help="sign-off run with ir/NET.current.csv and report.json")
    parser.add_argument("--config", required=True, help="sign-off configuration with power.sources")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True, help="SRAM views, for their supply pins")
    parser.add_argument("--cell-lef", nargs="*", default=[], help="standard cell views, for their supply pins")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the sign-off's currents")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--sum-tolerance-pct", type=float, default=1.0)
    parser.add_argument("--hot-c", type=float, default=125.0, help="temperature that the limits are taken to")
    parser.add_argument("--rated-c", type=float, default=105.0, help="temperature of the kit's limits")
    parser.add_argument("--activation-ev", type=float, default=0.9)
    parser.add_argument("--exponent", type=float, default=2.0)
    parser.add_argument("--source-half", type=float, default=3.0, help="half side of a source square, um")
    parser.add_argument("--via-reach", type=float, default=5.0, help="farthest end of a via row from its via, um")
    parser.add_argument("--link-reach", type=float, default=2.0,
                        help="farthest end of a link of the solver's mesh from the DEF shape that it is held to, um")
    parser.add_argument("--listed", type=int, default=20, help="elements over the limit that are listed")
    arguments = parser.parse_args()
    start = time.time()

    # INPUTS
    try:
        with open(arguments.config, "rb") as file:
            sources = tomllib.load(file)["power"]["sources"]
        with open(f"{arguments.signoff}/report.json") as file:
            power_mw = float(json.load(file)["figures"]["power_mw"])
        technology = read_technology(arguments.tech_lef)
        macros = read_cells(arguments.macro_lef)
        standard = read_cells(arguments.cell_lef)
        design = read_def(arguments.layout, set(sources))
    except (OSError, KeyError, ValueError, TypeError, IndexError, tomllib.TOMLDecodeError, Unreadable) as error:
        fail(f"cannot run: {reason(error)}")
        return 1
    layers, limits, _ = technology
    order = stack(layers)
    if not sources or not macros:
        fail("cannot run: " + ("no power.sources in the configuration" if not sources else "no SRAM view"))
        return 1
    srams = srams_of(design[1], macros)

    factor = derating(arguments)
    print(f"derating {factor:.3f}: the kit's limits hold at {arguments.rated_c:g} C, taken to {arguments.hot_c:g} C "
          f"by Black's equation with n = {arguments.exponent:g} and Ea = {arguments.activation_ev:g} eV")
    print(f"limits at {arguments.hot_c:g} C: " + ", ".join(
        f"{name} {limits[name] * factor:.3f} mA{'/um' if kind == 'ROUTING' else ' a cut'}"
        for name, kind in layers if name in limits))
    print(f"currents: the sign-off's, at {power_mw:.3f} mW, times {arguments.scale:g}")

    failures = 0
    elements = []
    taps = []
    for net in sorted(sources):
        try:
            tap_ys = [float(source[2]) for source in sources[net]]
            shapes, vias, all_vias, _ = net_shapes(net, design, technology, macros, standard, tap_ys,
                                                   arguments.via_reach)
            rows = read_rows(f"{arguments.signoff}/ir/{net}.current.csv")
        except (Unreadable, KeyError, ValueError, TypeError, IndexError) as error:
            fail(f"cannot run on {net}: {reason(error)}")
            failures += 1
            continue

        # MATCHING
        segments, unmatched, farthest = match_rows(rows, shapes, vias, order, arguments.via_reach,
                                                   arguments.link_reach)
        carried = [via for via in all_vias if via.rows]
        print(f"\n{net}: {len(rows)} rows, {len(segments)} segments, "
              f"{len(rows) - len(segments) - len(unmatched)} via rows on {len(carried)} of {len(all_vias)} DEF vias, "
              f"the farthest end {farthest:.2f} um from its via")
        for row, why in unmatched[:10]:
            print(f"  {net} row {','.join(str(value) for value in row)}: {why}")
        if unmatched:
            fail(f"{len(unmatched)} of {len(rows)} rows of {net} match no shape or via of the final DEF")
            failures += 1
        unrated = sorted(({row[0] for row, *_ in segments} | {via.cut for via in carried}) - set(limits))
        if unrated:
            fail(f"cannot run on {net}: no DCCURRENTDENSITY AVERAGE for {', '.join(unrated)}")
            failures += 1
            continue

        # RATIOS
        links = []
        for row, shape, across, link in segments:
            layer, x0, y0, _, x1, y1, current = row
            load = current * 1e3 * arguments.scale
            capacity = limits[layer] * factor * across
            element = Element(load / capacity, shape.kind, layer, net, (x0 + x1) / 2, (y0 + y1) / 2, load, capacity,
                              f"{across:.2f} um", shape)
            elements.append(element)
            if link:
                links.append(element)
        if links:
            worst = max(links, key=lambda element: element.ratio)
            print(f"{net}: {len(links)} segments are links of the solver's mesh that no DEF shape holds whole, "
                  f"the worst {worst.ratio:.3f} on {worst.kind} at {place(worst.x, worst.y, srams)}")
        for via in carried:
            load = via.current * 1e3 * arguments.scale
            capacity = limits[via.cut] * factor * via.cuts
            elements.append(Element(load / capacity, via.kind, via.cut, net, via.x, via.y, load, capacity,
                                    f"{via.cuts} cuts", via))

        # TAPS
        # A tap's current leaves its source square: rows with one end inside it and the other outside.
        half = arguments.source_half
        currents = [0.0] * len(sources[net])
        for row in rows:
            for index, (layer, x, y) in enumerate(sources[net]):
                first = row[0] == layer and abs(row[1] - x) <= half and abs(row[2] - y) <= half
                second = row[3] == layer and abs(row[4] - x) <= half and abs(row[5] - y) <= half
                if first != second:
                    currents[index] += row[6]
        straps = [widest_wire(shapes, layer, x, y) for layer, x, y in sources[net]]
        owners = {id(strap): index for index, strap in enumerate(straps) if strap is not None}
        worst = [None] * len(straps)
        for element in elements:
            if element.net != net:
                continue
            owned = []
            if id(element.owner) in owners:
                owned = [owners[id(element.owner)]]
            elif isinstance(element.owner, Via):
                owned = [index for index, strap in enumerate(straps) if strap is not None and
                         element.owner.cut == order[order.index(strap.layer) - 1] and
                         contains(strap.box, element.owner.x, element.owner.y)]
            for index in owned:
                if worst[index] is None or element.ratio > worst[index].ratio:
                    worst[index] = element
        for index, (layer, x, y) in enumerate(sources[net]):
            taps.append((net, index, x, y, currents[index], worst[index]))
        total = sum(currents) * 1e3
        expected = power_mw / arguments.volts
        off = (total - expected) / expected * 100
        print(f"{net} taps: {total:.2f} mA against {expected:.2f} mA ({power_mw:.3f} mW at {arguments.volts:g} V), "
              f"{off:+.2f}%")
        if abs(off) > arguments.sum_tolerance_pct:
            fail(f"the current leaving the {net} taps, {total:.2f} mA, misses {expected:.2f} mA "
                 f"({power_mw:.3f} mW at {arguments.volts:g} V) by {off:+.2f}%")
            failures += 1
    if not elements:
        fail("no supply element was checked")
        return 1

    # REPORT
    print(f"\ntap current at peak and at {arguments.scale:g} times peak, and the worst ratio on the tap's own strap "
          "and the vias under it")
    for net, index, x, y, current, worst in taps:
        line = (f"  {net} tap {index} ({x:.2f}, {y:.2f})  {current * 1e3:6.2f} mA  "
                f"{current * 1e3 * arguments.scale:6.2f} mA")
        if worst:
            line += f"  {worst.ratio:.3f} {worst.kind} at {place(worst.x, worst.y, srams)}"
        else:
            line += "  no strap at the tap"
            fail(f"no strap under {net} tap {index} at ({x:.2f}, {y:.2f})")
            failures += 1
        print(line)
    for title, field in (("element kind", "kind"), ("layer", "layer")):
        print(f"\nworst ratio by {title}")
        worst = {}
        for element in elements:
            group = getattr(element, field)
            if group not in worst or element.ratio > worst[group].ratio:
                worst[group] = element
        for group, element in sorted(worst.items(), key=lambda item: -item[1].ratio):
            other = element.layer if field == "kind" else element.kind
            print(f"  {group:<30} {describe(element, srams)}, {other}")

    # The SRAMs' supply pins are the macro's own metal, which its maker signs with the rest of its supply network.
    # The solver joins each pin to the others at one node at the pin's middle height, so the current that it gives
    # a pin's segments runs through the macro by a path that the macro does not have. They are listed, not held.
    pins = [element for element in elements if element.kind.startswith("SRAM ") and element.kind.endswith(" pin")]
    pin_ids = {id(element) for element in pins}
    held = [element for element in elements if id(element) not in pin_ids]
    if pins:
        worst = max(pins, key=lambda element: element.ratio)
        print(f"\nnot held: {len(pins)} segments of the SRAMs' own supply pins, the worst {describe(worst, srams)}, "
              f"{sum(element.ratio > 1.0 for element in pins)} over 1.0")

    over = sorted((element for element in held if element.ratio > 1.0), key=lambda element: -element.ratio)
    if over:
        print(f"\n{len(over)} elements over the limit, the worst {min(len(over), arguments.listed)}")
        for element in over[:arguments.listed]:
            print(f"  {element.kind:<30} {describe(element, srams)}")
        counts = defaultdict(int)
        for element in over:
            counts[element.kind] += 1
        print("  by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
        worst = over[0]
        fail(f"{len(over)} of {len(held)} supply elements over the derated limit, the worst {worst.kind} of "
             f"{worst.net} at {worst.ratio:.3f} at {place(worst.x, worst.y, srams)}")
        failures += 1

    print(f"\n{len(held)} elements held of {len(elements)}, in {time.time() - start:.1f} s")
    if failures:
        return 1
    worst = max(held, key=lambda element: element.ratio)
    print(f"PASS em: worst ratio {worst.ratio:.3f}, {worst.kind} of {worst.net} at {place(worst.x, worst.y, srams)}, "
          f"at {arguments.scale:g} times {power_mw:.3f} mW and {arguments.hot_c:g} C")
    return 0


if __name__ == "__main__":
    sys.exit(main())
