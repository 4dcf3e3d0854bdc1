#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from views_netlist import read_netlist
from views_timing import read_liberty

FANOUT_LIMIT = 8
CONSTANTS = ("1'b0", "1'b1")


def fail(message):
    print(f"FAIL tie_nets: {message}")
    return 1


# CELL KINDS
# A tie cell has no input and a constant output; a buffer or an inverter has one input, one output and the
# function of that input or its complement.
def cell_kinds(paths):
    pins = {}
    kinds = {}
    for path in paths:
        library = read_liberty(path)
        for cell in library.find("cell"):
            name = cell.arguments[0]
            directions = {}
            functions = {}
            for group in cell.groups:
                if group.kind not in ("pin", "bus"):
                    continue
                direction = group.attributes.get("direction")
                if direction not in ("input", "output", "inout"):
                    continue
                directions[group.arguments[0]] = direction
                if "function" in group.attributes:
                    functions[group.arguments[0]] = re.sub(r"\s", "", group.attributes["function"])
            inputs = [pin for pin, direction in directions.items() if direction == "input"]
            outputs = [pin for pin, direction in directions.items() if direction == "output"]
            kind = "logic"
            if not inputs and len(outputs) == 1 and functions.get(outputs[0]) in ("0", "1"):
                kind = "tie"
            elif len(inputs) == 1 and len(outputs) == 1:
                function = functions.get(outputs[0], "")
                if function in (inputs[0], f"({inputs[0]})"):
                    kind = "buffer"
                elif function in (f"!{inputs[0]}", f"!({inputs[0]})"):
                    kind = "inverter"
            pins[name] = directions
            kinds[name] = kind
    return pins, kinds


def main():
    parser = argparse.ArgumentParser(description="Tie nets of a flat netlist: fanout, buffers and inverters.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="views of every cell in the netlist")
    parser.add_argument("--spare-pattern", default=r"spare_\d+_",
                        help="instance names of the spare groups, whose tied gates are meant")
    arguments = parser.parse_args()

    try:
        pins, kinds = cell_kinds(arguments.liberty)
        netlist = read_netlist(arguments.netlist)
    except (OSError, ValueError, IndexError, KeyError) as error:
        return fail(f"cannot run on {arguments.netlist}: {error}")
    if not netlist["instances"]:
        return fail(f"cannot run: {arguments.netlist} holds no instance")
    spare = re.compile(arguments.spare_pattern)

    # CONNECTIVITY
    drivers = {}
    loads = {}
    for name, (cell, connections) in netlist["instances"].items():
        if cell not in pins:
            return fail(f"cannot run: no view has the cell {cell} of {name}")
        for pin, bits in connections.items():
            direction = pins[cell].get(pin)
            if direction is None:
                return fail(f"cannot run: the cell {cell} has no pin {pin} ({name})")
            for bit in bits:
                if direction == "output":
                    drivers.setdefault(bit, []).append(name)
                else:
                    loads.setdefault(bit, []).append((name, pin))
    for port, (direction, width) in netlist["ports"].items():
        bits = [port] if width == 1 else [f"{port}[{index}]" for index in range(width)]
        for bit in bits:
            if direction == "output":
                loads.setdefault(bit, []).append((None, port))
    for left, right in netlist["assigns"]:
        loads.setdefault(right, []).append((None, left))

    # TIE NETS
    ties = [name for name, (cell, _) in netlist["instances"].items() if kinds[cell] == "tie"]
    tie_nets = {}
    for name in ties:
        for bits in netlist["instances"][name][1].values():
            for bit in bits:
                tie_nets[bit] = name
    fanout = {net: len(loads.get(net, [])) for net in tie_nets}
    largest = max(fanout.items(), key=lambda item: item[1], default=("none", 0))
    spare_ties = sum(1 for name in ties if spare.match(name))
    print(f"tie_nets: {len(ties)} tie cells ({spare_ties} in spare groups), {sum(fanout.values())} tie loads, "
          f"largest fanout {largest[1]} on {largest[0]}")
    print(f"tie_nets: loads per tie net {dict(sorted(Counter(fanout.values()).items()))}")

    # CONSTANTS THROUGH BUFFERS AND INVERTERS
    # Every buffer or inverter reached from a tie cell or a literal constant is a fault, but for the spare
    # groups' own gates.
    faults = []
    sources = [(net, tie_nets[net], 0) for net in tie_nets]
    sources += [(constant, "a literal constant", 0) for constant in CONSTANTS]
    seen = set()
    while sources:
        net, source, depth = sources.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name is None:
                continue
            cell = netlist["instances"][name][0]
            if kinds[cell] not in ("buffer", "inverter"):
                continue
            if not spare.match(name):
                faults.append((name, cell, net, source, depth))
            for output, bits in netlist["instances"][name][1].items():
                if pins[cell][output] == "output":
                    sources += [(bit, source, depth + 1) for bit in bits]
    over = sorted((count, net) for net, count in fanout.items() if count > FANOUT_LIMIT)

    for name, cell, net, source, depth in sorted(faults, key=lambda fault: (fault[4], fault[0]))[:20]:
        place = "on the tie net" if depth == 0 else f"behind {depth} buffers or inverters"
        print(f"  {name} ({cell}) {place} {net} of {source}")
    for count, net in over[-20:]:
        print(f"  tie net {net} of {tie_nets[net]}: {count} loads")
    status = 0
    if faults:
        direct = sum(1 for fault in faults if fault[4] == 0 and fault[3] != "a literal constant")
        status = fail(f"{len(faults)} buffers and inverters driven by a constant outside the spare groups, "
                      f"{direct} of them between a tie cell and its loads")
    if over:
        status = fail(f"{len(over)} tie nets over {FANOUT_LIMIT} loads, the largest {over[-1][1]} with "
                      f"{over[-1][0]}")
    if status == 0:
        print(f"PASS tie_nets: no buffer or inverter on a constant outside the spare groups, and no tie net over "
              f"{FANOUT_LIMIT} loads")
    return status


if __name__ == "__main__":
    sys.exit(main())
