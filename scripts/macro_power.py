#!/usr/bin/env python3
import argparse
import bisect
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict

READ_WHEN = "A_MEN&!A_WEN&A_REN"
WRITE_WHEN = "A_MEN&A_WEN&!A_REN"
FLOOR_MW = 0.05   # a macro that is hardly used may be off by this much


def fail(message):
    print(f"FAIL macro_power: {message}")
    sys.exit(1)


# LIBERTY
def group_body(text, opening):
    """Text between the brace at opening and its match."""
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    return None


def clock_energies(path):
    """Cell name, read and write energy (pJ) of a clock cycle, and leakage (mW) of a macro's Liberty."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    clock = re.search(r"\bpin\s*\(\s*A_CLK\s*\)\s*\{", text)
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([0-9.eE+-]+)", text)
    leakage_unit = re.search(r"leakage_power_unit\s*:\s*\"1nW\"", text)
    energy_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    voltage_unit = re.search(r"voltage_unit\s*:\s*\"1V\"", text)
    if not (cell and clock and leakage and leakage_unit and energy_unit and voltage_unit):
        fail(f"{path}: no cell, A_CLK pin, leakage in nW, or energy in pF times V squared")
    body = group_body(text, clock.end() - 1) or ""
    energies = {}
    for block in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
        power = group_body(body, block.end() - 1) or ""
        when = re.search(r"when\s*:\s*\"([^\"]+)\"", power)
        edges = re.findall(r"(?:rise|fall)_power\s*\(\s*\"scalar\"\s*\)\s*\{\s*values\s*\(\s*([0-9.eE+-]+)\s*\)", power)
        if when and edges:
            energies[re.sub(r"\s+", "", when.group(1))] = sum(map(float, edges))
    if READ_WHEN not in energies or WRITE_WHEN not in energies:
        fail(f"{path}: no A_CLK energy for a read ({READ_WHEN}) or a write ({WRITE_WHEN})")
    return cell.group(1), energies[READ_WHEN], energies[WRITE_WHEN], float(leakage.group(1)) * 1e-6


# SIMULATION LOG
def read_log(path):
    """The figures and every access that the simulation printed."""
    figures = {}
    accesses = defaultdict(list)
    passed = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("ACCESS"):
            match = re.fullmatch(r"ACCESS (\w+) (\S+) (\d+) ([RWX])", line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            cell, instance, time_ps, kind = match.groups()
            accesses[(cell, instance)].append((int(time_ps) / 1000.0, kind))
        elif line.startswith("FIGURE"):
            words = line.split()
            if len(words) == 3:
                figures[words[1]] = float(words[2])
        elif line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        fail(f"{path} does not end on BENCH PASS")
    if not accesses:
        fail(f"no access in {path}")
    return figures, accesses


def window_edge(value, figures, key):
    if isinstance(value, (int, float)):
        return float(value)
    if value not in figures:
        fail(f"the run printed no FIGURE {value} for power.{key}")
    return figures[value]


# SIGN-OFF POWER
def read_signoff(folder, cells, configured):
    """Power (mW) of every macro instance in a sign-off run, with the configured macro_mw added."""
    path = f"{folder}/power/instances.tsv"
    reported = {}
    try:
        with open(path) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                if row["cell"] in cells:
                    reported[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
        with open(f"{folder}/report.json") as file:
            figure = json.load(file)["figures"]["macro_power_mw"]
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"cannot read the macro power of the sign-off run in {folder}: {error}")
    if not reported:
        fail(f"no macro instance in {path}")

    # The instance table leaves out macro_mw, which the run's figure and its IR analysis hold.
    added = figure - sum(power_mw for _, power_mw in reported.values())
    expected = sum(configured.get(cell, 0.0) for cell, _ in reported.values())
    if abs(added - expected) > 0.001 * figure + 0.001:
        fail(f"the run's macro_power_mw holds {added:.3f} mW beyond its instances, against {expected:.3f} mW "
             f"of macro_mw in the configuration: run sign-off again")
    return {name: power_mw + configured.get(cell, 0.0) for name, (cell, power_mw) in reported.items()}


def layout_name(instance):
    """The netlist's name of the macro behind a wrapper instance of the bench."""
    path = instance.split(".")
    if "dut" not in path or path[-1] != "u_access_counter":
        fail(f"unexpected instance path {instance}")
    return ".".join(path[path.index("dut") + 1:-1] + ["u_macro"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="simulation log with the ACCESS lines of the counter")
    parser.add_argument("--liberty", required=True, nargs="+", help="typical view of each macro")
    parser.add_argument("--config", required=True, help="sign-off configuration with the power window")
    parser.add_argument("--signoff", help="output folder of a sign-off run of power, to compare with")
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the run")
    parser.add_argument("--span-cycles", type=int, default=1024, help="length of the peak span")
    parser.add_argument("--tolerance-pct", type=float, default=2.0,
                        help="largest gap between the reported and the counted macro power")
    args = parser.parse_args()

    macros = {}
    for path in args.liberty:
        cell, read_pj, write_pj, leakage_mw = clock_energies(path)
        macros[cell] = (read_pj, write_pj, leakage_mw)
        print(f"{cell}: {read_pj} pJ a read, {write_pj} pJ a write, {leakage_mw * 1e3:.3f} uW leakage ({path})")

    try:
        with open(args.config, "rb") as file:
            power = tomllib.load(file).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.config}: {error}")
    configured = power.get("macro_mw", {})

    figures, accesses = read_log(args.log)
    start = window_edge(power.get("from_ns", 0), figures, "from_ns")
    end = window_edge(power.get("to_ns", max(time for events in accesses.values() for time, _ in events)),
                      figures, "to_ns")
    if end <= start:
        fail(f"empty window {start} to {end} ns")
    window = end - start
    print(f"window {start:.0f} to {end:.0f} ns ({window:.0f} ns, {window / args.period_ns:.0f} cycles)")

    # COUNTS IN THE WINDOW
    counted = {}
    events = []
    for (cell, instance), accessed in sorted(accesses.items()):
        if cell not in macros:
            fail(f"no Liberty given for {cell} of {instance}")
        read_pj, write_pj, leakage_mw = macros[cell]
        inside = [(time, kind) for time, kind in accessed if start <= time < end]
        unknown = sum(kind == "X" for _, kind in inside)
        if unknown:
            fail(f"{instance}: {unknown} accesses with an unknown enable or write in the window")
        reads = sum(kind == "R" for _, kind in inside)
        writes = sum(kind == "W" for _, kind in inside)
        energy_pj = reads * read_pj + writes * write_pj
        counted[layout_name(instance)] = (cell, reads, writes, energy_pj / window + leakage_mw)
        events += [(time, read_pj if kind == "R" else write_pj) for time, kind in inside]

    # COMPARISON WITH THE SIGN-OFF
    print(f"\n{'instance':38} {'reads':>6} {'writes':>6} {'counted mW':>10} {'reported mW':>11} {'ratio':>6}")
    reported = read_signoff(args.signoff, macros, configured) if args.signoff else {}
    if reported and set(reported) != set(counted):
        fail(f"macro instances differ: only reported {sorted(set(reported) - set(counted))}, "
             f"only counted {sorted(set(counted) - set(reported))}")
    shortfall = defaultdict(list)
    off = []
    for name, (cell, reads, writes, power_mw) in sorted(counted.items()):
        line = f"{name:38} {reads:6d} {writes:6d} {power_mw:10.3f}"
        if reported:
            total = reported[name]
            line += f" {total:11.3f} {total / power_mw:6.3f}"
            shortfall[cell].append(power_mw - total)
            if abs(total - power_mw) > max(args.tolerance_pct / 100.0 * power_mw, FLOOR_MW):
                off.append(name)
        print(line)

    counted_mw = sum(power_mw for _, _, _, power_mw in counted.values())
    print(f"\nmacros counted: {counted_mw:.3f} mW over the window")
    gap_pct = 0.0
    if reported:
        reported_mw = sum(reported.values())
        gap_pct = 100.0 * (reported_mw - counted_mw) / counted_mw
        print(f"macros reported: {reported_mw:.3f} mW, {gap_pct:+.1f}% against the count")
        for cell, gaps in sorted(shortfall.items()):
            needed = configured.get(cell, 0.0) + sum(gaps) / len(gaps)
            print(f"macro_mw.{cell} = {needed:.3f} evens the mean instance (now {configured.get(cell, 0.0)})")

    # PEAK SPAN
    # A span starts at the window's start or at an access.
    events.sort()
    times = [time for time, _ in events]
    energies = [0.0]
    for _, access_pj in events:
        energies.append(energies[-1] + access_pj)
    span = min(args.span_cycles * args.period_ns, window)
    best = (0.0, start)
    for time in [start] + times:
        if time + span > end:
            break
        energy = energies[bisect.bisect_left(times, time + span)] - energies[bisect.bisect_left(times, time)]
        if energy > best[0]:
            best = (energy, time)
    peak_from = best[1]
    print(f"busiest {span / args.period_ns:.0f} cycles: {best[0] / span:.3f} mW of access energy "
          f"from {peak_from:.0f} to {peak_from + span:.0f} ns")

    if off:
        fail(f"{len(off)} macros reported more than {args.tolerance_pct}% off their count, such as {off[0]}")
    if reported and abs(gap_pct) > args.tolerance_pct:
        fail(f"the sign-off's macro power is {gap_pct:+.1f}% off the counted {counted_mw:.3f} mW, "
             f"beyond {args.tolerance_pct}%")
    print(f"macro_power: {len(counted)} macros, {counted_mw:.3f} mW counted over the window")


if __name__ == "__main__":
    main()
