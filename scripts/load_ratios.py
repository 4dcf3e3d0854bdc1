#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

from netlist import NetlistError, read_liberty, read_netlist, register_group

ENABLED = re.compile(r"\$_(?:DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")
CLOCK_PORTS = ("clk", "reg_clk")
# A bank's groups, under any prefix of a wrapping top
BANK = re.compile(r"^((?:[^.]+\.)*?)g_bank\[\d+\]")


def fail(message):
    print(f"FAIL load_ratios: {message}")
    sys.exit(1)


# CLOCK OF A FLOP
def clock_source(net, drivers, netlist, cells):
    """Clock port or clock gate instance that drives a clock pin, and the port behind it."""
    for _ in range(64):
        if net not in drivers:
            return f"undriven {net}", None
        instance, pin = drivers[net]
        if instance is None:
            return net, net
        cell, pins = netlist.instances[instance]
        kind = cells[cell]["kind"]
        inputs = [name for name, direction in cells[cell]["pins"].items() if direction in ("input", "clock")]
        if kind == "gate":
            clock_pin = next((name for name, direction in cells[cell]["pins"].items() if direction == "clock"),
                             "CLK")
            _, root = clock_source(pins[clock_pin], drivers, netlist, cells)
            return re.sub(r"\.u_cell$", "", instance), root
        if kind == "logic" and len(inputs) == 1:
            net = pins[inputs[0]]
            continue
        return f"{cell} {instance}", None
    return f"loop at {net}", None


# HOLD PATH OF A FLOP
def holds(instance, pins, cell, drivers, netlist, cells):
    """A load enable named by synthesis, or a mux at D with the flop's own Q on one input."""
    if ENABLED.search(instance):
        return True
    data = pins.get("D")
    output = pins.get("Q")
    if data not in drivers or drivers[data][0] is None:
        return False
    driver = drivers[data][0]
    driver_cell, driver_pins = netlist.instances[driver]
    return driver_cell.startswith("sg13g2_mux2") and output in (driver_pins.get("A0"), driver_pins.get("A1"))


def find_groups(netlist, cells):
    drivers = netlist.drivers(cells)
    groups = {}
    for instance, (cell, pins) in sorted(netlist.instances.items()):
        if cell not in cells:
            fail(f"no Liberty for {cell} of {instance}")
        if cells[cell]["kind"] not in ("flop", "latch"):
            continue
        name, bit = register_group(instance)
        clock_pin = next((pin for pin, direction in cells[cell]["pins"].items() if direction == "clock"), None)
        if clock_pin is None:
            fail(f"{cell} has no clock pin in the Liberty")
        clock, root = clock_source(pins.get(clock_pin), drivers, netlist, cells)
        if root not in CLOCK_PORTS:
            fail(f"{instance}: clock pin reached from {clock}, not from {' or '.join(CLOCK_PORTS)}")
        group = groups.setdefault(name, {"bits": [], "clocks": set(), "roots": set(), "holds": []})
        group["bits"].append(bit)
        group["clocks"].add(clock)
        group["roots"].add(root)
        group["holds"].append(holds(instance, pins, cell, drivers, netlist, cells))
    for name, group in groups.items():
        if len(group["roots"]) > 1:
            fail(f"{name} has flops on both {' and '.join(sorted(group['roots']))}")
        if None in group["bits"] and len(group["bits"]) > 1:
            fail(f"{name} has flops with and without a bit index")
    return groups


# MONITOR
def write_monitor(groups, scope, top, path):
    """A module bound into the design that prints, at every falling clock edge, which groups changed."""
    domains = defaultdict(list)
    for name in sorted(groups):
        domains[next(iter(groups[name]["roots"]))].append(name)
    lines = ["`timescale 1ns / 1ps", "", "module load_monitor (", "    input wire clk,", "    input wire reg_clk",
             ");", ""]
    for root, names in sorted(domains.items()):
        lines.append(f"  // {root.upper()} GROUPS")
        lines.append(f"  logic [{len(names) - 1}:0] {root}_changed;")
        for index, name in enumerate(names):
            bits = sorted(bit for bit in groups[name]["bits"] if bit is not None) if None not in groups[name]["bits"] \
                else [None]
            width = len(bits)
            source = ", ".join(f"{scope}.{name}" + ("" if bit is None else f"[{bit}]") for bit in reversed(bits))
            lines.append(f"  wire [{width - 1}:0] {root}_value_{index} = {{{source}}};")
            lines.append(f"  logic [{width - 1}:0] {root}_last_{index};")
        lines.append("")
        lines.append(f"  always @(negedge {root}) begin")
        for index in range(len(names)):
            lines.append(f"    {root}_changed[{index}] = {root}_value_{index} != {root}_last_{index};")
            lines.append(f"    {root}_last_{index} = {root}_value_{index};")
        lines.append(f"    $display(\"LOAD {root} %0d %h\", longint'($realtime * 1000.0), {root}_changed);")
        lines.append("  end")
        lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"bind {top} load_monitor u_load_monitor (")
    lines.append("    .clk     (clk),")
    lines.append("    .reg_clk (reg_clk)")
    lines.append(");")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return domains


def command_monitor(args):
    try:
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))
    groups = find_groups(netlist, cells)
    domains = write_monitor(groups, args.scope, args.top, args.monitor)
    with open(args.groups, "w") as file:
        writer = csv.writer(file, delimiter="\t", lineterminator="\n")
        writer.writerow(["group", "domain", "index", "clock", "width", "hold_mux"])
        for root, names in sorted(domains.items()):
            for index, name in enumerate(names):
                group = groups[name]
                held = sum(group["holds"])
                hold = "yes" if held == len(group["holds"]) else "no" if held == 0 else f"{held} of {len(group['holds'])}"
                writer.writerow([name, root, index, "+".join(sorted(group["clocks"])), len(group["bits"]), hold])
    print(f"load_ratios: {len(groups)} register groups, "
          f"{sum(len(group['bits']) for group in groups.values())} flops, monitor {args.monitor}")


# RATIOS
def read_span(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    window = re.search(r"^window (\d+) to (\d+) ns", text, re.M)
    busiest = re.search(r"^busiest (\d+) cycles: .* from (\d+) to (\d+) ns", text, re.M)
    if not window or not busiest:
        fail(f"no window or busiest span in {path}")
    return (float(window.group(1)), float(window.group(2))), (float(busiest.group(2)), float(busiest.group(3)))


def command_table(args):
    groups = defaultdict(list)
    try:
        with open(args.groups) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                groups[row["domain"]].append(row)
    except (OSError, KeyError) as error:
        fail(f"cannot read {args.groups}: {error}")
    whole, peak = read_span(args.span_log)
    if args.peak_ns:
        peak = tuple(args.peak_ns)
    periods = {"clk": args.period_ns, "reg_clk": args.reg_period_ns}
    windows = {"whole": whole, "peak": peak}

    # CHANGES BY EDGE
    edges = {(root, window): 0 for root in periods for window in windows}
    changes = {(root, window): [0] * len(groups[root]) for root in periods for window in windows}
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    if "BENCH PASS" not in (line.strip() for line in lines):
        fail(f"{args.log} does not end on BENCH PASS")
    for line in lines:
        if not line.startswith("LOAD "):
            continue
        match = re.fullmatch(r"LOAD (\w+) (\d+) ([0-9a-fA-F]+)", line)
        if not match or match.group(1) not in periods:
            fail(f"unparsed line in {args.log}: {line[:80]}")
        root = match.group(1)
        # The sample is taken at the falling edge, so the load was at the rising edge before it.
        loaded_ns = int(match.group(2)) / 1000.0 - periods[root] / 2.0
        value = int(match.group(3), 16)
        for window, (start, end) in windows.items():
            if start <= loaded_ns < end:
                edges[(root, window)] += 1
                counts = changes[(root, window)]
                bits = value
                index = 0
                while bits:
                    if bits & 1:
                        counts[index] += 1
                    bits >>= 1
                    index += 1
    for (root, window), count in edges.items():
        if groups[root] and count == 0:
            fail(f"no {root} edge in the {window} window")

    rows = []
    for root, members in groups.items():
        for row in members:
            index = int(row["index"])
            ratios = [changes[(root, window)][index] / edges[(root, window)] for window in ("whole", "peak")]
            rows.append([row["group"], row["clock"], int(row["width"]), row["hold_mux"]] + ratios)
    rows.sort(key=lambda row: (-row[2] * (1.0 - row[4]), row[0]))
    with open(args.table, "w") as file:
        file.write("group\tclock\twidth\thold_mux\tratio_whole\tratio_peak\n")
        for row in rows:
            file.write("\t".join(str(value) for value in row[:4]) + f"\t{row[4]:.4f}\t{row[5]:.4f}\n")

    # BANKS SUMMED
    summed = defaultdict(lambda: [None, 0, set(), 0.0, 0.0, 0])
    for name, clock, width, hold, whole_ratio, peak_ratio in rows:
        key = BANK.sub(r"\1g_bank[*]", name)
        entry = summed[key]
        entry[0] = BANK.sub(r"\1g_bank[*]", clock)
        entry[1] += width
        entry[2].add(hold)
        entry[3] += width * whole_ratio
        entry[4] += width * peak_ratio
        entry[5] += 1
    ordered = sorted(summed.items(), key=lambda item: (-(item[1][1] - item[1][3]), item[0]))
    with open(args.summed, "w") as file:
        file.write("group\tclock\twidth\thold_mux\tratio_whole\tratio_peak\n")
        for name, (clock, width, hold, whole_sum, peak_sum, _) in ordered:
            file.write(f"{name}\t{clock}\t{width}\t{'/'.join(sorted(hold))}\t{whole_sum / width:.4f}\t"
                       f"{peak_sum / width:.4f}\n")

    total = sum(row[2] for row in rows)
    idle = sum(row[2] * (1.0 - row[4]) for row in rows)
    print(f"whole window {whole[0]:.0f} to {whole[1]:.0f} ns: {edges[('clk', 'whole')]} clk and "
          f"{edges[('reg_clk', 'whole')]} reg_clk edges")
    print(f"peak span {peak[0]:.0f} to {peak[1]:.0f} ns: {edges[('clk', 'peak')]} clk and "
          f"{edges[('reg_clk', 'peak')]} reg_clk edges")
    print(f"load_ratios: {len(rows)} groups, {total} flops, of which {idle:.0f} hold in the mean cycle of the whole "
          f"window ({100.0 * idle / total:.1f}%), table {args.table}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    monitor = commands.add_parser("monitor", help="find the register groups and write their monitor")
    monitor.add_argument("--netlist", required=True, help="synthesized netlist")
    monitor.add_argument("--liberty", required=True, nargs="+", help="views of every cell of the netlist")
    monitor.add_argument("--top", required=True, help="top module of the design, where the monitor is bound")
    monitor.add_argument("--scope", required=True, help="path of the design in the bench, such as TB.dut")
    monitor.add_argument("--monitor", required=True, help="monitor module to write")
    monitor.add_argument("--groups", required=True, help="table of the groups to write")
    table = commands.add_parser("table", help="load ratios from the monitor's lines of a run")
    table.add_argument("--groups", required=True)
    table.add_argument("--log", required=True, help="simulation log with the monitor's LOAD lines")
    table.add_argument("--span-log", required=True, help="macro power output with the window and busiest span")
    table.add_argument("--peak-ns", type=float, nargs=2, metavar=("FROM", "TO"),
                       help="peak span to take in place of the busiest one, such as the sign-off's")
    table.add_argument("--period-ns", type=float, required=True, help="clk period of the run")
    table.add_argument("--reg-period-ns", type=float, required=True, help="reg_clk period of the run")
    table.add_argument("--table", required=True)
    table.add_argument("--summed", required=True, help="table with the banks' groups summed")
    args = parser.parse_args()
    if args.command == "monitor":
        command_monitor(args)
    else:
        command_table(args)


if __name__ == "__main__":
    main()
