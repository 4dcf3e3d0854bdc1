#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, deque

from netlist import Netlist, NetlistError, read_liberty, read_netlist

SPARE = re.compile(r"^spare_\d+_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
KINDS = (("fill", re.compile(r"^sg13g2_fill")), ("decap", re.compile(r"^sg13g2_decap")),
         ("antenna", re.compile(r"^sg13g2_antenna")), ("tap", re.compile(r"tap")))


def fail(message):
    print(f"FAIL cell_count: {message}")
    sys.exit(1)


# LEF
def read_lef(paths):
    """Macro name to area, pin directions and class, in the form that the Liberty reader gives."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+(?:\s+\w+)?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            cells[macro.group(1)] = {"area": float(size.group(1)) * float(size.group(2)) if size else 0.0,
                                     "pins": pins, "kind": kind.group(1) if kind else ""}
    if not cells:
        fail(f"no MACRO in {' '.join(paths)}")
    return cells


# DEF
def def_name(text):
    return text.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    netlist = Netlist()
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail(f"no COMPONENTS in {path}")
    placement = {}
    for statement in components.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component in {path}: {statement.strip()[:80]}")
        name = def_name(words[1])
        netlist.instances[name] = (words[2], {})
        status = next((word for word in words[3:] if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        placement[name] = status
    if len(netlist.instances) != int(components.group(1)):
        fail(f"{path} announces {components.group(1)} components and holds {len(netlist.instances)}")
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        fail(f"no NETS in {path}")
    for statement in nets.group(2).split(";"):
        head = statement.split("+", 1)[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed net in {path}: {statement.strip()[:80]}")
        net = def_name(words[1])
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                continue
            instance = def_name(instance)
            if instance not in netlist.instances:
                fail(f"net {net} of {path} names an unknown component {instance}")
            netlist.instances[instance][1][def_name(pin)] = net
    return netlist, placement


# TIE NETS
def tie_buffers(netlist, cells):
    """Buffers and inverters fed by a tie cell, directly or through other buffers."""
    loads = netlist.loads(cells)
    found = set()
    queue = deque()
    for instance, (cell, pins) in netlist.instances.items():
        if TIE.match(cell):
            queue.extend(net for pin, net in pins.items() if cells[cell]["pins"].get(pin) == "output")
    while queue:
        net = queue.popleft()
        for instance, _ in loads.get(net, ()):
            cell, pins = netlist.instances[instance]
            if BUFFER.match(cell) and instance not in found:
                found.add(instance)
                queue.extend(net for pin, net in pins.items() if cells[cell]["pins"].get(pin) == "output")
    return found


def print_types(title, members, netlist, cells):
    counts = Counter(netlist.instances[name][0] for name in members)
    print(f"\n{title}")
    print(f"  {'cell':28} {'count':>7} {'area um2':>12}")
    total_area = 0.0
    for cell, count in sorted(counts.items(), key=lambda item: (-item[1] * cells[item[0]]["area"], item[0])):
        area = count * cells[cell]["area"]
        total_area += area
        print(f"  {cell:28} {count:7d} {area:12.1f}")
    print(f"  {'total':28} {sum(counts.values()):7d} {total_area:12.1f}")
    return sum(counts.values()), total_area


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="final DEF, with --lef")
    source.add_argument("--netlist", help="final netlist, with --liberty")
    parser.add_argument("--lef", nargs="+", default=[], help="technology-free cell and macro LEFs")
    parser.add_argument("--liberty", nargs="+", default=[], help="views of every cell of the netlist")
    parser.add_argument("--max-tie-buffers", type=int, help="fail above this many buffers on tie nets")
    args = parser.parse_args()

    if args.def_path:
        if not args.lef:
            fail("a DEF needs --lef for the cells' areas and pins")
        cells = read_lef(args.lef)
        netlist, placement = read_def(args.def_path)
        source = args.def_path
    else:
        if not args.liberty:
            fail("a netlist needs --liberty for the cells' areas and pins")
        try:
            cells = read_liberty(args.liberty)
            netlist = read_netlist(args.netlist)
        except NetlistError as error:
            fail(str(error))
        placement = {name: "PLACED" for name in netlist.instances}
        source = args.netlist
    for instance, (cell, _) in netlist.instances.items():
        if cell not in cells:
            fail(f"no view of {cell} of {instance}")
    unplaced = [name for name, status in placement.items() if status == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} components of {source} are not placed, such as {unplaced[0]}")

    # SORTING
    macros, spares, physical, decaps, standard = [], [], [], [], []
    for instance, (cell, _) in netlist.instances.items():
        kind = cells[cell]["kind"]
        if not cell.startswith("sg13g2_") or kind.startswith("BLOCK"):
            macros.append(instance)
        elif SPARE.match(instance):
            spares.append(instance)
        elif cell.startswith("sg13g2_decap"):
            decaps.append(instance)
        elif any(pattern.search(cell) for name, pattern in KINDS if name != "decap") or \
                kind in ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP"):
            physical.append(instance)
        else:
            standard.append(instance)

    print(f"cells of {source}")
    count, area = print_types("Placed standard cells without fill, decap and spares", standard, netlist, cells)
    print_types("Decap", decaps, netlist, cells)
    print_types("Spare groups", spares, netlist, cells)
    print_types("Tap, antenna and fill", physical, netlist, cells)
    print_types("Macros", macros, netlist, cells)

    # TIE NETS OUTSIDE THE SPARES
    tied = sorted(name for name in tie_buffers(netlist, cells) if not SPARE.match(name))
    ties = [name for name in standard if TIE.match(netlist.instances[name][0])]
    print_types("Buffers and inverters on tie nets, outside the spare groups", tied, netlist, cells)
    print(f"\ntie cells outside the spare groups: {len(ties)}")
    for name in tied[:10]:
        print(f"  on a tie net: {name} ({netlist.instances[name][0]})")

    print(f"cell_count: {count} standard cells, {area:.1f} um2, {len(tied)} buffers and inverters on tie nets")
    if args.max_tie_buffers is not None and len(tied) > args.max_tie_buffers:
        fail(f"{len(tied)} buffers and inverters on tie nets outside the spare groups, "
             f"more than {args.max_tie_buffers}, such as {tied[0]}")


if __name__ == "__main__":
    main()
