#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")


def tokens(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# One module of structural Verilog: ports with their direction and width, instances with their cell and the
# bit on each pin, and assignments bit by bit.
def read_netlist(path):
    stream = tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"{path}: {expected} expected, {token} found")
        return token

    def peek():
        return stream[position] if position < len(stream) else ""

    def statement():
        words = []
        while peek() != ";":
            words.append(take())
        take(";")
        return words

    while take() != "module":
        pass
    netlist = {"module": take(), "ports": {}, "ranges": {}, "instances": {}, "assigns": set()}
    statement()

    def bits(expression):
        result = []
        for item in expression:
            if isinstance(item, list):
                result += bits(item)
            else:
                result.append(item)
        return result

    def operand():
        token = take()
        if token == "{":
            parts = []
            while True:
                parts.append(operand())
                separator = take()
                if separator == "}":
                    return parts
                if separator != ",":
                    raise ValueError(f"{path}: , or }} expected in a concatenation, {separator} found")
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise ValueError(f"{path}: constant {token} holds x or z")
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = name_of(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in netlist["ranges"]:
            high, low = netlist["ranges"][name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while peek() != "endmodule":
        keyword = take()
        if keyword in ("input", "output", "inout", "wire"):
            words = statement()
            span = None
            if words and words[0] == "[":
                span = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = name_of(word)
                if span:
                    netlist["ranges"][name] = span
                if keyword != "wire":
                    width = abs(span[0] - span[1]) + 1 if span else 1
                    netlist["ports"][name] = (keyword, width)
        elif keyword == "assign":
            left = bits(operand())
            take("=")
            right = bits(operand())
            take(";")
            if len(left) != len(right):
                raise ValueError(f"{path}: assignment of {len(right)} bits to {len(left)}")
            netlist["assigns"] |= set(zip(left, right))
        else:
            cell = keyword
            instance = name_of(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = tuple(bits(operand())) if peek() != ")" else ()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if instance in netlist["instances"]:
                raise ValueError(f"{path}: instance {instance} twice")
            netlist["instances"][instance] = (cell, pins)
    return netlist


def connection(bits):
    if bits is None:
        return "no pin"
    return bits[0] if len(bits) == 1 else "{" + ", ".join(bits) + "}"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off netlist to the netlist that was proved.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--proved", required=True)
    parser.add_argument("--proof", required=True, help="file that the proof leaves when it passes")
    parser.add_argument("--removed-ports", default="", help="ports that the proof leaves out")
    parser.add_argument("--free-cells", default="", help="cells without pins that the hand-off leaves out")
    arguments = parser.parse_args()
    removed = arguments.removed_ports.split()
    free = arguments.free_cells.split()

    try:
        if os.path.getmtime(arguments.proof) < os.path.getmtime(arguments.proved):
            raise ValueError(f"{arguments.proof} is older than {arguments.proved}")
        handoff = read_netlist(arguments.handoff)
        proved = read_netlist(arguments.proved)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL views_netlist: cannot run: {error}")
        return 1

    misses = []
    if handoff["module"] != proved["module"]:
        misses.append(f"module {handoff['module']} against {proved['module']}")

    # Ports
    for name, port in sorted(handoff["ports"].items()):
        if name not in proved["ports"]:
            if not matches(name, removed):
                misses.append(f"port {name} is not in the proved netlist")
        elif proved["ports"][name] != port:
            misses.append(f"port {name}: {port} against {proved['ports'][name]}")
        elif matches(name, removed):
            misses.append(f"port {name} should have left the proved netlist")
    for name in sorted(set(proved["ports"]) - set(handoff["ports"])):
        misses.append(f"port {name} of the proved netlist is not in the hand-off")

    # Instances
    left_out = 0
    for name, (cell, pins) in sorted(proved["instances"].items()):
        if name in handoff["instances"]:
            continue
        if matches(cell, free) and not pins:
            left_out += 1
        else:
            misses.append(f"instance {name} ({cell}) is not in the hand-off")
    for name, (cell, pins) in sorted(handoff["instances"].items()):
        if name not in proved["instances"]:
            misses.append(f"instance {name} ({cell}) was not proved")
            continue
        proved_cell, proved_pins = proved["instances"][name]
        if cell != proved_cell:
            misses.append(f"instance {name}: {cell} against {proved_cell}")
        for pin in sorted(set(pins) | set(proved_pins)):
            if pins.get(pin) != proved_pins.get(pin):
                misses.append(f"instance {name} pin {pin}: {connection(pins.get(pin))} against "
                              f"{connection(proved_pins.get(pin))}")

    # Assignments
    for left, right in sorted(handoff["assigns"] ^ proved["assigns"]):
        side = "hand-off" if (left, right) in handoff["assigns"] else "proved netlist"
        misses.append(f"assign {left} = {right} only in the {side}")

    for miss in misses[:30]:
        print(f"FAIL views_netlist: {miss}")
    if len(misses) > 30:
        print(f"FAIL views_netlist: {len(misses) - 30} more")
    verdict = "PASS" if not misses else "FAIL"
    print(f"{verdict} views_netlist: {len(misses)} differences, {len(handoff['instances'])} instances and "
          f"{len(handoff['ports'])} port declarations as proved, {left_out} cells without pins left out of the "
          f"hand-off")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
