#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict, deque

from netlist import NetlistError, read_liberty, read_netlist

GROUPS = ("SRAM access", "clock network", "registers", "outputs", "combinational")
LOGIC_LINES = ("logic", "tie cells", "tie buffers", "repair buffers", "hold buffers", "enable and reset trees",
               "other buffers", "spare cells", "physical cells")
UNITS = ("u_magnitude", "u_rasterizer", "u_mask_trigger", "u_frame_scheduler", "u_bitmap_readout",
         "u_control_registers", "u_register_port", "u_memory_bist", "resets")
OTHER = "top/other"
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
REPAIR_NAMES = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|remap|input|split|wire)\d")
HOLD_NAMES = re.compile(r"^(hold|sram_input)\d")
TREE_NAMES = re.compile(r"^(scan_enable_tree|core_reset_tree)")
SPARE_NAMES = re.compile(r"^spare_\d+_")
TOLERANCE = 0.001
SEARCH_LIMIT = 20000


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


# INPUTS
def read_instances(path):
    rows = {}
    try:
        with open(path) as file:
            header = file.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"unexpected header in {path}: {header}")
            for number, line in enumerate(file, start=2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
                except ValueError:
                    fail(f"unparsed line {number} of {path}: {line.strip()[:100]}")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"no instance in {path}")
    return rows


# The unit is the first level of the hierarchy that names one, so that a top that wraps the engine keeps its units.
def unit_of_name(instance):
    if "." not in instance:
        return None
    for level in re.findall(r"(?:[^.\[]|\[[^\]]*\])+", instance.rsplit(".", 1)[0]):
        if level.startswith("g_bank["):
            return level
        if level.startswith("u_reset"):
            return "resets"
        if level in UNITS:
            return level
    return OTHER


# CLOCK NETWORK
def clock_network(netlist, cells, loads, roots):
    """Clock gates and every buffer or inverter between the clock ports and the clock pins they reach."""
    members = set()
    queue = deque(roots)
    seen = set(roots)
    while queue:
        net = queue.popleft()
        for instance, pin in loads.get(net, ()):
            cell, pins = netlist.instances[instance]
            library = cells[cell]
            outputs = [name for name, direction in library["pins"].items() if direction == "output"]
            if library["kind"] == "gate":
                if library["pins"].get(pin) != "clock":
                    continue
            elif not (library["kind"] == "logic" and BUFFER.match(cell) and len(outputs) == 1):
                continue
            members.add(instance)
            for output in outputs:
                driven = pins.get(output)
                if driven is not None and driven not in seen:
                    seen.add(driven)
                    queue.append(driven)
    return members


# TIE NETS
def tie_buffers(netlist, cells, loads):
    """Buffers and inverters fed by a tie cell, directly or through other buffers."""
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


# UNITS THROUGH THE GRAPH
def nearest_units(start_nets, step, named):
    """Majority unit of the named instances first reached from these nets, one level at a time."""
    frontier = list(start_nets)
    seen = set(frontier)
    visited = 0
    while frontier and visited < SEARCH_LIMIT:
        reached = Counter()
        following = []
        for net in frontier:
            for instance, next_nets in step(net):
                visited += 1
                if instance in named:
                    reached[named[instance]] += 1
                    continue
                for next_net in next_nets:
                    if next_net not in seen:
                        seen.add(next_net)
                        following.append(next_net)
        if reached:
            return sorted(reached.items(), key=lambda item: (-item[1], item[0]))[0][0]
        frontier = following
    return None


def assign_units(netlist, cells, drivers, loads):
    named = {}
    for instance in netlist.instances:
        unit = unit_of_name(instance)
        if unit is not None:
            named[instance] = unit

    def outputs_of(instance):
        cell, pins = netlist.instances[instance]
        return [net for pin, net in pins.items() if cells[cell]["pins"].get(pin) == "output" and net is not None]

    def inputs_of(instance):
        cell, pins = netlist.instances[instance]
        return [net for pin, net in pins.items() if cells[cell]["pins"].get(pin) != "output" and net is not None]

    def forward(net):
        return [(instance, outputs_of(instance)) for instance, _ in loads.get(net, ())]

    def backward(net):
        driver = drivers.get(net)
        if driver is None or driver[0] is None:
            return []
        return [(driver[0], inputs_of(driver[0]))]

    units = dict(named)
    for instance in netlist.instances:
        if instance in units:
            continue
        unit = nearest_units(outputs_of(instance), forward, named)
        if unit is None:
            unit = nearest_units(inputs_of(instance), backward, named)
        units[instance] = unit or OTHER
    return units


# BREAKDOWN
def classify(instance, cell, cells, clock_members, tie_fed, output_nets, netlist):
    if cell not in cells:
        return "combinational", "physical cells"
    kind = cells[cell]["kind"]
    if kind == "macro":
        return "SRAM access", None
    if instance in clock_members:
        return "clock network", None
    if kind in ("flop", "latch"):
        return "registers", None
    pins = netlist.instances[instance][1]
    if any(net in output_nets for pin, net in pins.items() if cells[cell]["pins"].get(pin) == "output"):
        return "outputs", None
    if PHYSICAL.match(cell):
        return "combinational", "physical cells"
    if SPARE_NAMES.match(instance):
        return "combinational", "spare cells"
    if TIE.match(cell):
        return "combinational", "tie cells"
    if not BUFFER.match(cell):
        return "combinational", "logic"
    if instance in tie_fed:
        return "combinational", "tie buffers"
    if HOLD_NAMES.match(instance) or cell.startswith("sg13g2_dlygate"):
        return "combinational", "hold buffers"
    if REPAIR_NAMES.match(instance):
        return "combinational", "repair buffers"
    if TREE_NAMES.match(instance):
        return "combinational", "enable and reset trees"
    return "combinational", "other buffers"


def unit_order(unit):
    bank = re.fullmatch(r"g_bank\[(\d+)\]", unit)
    if bank:
        return (0, int(bank.group(1)), unit)
    if unit in UNITS:
        return (1, UNITS.index(unit), unit)
    return (2, 0, unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with power")
    parser.add_argument("--netlist", help="final netlist; default: the run's own layout/final.v")
    parser.add_argument("--liberty", required=True, nargs="+", help="typical views of the cells and macros")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run, for macro_mw")
    parser.add_argument("--tsv", help="table of every instance's group, unit and power to write")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    try:
        figures = json.load(open(report_path))["figures"]
        power_mw = float(figures["power_mw"])
        macro_power_mw = float(figures["macro_power_mw"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"no power_mw or macro_power_mw in {report_path}: {error}")
    try:
        configuration = tomllib.load(open(args.config, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.config}: {error}")
    macro_cells = {macro["name"] for macro in configuration.get("macro", [])}
    macro_mw = configuration.get("power", {}).get("macro_mw", {})
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    netlist_path = args.netlist or os.path.join(args.signoff, "layout", "final.v")
    try:
        cells = read_liberty(args.liberty)
        netlist = read_netlist(netlist_path)
    except NetlistError as error:
        fail(str(error))
    for cell in macro_cells:
        if cell not in cells:
            fail(f"no Liberty given for the macro {cell}")
        cells[cell]["kind"] = "macro"

    # NETLIST AGAINST THE INSTANCE TABLE
    for instance, (cell, _) in netlist.instances.items():
        if cell not in cells:
            fail(f"no Liberty for {cell} of {instance}")
        if instance not in rows:
            fail(f"{instance} of the netlist is not in the run's instance table")
        if rows[instance][0] != cell:
            fail(f"{instance} is {cell} in the netlist and {rows[instance][0]} in the run")
    for instance, (cell, *_) in rows.items():
        if instance not in netlist.instances and not PHYSICAL.match(cell):
            fail(f"{instance} ({cell}) of the run is not in the netlist {netlist_path}")

    # MACRO ENERGY ADDED BY THE RUN
    # The instance table leaves out macro_mw, which the run's figures hold.
    added = {instance: float(macro_mw.get(cell, 0.0)) for instance, (cell, *_) in rows.items() if cell in macro_cells}
    listed_mw = sum(rows[instance][4] for instance in added)
    if abs(listed_mw + sum(added.values()) - macro_power_mw) > TOLERANCE * macro_power_mw:
        fail(f"the run's macro_power_mw {macro_power_mw:.3f} mW is not its instances' {listed_mw:.3f} mW plus the "
             f"configuration's macro_mw {sum(added.values()):.3f} mW: give the configuration that the run used")

    # GROUPS AND UNITS
    drivers = netlist.drivers(cells)
    loads = netlist.loads(cells)
    clock_roots = [port for port in ("clk", "reg_clk") if port in netlist.ports]
    if not clock_roots:
        fail(f"no clk or reg_clk port in {netlist_path}")
    clock_members = clock_network(netlist, cells, loads, clock_roots)
    tie_fed = tie_buffers(netlist, cells, loads)
    output_nets = {port for port, direction in netlist.ports.items() if direction == "output"}
    units = assign_units(netlist, cells, drivers, loads)

    table = defaultdict(float)
    logic = defaultdict(float)
    counts = Counter()
    written = []
    for instance, (cell, internal, switching, leakage, total) in rows.items():
        total += added.get(instance, 0.0)
        if instance in netlist.instances:
            group, line = classify(instance, cell, cells, clock_members, tie_fed, output_nets, netlist)
            unit = units[instance]
        else:
            group, line, unit = "combinational", "physical cells", OTHER
        table[(unit, group)] += total
        counts[(unit, group)] += 1
        if line:
            logic[(unit, line)] += total
            counts[(unit, line)] += 1
        written.append((instance, cell, group, line or "", unit, total))

    # RECONCILIATION
    summed = sum(table.values())
    sram = sum(value for (unit, group), value in table.items() if group == "SRAM access")
    if abs(summed - power_mw) > TOLERANCE * power_mw:
        fail(f"groups sum to {summed:.3f} mW against the run's power_mw {power_mw:.3f} mW")
    if abs(sram - macro_power_mw) > TOLERANCE * macro_power_mw:
        fail(f"SRAM access sums to {sram:.3f} mW against the run's macro_power_mw {macro_power_mw:.3f} mW")

    # TABLES
    all_units = sorted({unit for unit, _ in table} | {unit for unit, _ in logic}, key=unit_order)
    banks = [unit for unit in all_units if unit.startswith("g_bank[")]

    def print_table(title, columns, values):
        widths = [max(len(column), 8) + 2 for column in columns]
        print(f"\n{title} (mW)")
        print(f"{'unit':22}" + "".join(f"{column:>{width}}" for column, width in zip(columns, widths)) +
              f"{'total':>10}")
        shown = ["g_bank[*]"] + all_units if banks else all_units
        for unit in shown:
            members = banks if unit == "g_bank[*]" else [unit]
            line = [sum(values.get((member, column), 0.0) for member in members) for column in columns]
            print(f"{unit:22}" + "".join(f"{value:{width}.3f}" for value, width in zip(line, widths)) +
                  f"{sum(line):10.3f}")
        totals = [sum(value for (unit, column), value in values.items() if column == name) for name in columns]
        print(f"{'all units':22}" + "".join(f"{value:{width}.3f}" for value, width in zip(totals, widths)) +
              f"{sum(totals):10.3f}")

    window = f"{figures.get('workload_ns', '?')} ns"
    print(f"power of {args.signoff}: power_mw {power_mw:.3f}, macro_power_mw {macro_power_mw:.3f}, window {window}")
    print_table("By unit and group", GROUPS, table)
    print_table("Combinational by kind", LOGIC_LINES, logic)

    print("\nBy group (mW, share, instances)")
    for group in GROUPS:
        value = sum(power for (unit, name), power in table.items() if name == group)
        number = sum(count for (unit, name), count in counts.items() if name == group)
        print(f"  {group:30} {value:10.3f} {100.0 * value / power_mw:6.1f}% {number:8d}")
        if group == "combinational":
            for line in LOGIC_LINES:
                value = sum(power for (unit, name), power in logic.items() if name == line)
                number = sum(count for (unit, name), count in counts.items() if name == line)
                print(f"    {line:28} {value:10.3f} {100.0 * value / power_mw:6.1f}% {number:8d}")
    print(f"  {'outside the SRAMs':30} {summed - sram:10.3f} {100.0 * (summed - sram) / power_mw:6.1f}%")
    print(f"  {'all':30} {summed:10.3f}")

    if args.tsv:
        with open(args.tsv, "w") as file:
            writer = csv.writer(file, delimiter="\t", lineterminator="\n")
            writer.writerow(["instance", "cell", "group", "kind", "unit", "total_mw"])
            for instance, cell, group, line, unit, total in sorted(written):
                writer.writerow([instance, cell, group, line, unit, f"{total:.6g}"])
    print(f"power_breakdown: {summed:.3f} mW against power_mw {power_mw:.3f}, SRAM access {sram:.3f} mW against "
          f"macro_power_mw {macro_power_mw:.3f}, outside the SRAMs {summed - sram:.3f} mW")


if __name__ == "__main__":
    main()
