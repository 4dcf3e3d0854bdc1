#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}


def tokens(path):
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|[();]|[^\s();]+', line):
                yield token


# LEF
def read_lef(path):
    stream = tokens(path)
    macro = None
    for token in stream:
        if token == "MACRO":
            if macro is not None:
                raise ValueError(f"{path}: more than one MACRO")
            macro = {"name": next(stream), "pins": {}, "obstructions": [], "antenna_layers": set()}
            read_macro(stream, macro, path)
    if macro is None:
        raise ValueError(f"{path}: no MACRO")
    return macro


def read_macro(stream, macro, path):
    origin = (0.0, 0.0)
    for token in stream:
        if token == "CLASS":
            macro["class"] = next(stream)
        elif token == "ORIGIN":
            origin = (float(next(stream)), float(next(stream)))
        elif token == "SIZE":
            width = float(next(stream))
            next(stream)
            macro["size"] = (width, float(next(stream)))
        elif token == "PIN":
            name = next(stream)
            macro["pins"][name] = read_lef_pin(stream, name, macro, path)
        elif token == "OBS":
            macro["obstructions"] = read_shapes(stream, path, "OBS")
        elif token == "END":
            if next(stream) == macro["name"]:
                macro["origin"] = origin
                return
    raise ValueError(f"{path}: MACRO {macro['name']} does not end")


def read_lef_pin(stream, name, macro, path):
    pin = {"direction": None, "use": "SIGNAL", "shapes": [], "ports": 0}
    for token in stream:
        if token == "DIRECTION":
            pin["direction"] = next(stream)
        elif token == "USE":
            pin["use"] = next(stream)
        elif token == "PORT":
            pin["shapes"] += read_shapes(stream, path, f"PIN {name}")
            pin["ports"] += 1
        elif token.startswith("ANTENNA"):
            words = []
            for word in stream:
                if word == ";":
                    break
                words.append(word)
            if "LAYER" in words:
                macro["antenna_layers"].add(words[words.index("LAYER") + 1])
        elif token == "END":
            if next(stream) == name:
                return pin
    raise ValueError(f"{path}: PIN {name} does not end")


# Shapes of a PORT or OBS up to its END, as (layer, (x1, y1, x2, y2)) in microns.
def read_shapes(stream, path, owner):
    shapes = []
    layer = None
    for token in stream:
        if token == "LAYER":
            layer = next(stream)
        elif token == "RECT":
            values = []
            for word in stream:
                if word == ";":
                    break
                values.append(word)
            if values and values[0] == "MASK":
                values = values[2:]
            x1, y1, x2, y2 = map(float, values)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif token in ("POLYGON", "VIA", "PATH"):
            raise ValueError(f"{path}: {owner} has a {token}, which this check does not read")
        elif token == "END":
            return shapes
    raise ValueError(f"{path}: {owner} does not end")


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def read_def(path):
    design = {"pins": {}}
    stream = tokens(path)
    for token in stream:
        if token == "DESIGN" and "name" not in design:
            design["name"] = next(stream)
        elif token == "UNITS":
            for _ in range(2):
                next(stream)
            design["units"] = int(next(stream))
        elif token == "DIEAREA":
            points = read_points(stream)
            xs = sorted({x for x, _ in points})
            ys = sorted({y for _, y in points})
            if len(xs) != 2 or len(ys) != 2:
                raise ValueError(f"{path}: the die is not a rectangle")
            design["die"] = (xs[0], ys[0], xs[1], ys[1])
        elif token == "PINS":
            read_def_pins(stream, design, path)
            break
    for key in ("name", "units", "die"):
        if key not in design:
            raise ValueError(f"{path}: no {key.upper()} before PINS")
    return design


def read_points(stream):
    points = []
    for token in stream:
        if token == ";":
            return points
        if token == "(":
            x, y = next(stream), next(stream)
            next(stream)
            points.append((int(x), int(y)))
    return points


def read_def_pins(stream, design, path):
    next(stream)
    next(stream)
    pin = None
    shapes = []
    for token in stream:
        if token == "END":
            break
        if token == "-":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "ports": 0}
            design["pins"][next(stream)] = pin
            shapes = []
        elif token == "NET":
            pin["net"] = next(stream)
        elif token == "DIRECTION":
            pin["direction"] = next(stream)
        elif token == "USE":
            pin["use"] = next(stream)
        elif token == "PORT":
            shapes = []
        elif token == "LAYER":
            layer = next(stream)
            corners = []
            while len(corners) < 2:
                word = next(stream)
                if word == "(":
                    corners.append((int(next(stream)), int(next(stream))))
                    next(stream)
            shapes.append((layer, corners))
        elif token in ("POLYGON", "VIA"):
            raise ValueError(f"{path}: pin has a {token}, which this check does not read")
        elif token in ("PLACED", "FIXED", "COVER"):
            points = []
            while len(points) < 1:
                word = next(stream)
                if word == "(":
                    points.append((int(next(stream)), int(next(stream))))
                    next(stream)
            place_x, place_y = points[0]
            turn = ORIENTATIONS[next(stream)]
            for layer, corners in shapes:
                moved = [turn(x, y) for x, y in corners]
                xs = [place_x + x for x, _ in moved]
                ys = [place_y + y for _, y in moved]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            pin["ports"] += 1
            shapes = []


# COMPARISON
def main():
    parser = argparse.ArgumentParser(description="Holds the abstract LEF to the final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--layers", required=True, help="layers that the abstract may use, in order")
    parser.add_argument("--cuts", default="", help="cut layers between those layers")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--taps", type=int, required=True, help="supply pins per net")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef)
        design = read_def(arguments.layout)
    except (OSError, ValueError, StopIteration, KeyError) as error:
        print(f"FAIL views_abstract: cannot run: {error or 'file ends early'}")
        return 1

    misses = []
    units = design["units"]
    die = design["die"]
    layers = arguments.layers.split()
    origin = macro.get("origin", (0.0, 0.0))

    def to_units(box):
        return tuple(round(value * units) for value in box)

    def from_die(box):
        return (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])

    def lef_box(box):
        return to_units((box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]))

    # Size and class
    if macro["name"] != design["name"]:
        misses.append(f"MACRO {macro['name']} against DESIGN {design['name']}")
    if macro.get("class") != "BLOCK":
        misses.append(f"CLASS {macro.get('class')}, not BLOCK")
    die_size = (die[2] - die[0], die[3] - die[1])
    if "size" not in macro or to_units((0, 0) + macro["size"])[2:] != die_size:
        misses.append(f"SIZE {macro.get('size')} against the die's {die_size[0] / units} x {die_size[1] / units} um")

    # Pins
    lef_pins = macro["pins"]
    def_pins = design["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"pin {name} of the DEF is not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"pin {name} of the LEF is not in the DEF")
    signals = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        if lef_pin["use"] != def_pin["use"]:
            misses.append(f"pin {name}: USE {lef_pin['use']} against {def_pin['use']}")
        if lef_pin["direction"] != def_pin["direction"]:
            misses.append(f"pin {name}: DIRECTION {lef_pin['direction']} against {def_pin['direction']}")
        lef_shapes = sorted((layer, lef_box(box)) for layer, box in lef_pin["shapes"])
        def_shapes = sorted((layer, from_die(box)) for layer, box in def_pin["shapes"])
        if lef_shapes != def_shapes:
            misses.append(f"pin {name}: LEF {format_shapes(lef_shapes, units)} against DEF {format_shapes(def_shapes, units)}")
        if lef_pin["use"] not in SUPPLY_USES:
            signals += 1

    # Supply pins
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES}
    if not supplies:
        misses.append("no supply pin in the LEF")
    for name, pin in sorted(supplies.items()):
        layers_used = {layer for layer, _ in pin["shapes"]}
        if layers_used != {arguments.supply_layer}:
            misses.append(f"supply {name} on {', '.join(sorted(layers_used)) or 'no layer'}, not {arguments.supply_layer} alone")
        if len(pin["shapes"]) != arguments.taps:
            misses.append(f"supply {name} has {len(pin['shapes'])} shapes, not {arguments.taps} taps")

    # Obstructions
    die_box = (0, 0) + die_size
    covered = {}
    for layer, box in macro["obstructions"]:
        covered.setdefault(layer, []).append(lef_box(box))
    for layer in layers:
        if layer not in covered:
            misses.append(f"no obstruction on {layer}")
        elif die_box not in covered[layer]:
            misses.append(f"the obstruction on {layer} does not cover the die")

    # Layers beyond the block's own
    for name, pin in sorted(lef_pins.items()):
        for layer, _ in pin["shapes"]:
            if layer not in layers:
                misses.append(f"pin {name} has a shape on {layer}")
    for layer in sorted(set(covered) - set(layers)):
        misses.append(f"obstruction on {layer}")

    for miss in misses:
        print(f"FAIL views_abstract: {miss}")
    others = sorted(macro["antenna_layers"] - set(layers) - set(arguments.cuts.split()))
    if others:
        print(f"note: antenna figures of the pins name {', '.join(others)}, where the abstract has no shape")
    summary = (f"{len(misses)} mismatches: {signals} signal pins, "
               + ", ".join(f"{name} {len(pin['shapes'])} taps" for name, pin in sorted(supplies.items()))
               + f", obstructions on {', '.join(layer for layer in layers if layer in covered)}, die "
               + f"{die_size[0] / units} x {die_size[1] / units} um")
    print(f"{'PASS' if not misses else 'FAIL'} views_abstract: {summary}")
    return 1 if misses else 0


def format_shapes(shapes, units):
    return "; ".join(f"{layer} ({' '.join(f'{value / units:g}' for value in box)})" for layer, box in shapes) or "none"


if __name__ == "__main__":
    sys.exit(main())
