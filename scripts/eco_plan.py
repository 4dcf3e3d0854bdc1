import argparse
import math
import re
import sys


def fail(message):
    print(f"FAIL eco_plan: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# LAYOUT
def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if match:
                    name, master, x, y = match.groups()
                    components[unescape(name)] = (master, int(x) / 1000.0, int(y) / 1000.0)
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if match:
                    head = text.split("+")[0]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in pins]
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, nets


def read_scan_order(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("chain "):
                fields = line.split()
                chains.append({"head": fields[:3], "count": int(fields[3]), "cells": []})
            elif line.strip():
                if not chains:
                    fail(f"{path}: a register before the first chain line")
                chains[-1]["cells"].append(line.strip())
    for chain in chains:
        if chain["count"] != len(chain["cells"]):
            fail(f"{path}: chain {chain['head'][1]} counts {chain['count']} but lists {len(chain['cells'])}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="the committed table of connections")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the release")
    parser.add_argument("--scan-order", required=True, help="scan order of the release")
    parser.add_argument("--out-plan", required=True)
    parser.add_argument("--out-scan-order", required=True)
    parser.add_argument("--marks", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    components, nets = read_def(args.layout)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # PLAN ROWS
    created = []
    connects = []
    scans = []
    with open(args.plan) as stream:
        for number, line in enumerate(stream, 1):
            if re.match(r"\s*(#|$)", line):
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "create" and len(fields) >= 2:
                created.append(fields[1])
            elif kind == "connect" and len(fields) >= 4:
                connects.append((fields[1], fields[2], fields[3], number))
            elif kind == "scan" and len(fields) >= 4 and fields[2] == "after":
                scans.append((fields[1], fields[3], number))
            else:
                fail(f"{args.plan}:{number}: cannot read '{line.rstrip()}'")
    if not connects:
        fail(f"{args.plan} connects nothing")

    # EACH ROW AGAINST THE LAYOUT
    # A spare may be taken only while all its inputs still sit on its group's tie nets.
    touched = set(created)
    used = {}
    seen = {}
    for inst, pin, net, number in connects:
        if (inst, pin) in seen:
            fail(f"line {number}: {inst}/{pin} is connected twice, first on line {seen[(inst, pin)]}")
        seen[(inst, pin)] = number
        if inst not in components:
            fail(f"line {number}: no instance {inst} in the layout")
        if net not in nets and net not in created:
            fail(f"line {number}: no net {net} in the layout and none created")
        if net in created and net in nets:
            fail(f"line {number}: net {net} is created but exists already")
        old = pin_net.get((inst, pin))
        if inst.startswith("spare_") and old is not None and not re.match(r"spare_\d+_low_\d+$", old):
            fail(f"line {number}: spare {inst} pin {pin} is on {old}, not on a tie net")
        if old is not None:
            touched.add(old)
        touched.add(net)
        used.setdefault(inst, []).append((pin, net))
    spares = sorted(name for name in used if name.startswith("spare_"))
    rewired = sorted(name for name in used if not name.startswith("spare_"))

    # SCAN ORDER
    chains = read_scan_order(args.scan_order)
    for register, before, number in scans:
        if register not in components:
            fail(f"line {number}: no register {register}")
        if any(register in chain["cells"] for chain in chains):
            fail(f"line {number}: {register} is in a chain already")
        place = [(chain, chain["cells"].index(before)) for chain in chains if before in chain["cells"]]
        if len(place) != 1:
            fail(f"line {number}: {before} is in {len(place)} chains")
        chain, index = place[0]
        chain["cells"].insert(index + 1, register)
        chain["count"] += 1
        print(f"eco_plan: {register} joins chain {chain['head'][1]} after {before}, now {chain['count']} long")
    with open(args.out_scan_order, "w") as stream:
        for chain in chains:
            stream.write(" ".join(chain["head"] + [str(chain["count"])]) + "\n")
            for cell in chain["cells"]:
                stream.write(f"  {cell}\n")

    # MARKS AND DISTANCES
    def place(name):
        master, x, y = components[name]
        return x, y

    report = []
    marks = []
    for spare in spares:
        x, y = place(spare)
        marks.append(("spare", spare, x, y))
        farthest = 0.0
        for pin, net in used[spare]:
            for inst, _ in nets.get(net, []):
                if inst in components and inst != spare:
                    farthest = max(farthest, math.hypot(place(inst)[0] - x, place(inst)[1] - y))
        report.append(f"{spare}\t{components[spare][0]}\t({x:.1f}, {y:.1f})\tfarthest pin on its input nets {farthest:.1f} um")
    for inst in rewired:
        x, y = place(inst)
        marks.append(("endpoint", inst, x, y))
        report.append(f"{inst}\t{components[inst][0]}\t({x:.1f}, {y:.1f})\trewired " +
                      ", ".join(f"{pin} to {net}" for pin, net in used[inst]))
        for pin, net in used[inst]:
            for spare in spares:
                if any(spare_net == net for _, spare_net in used[spare]):
                    marks.append(("link", spare, *place(spare), x, y))
    with open(args.marks, "w") as stream:
        for mark in marks:
            stream.write("\t".join(str(field) for field in mark) + "\n")

    with open(args.out_plan, "w") as stream:
        for net in created:
            stream.write(f"create\t{net}\n")
        for inst, pin, net, _ in connects:
            stream.write(f"connect\t{inst}\t{pin}\t{net}\n")

    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
        stream.write(f"spares used: {len(spares)}\ncells rewired: {len(rewired)}\nnets touched: {len(touched)}\n")
        stream.write("\n".join(sorted(touched)) + "\n")
    print("\n".join(report))
    print(f"eco_plan: {len(spares)} spares used, {len(rewired)} cells rewired, {len(touched)} nets touched")
    print("PASS eco_plan")


if __name__ == "__main__":
    main()
