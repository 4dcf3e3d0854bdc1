#!/usr/bin/env python3
import argparse
import bisect
import re
import statistics
import sys

INPUT_CHECKS = {"setup": "setup_rising", "hold": "hold_rising"}
INSERTION = {"insertion_min": "min_clock_tree_path", "insertion_max": "max_clock_tree_path"}


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def read_liberty(path):
    with open(path) as file:
        stream = liberty_tokens(file.read())
    position = 0

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            position += 1
            value = stream[position].strip('"')
            position += 1
            if stream[position] == ";":
                position += 1
            parent.attributes[name] = value
            return
        if stream[position] != "(":
            raise ValueError(f"{path}: unexpected {stream[position]} after {name}")
        position += 1
        arguments = []
        while stream[position] != ")":
            if stream[position] != ",":
                arguments.append(stream[position].strip('"'))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, arguments)
            while stream[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                position += 1
            parent.attributes.setdefault(name, []).append(arguments)

    top = Group("file", [])
    while position < len(stream):
        statement(top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(argument):
    return [float(value) for value in argument.replace(" ", "").split(",") if value]


class Table:
    def __init__(self, group, templates):
        name = group.arguments[0] if group.arguments else "scalar"
        template = templates.get(name)
        self.variables = []
        self.indices = []
        for number in (1, 2, 3):
            key = f"index_{number}"
            index = group.attributes.get(key) or (template.attributes.get(key) if template else None)
            variable = template.attributes.get(f"variable_{number}") if template else None
            if index is None or variable is None:
                break
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group.attributes["values"][0]]
        self.values = rows if len(self.indices) == 2 else [value for row in rows for value in row]
        if len(self.indices) > 2:
            raise ValueError(f"table {name} has three indices")

    def at(self, point):
        for variable in self.variables:
            if variable not in point:
                raise ValueError(f"no value for {variable}")
        if not self.indices:
            return self.values[0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


# Linear between the two nearest index points, and beyond the ends along the last segment, as timers do.
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# Tables keyed by (check, port, clock, transition), and each pin's capacitance by (port, transition). Early and
# late clock to output are not told apart here: a parent takes the least and the most of the parallel arcs.
def model_figures(library):
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library")
    pins = cells[0].find("pin")
    for bus in cells[0].find("bus"):
        if bus.find("timing"):
            raise ValueError(f"bus {bus.arguments[0]} has timing of its own, which this check does not read")
        pins += bus.find("pin")
    figures = {}
    capacitances = {}
    for pin in pins:
        port = pin.arguments[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin", port)
            if kind in INPUT_CHECKS.values():
                check = next(name for name, value in INPUT_CHECKS.items() if value == kind)
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                check = "clock_to_output"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind in INSERTION.values():
                check = next(name for name, value in INSERTION.items() if value == kind)
                tables = {"rise": "cell_rise"}
            else:
                continue
            for transition, table in tables.items():
                for group in timing.find(table):
                    figures.setdefault((check, port, clock, transition), []).append(Table(group, templates))
        for transition in ("rise", "fall"):
            capacitance = pin.attributes.get(f"{transition}_capacitance", pin.attributes.get("capacitance", "0"))
            capacitances[(port, transition)] = float(capacitance)
    return figures, capacitances


# SDC
def sdc_terms(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    derates = {"early": 1.0, "late": 1.0}
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] in ("set_driving_cell", "set_input_transition", "set_clock_transition"):
            raise ValueError(f"{path} has {words[0]}, and the comparison needs ideal port slews")
        if words[0] == "set_timing_derate":
            kinds = [word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
            if kinds and "-cell_delay" not in kinds:
                continue
            for side in ("early", "late"):
                if f"-{side}" in words:
                    derates[side] = float(next(word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)))
    return derates


# COMPARISON
def main():
    parser = argparse.ArgumentParser(description="Holds a Liberty view to flat timing of the final netlist.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints that both were timed with")
    parser.add_argument("--optimistic", type=float, required=True, help="most that the view may promise beyond flat, ns")
    parser.add_argument("--pessimistic", type=float, required=True, help="most that the view may ask beyond flat, ns")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        library = read_liberty(arguments.lib)
        model, capacitances = model_figures(library)
        derates = sdc_terms(arguments.sdc)
        with open(arguments.flat) as file:
            header, *lines = [line.rstrip("\n").split("\t") for line in file if line.strip()]
        flat = [dict(zip(header, line)) for line in lines]
        if not flat:
            raise ValueError(f"{arguments.flat} holds no figure")
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL views_timing: cannot run: {error}")
        return 1

    misses = []
    rows = []
    compared_ports = {row["port"] for row in flat}
    seen = set()
    for row in flat:
        check, port, clock, transition = row["check"], row["port"], row["clock"], row["transition"]
        if row["value_ns"] == "none":
            continue
        view_check = "clock_to_output" if check.startswith("clock_to_output") else check
        key = (view_check, port, clock, transition)
        seen.add(key)
        if key not in model:
            misses.append(f"{check} {port} {transition} at {clock}: flat {row['value_ns']} ns, none in the view")
            continue
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
        # A parent's timer counts the output pin's own capacitance, the block's wire, into the net it drives.
        if row["load_pf"] != "-":
            point["total_output_net_capacitance"] = float(row["load_pf"]) + capacitances[(port, transition)]
        try:
            values = [table.at(point) for table in model[key]]
        except ValueError as error:
            misses.append(f"{check} {port} {transition} at {clock}: {error}")
            continue
        # The view's delays carry no derate, which the parent applies to them as to any cell.
        if check in ("clock_to_output_min", "insertion_min"):
            value = min(values) * derates["early"]
        elif check in ("clock_to_output_max", "insertion_max"):
            value = max(values) * derates["late"]
        else:
            value = max(values)
        flat_value = float(row["value_ns"])
        rows.append((check, port, clock, transition, value, flat_value, value - flat_value))
        # A smaller setup, hold or latest time, or a larger earliest time, than flat timing is optimistic.
        optimism = (value - flat_value) * (1 if check.endswith("_min") else -1)
        if optimism > arguments.optimistic or -optimism > arguments.pessimistic:
            side = "optimistic" if optimism > 0 else "pessimistic"
            misses.append(f"{check} {port} {transition} at {clock}: view {value:.4f} ns, flat {flat_value:.4f} ns, "
                          f"{abs(optimism) * 1000:.1f} ps {side}")

    for key in sorted(model):
        check, port, clock, transition = key
        if port in compared_ports and key not in seen and not check.startswith("insertion"):
            misses.append(f"{check} {port} {transition} at {clock}: in the view, not in flat timing")

    # REPORT
    with open(arguments.report, "w") as report:
        corner = flat[0]["corner"]
        report.write(f"Liberty view {arguments.lib} against flat timing at {corner}\n")
        report.write(f"A view figure may be {arguments.optimistic * 1000:.0f} ps optimistic and "
                     f"{arguments.pessimistic * 1000:.0f} ps pessimistic for the parent. Clock to output and "
                     f"insertion of the view are multiplied by the cell derates of {arguments.sdc} "
                     f"(early {derates['early']}, late {derates['late']}).\n\n")
        report.write(f"{'check':<20} {'port':<14} {'clock':<8} {'edge':<5} {'view_ns':>9} {'flat_ns':>9} {'diff_ns':>9}\n")
        for check, port, clock, transition, value, flat_value, difference in rows:
            report.write(f"{check:<20} {port:<14} {clock:<8} {transition:<5} {value:9.4f} {flat_value:9.4f} "
                         f"{difference:9.4f}\n")
        report.write(f"\nWorst is the difference, view less flat, of the largest magnitude, and typical the median magnitude.\n")
        report.write(f"{'check':<20} {'figures':>7} {'worst_ns':>9} {'typical_ns':>10}  worst at\n")
        summary = []
        for check in ("setup", "hold", "clock_to_output_max", "clock_to_output_min", "insertion_min", "insertion_max"):
            differences = [(abs(row[6]), row) for row in rows if row[0] == check]
            if not differences:
                continue
            worst, worst_row = max(differences, key=lambda item: item[0])
            typical = statistics.median(value for value, _ in differences)
            line = (f"{check:<20} {len(differences):>7} {worst_row[6]:+9.4f} {typical:10.4f}  "
                    f"{worst_row[1]} {worst_row[3]}")
            report.write(line + "\n")
            summary.append(line)
        for miss in misses:
            report.write(f"MISS {miss}\n")

    for line in summary:
        print(line)
    for miss in misses[:20]:
        print(f"FAIL views_timing: {miss}")
    if len(misses) > 20:
        print(f"FAIL views_timing: {len(misses) - 20} more in {arguments.report}")
    verdict = "PASS" if not misses else "FAIL"
    print(f"{verdict} views_timing {corner}: {len(rows)} figures, {len(misses)} beyond the tolerance or missing, "
          f"report {arguments.report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
