#!/usr/bin/env python3
"""Count the routed wires that cross each spine between the bank columns, against its vertical tracks."""
import argparse
import re
import sys


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(path):
    """Section and words of each statement of a DEF."""
    section = None
    words = []
    for line in open(path):
        stripped = line.split()
        if not words and stripped and stripped[0] == "END":
            section = None
            continue
        if not words and stripped and stripped[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = stripped[0]
            continue
        for word in stripped:
            if word == ";":
                yield section, words
                words = []
            else:
                words.append(word)


def read_def(path, masters):
    units = None
    macros = []
    wires = []
    for section, words in statements(path):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        if section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in masters:
            index = words.index("(")
            x, y = float(words[index + 1]) / units, float(words[index + 2]) / units
            macros.append((words[1], words[2], x, y, words[index + 4]))
        elif section == "NETS" and words[0] == "-":
            net = words[1]
            layer = None
            points = []
            tokens = iter(words)
            for token in tokens:
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = next(tokens)
                    points = []
                elif token == "(" and layer is not None:
                    x = next(tokens)
                    y = next(tokens)
                    if next(tokens) != ")":
                        next(tokens)
                    px = points[-1][0] if x == "*" else float(x) / units
                    py = points[-1][1] if y == "*" else float(y) / units
                    if points:
                        wires.append((net, layer, points[-1], (px, py)))
                    points.append((px, py))
                elif token == "RECT":
                    points = []
    return macros, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the bank SRAM")
    parser.add_argument("--bank", required=True, help="master of the bank SRAMs")
    parser.add_argument("--cut", type=float, action="append", required=True, help="y of a cut line, um")
    parser.add_argument("--layers", default="Metal2:0.48,Metal4:0.48,TopMetal1:2.28",
                        help="vertical layers and their pitches")
    options = parser.parse_args()

    sizes = macro_sizes(options.lef)
    if options.bank not in sizes:
        sys.exit(f"error: no SIZE of {options.bank} in the LEF files")
    width = sizes[options.bank][0]
    macros, wires = read_def(options.def_file, {options.bank})
    if not macros or not wires:
        sys.exit("error: no bank SRAMs or no routed wires in the DEF")
    columns = sorted({round(x, 3) for _, _, x, _, _ in macros})
    spines = [(west + width, east) for west, east in zip(columns, columns[1:])]
    layers = dict((item.split(":")[0], float(item.split(":")[1])) for item in options.layers.split(","))

    print(f"{'spine':<6} {'x from':>9} {'x to':>9} {'cut y':>8} {'layer':<10} {'nets':>5} {'tracks':>6}")
    for index, (west, east) in enumerate(spines):
        for cut in options.cut:
            total_nets = set()
            for layer, pitch in layers.items():
                nets = set()
                for net, wire_layer, start, end in wires:
                    if wire_layer != layer or abs(start[0] - end[0]) > 1e-6:
                        continue
                    x = start[0]
                    low, high = sorted((start[1], end[1]))
                    if west < x < east and low <= cut <= high:
                        nets.add(net)
                total_nets |= nets
                print(f"{index + 1:<6} {west:9.2f} {east:9.2f} {cut:8.1f} {layer:<10} {len(nets):5d} "
                      f"{int((east - west) / pitch):6d}")
            print(f"{index + 1:<6} {west:9.2f} {east:9.2f} {cut:8.1f} {'all':<10} {len(total_nets):5d}")


if __name__ == "__main__":
    main()
