# Usage: python3 scripts/eco_map.py --old NETLIST --old-def DEF --new NETLIST --liberty LIB --macros 'CELLS'
#        [--constant PORT=0|1 ...] [--ignore PATTERN ...] --plan TSV --report FILE --marks TSV
# Registers and macro pins whose logic differs between the layout's netlist and the resynthesized one are found by
# simulating both on the same random values. Each change is then rebuilt from nets that the layout already has,
# on the nearest free spare gates.
import argparse
import fnmatch
import math
import random
import re
import sys
from collections import defaultdict
from itertools import combinations, product


def fail(message):
    print(f"FAIL eco_map: {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(path):
    """Cells with their pins: direction and function of each output, and whether the cell holds state."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', chunk.split("\n  pin")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[name] = {"pins": pins, "sequential": sequential}
    if not cells:
        fail(f"no cell in {path}")
    return cells


def compile_function(function):
    """A Liberty function as a Python expression over a dict of pin values."""
    expression = function.strip()
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = expression.replace("v['0']", "0").replace("v['1']", "-1")
    if expression in ("0", "1"):
        expression = {"0": "0", "1": "-1"}[expression]
    return compile(expression, function, "eval")


# VERILOG
def read_netlist(path):
    """A flat netlist: ports with directions, and instances with their pin connections."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instances = {}
    pattern = re.compile(rf"\b([A-Za-z_]\w*)\s+({identifier})\s*\((\s*\..*?)\)\s*;", re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit.lstrip("\\").strip()
                continue
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"no instance in {path}")
    return ports, instances


def read_def_locations(path):
    """Placement of each component in microns (lower-left corner), and the DEF's units."""
    locations = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if inside:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not locations:
        fail(f"no placed component in {path}")
    return locations


# SIMULATION
class Design:
    def __init__(self, ports, instances, cells, macros):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        for name, (master, pins) in instances.items():
            if master in macros:
                kind = "macro"
            elif master not in cells:
                if any(True for _ in pins):
                    fail(f"cell {master} of {name} is in no library")
                continue
            else:
                kind = "sequential" if cells[master]["sequential"] else "logic"
            for pin, net in pins.items():
                direction = cells[master]["pins"].get(pin, (None, None))[0] if kind != "macro" else \
                    ("output" if re.match(r"A_DOUT\[", pin) else "input")
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin, kind)
                else:
                    self.loads[net].append((name, pin))

    def register_key(self, name):
        return re.sub(r"\$_.*$", "", name)

    def free_nets(self):
        """Nets that the simulation takes as inputs: ports, register and macro outputs, clock gates."""
        free = {}
        for port, direction in self.ports.items():
            if direction == "input":
                free[port] = ("port", port)
        for net, (name, pin, kind) in self.driver.items():
            if kind in ("sequential", "macro"):
                free[net] = (kind, f"{self.register_key(name)}/{pin}")
        return free

    def simulate(self, values, width):
        """Values of every net, from the values of the free inputs, keyed as free_nets() keys them."""
        mask = (1 << width) - 1
        net_values = {}
        functions = {}
        for net, (_, key) in self.free_nets().items():
            if key not in values:
                fail(f"no value for {key}")
            net_values[net] = values[key]
        for constant, value in (("1'b0", 0), ("1'b1", mask)):
            net_values[constant] = value
        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in net_values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    net_values[current] = 0
                    stack.pop()
                    continue
                name, pin, kind = self.driver[current]
                master, pins = self.instances[name]
                inputs = [n for p, n in pins.items() if self.cells[master]["pins"].get(p, ("", ""))[0] == "input"]
                pending = [n for n in inputs if n not in net_values]
                if state.get(current) == "open" or not pending:
                    function = self.cells[master]["pins"][pin][1]
                    if function is None:
                        fail(f"no function for {master}/{pin}")
                    if function not in functions:
                        functions[function] = compile_function(function)
                    local = {p: net_values.get(n, 0) for p, n in pins.items()}
                    net_values[current] = eval(functions[function], {}, {"v": local}) & mask
                    stack.pop()
                    order.append(current)
                else:
                    state[current] = "open"
                    stack.extend(pending)
        for net in list(self.driver):
            visit(net)
        return net_values

    def endpoints(self):
        """Inputs of registers and macros and the output ports, each with the net on it."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if master in self.cells and self.cells[master]["sequential"]:
                for pin in ("D", "RESET_B", "SET_B"):
                    if pin in pins:
                        points[f"{self.register_key(name)}/{pin}"] = pins[pin]
            elif master not in self.cells and master in MACROS:
                for pin, net in pins.items():
                    if net not in self.driver or self.driver[net][0] != name:
                        points[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[port] = port
        return points

    def cone(self, net, depth):
        """Nets of the fan-in of a net, down to a depth of gates."""
        found = {net: 0}
        frontier = [net]
        for level in range(1, depth + 1):
            following = []
            for current in frontier:
                if current not in self.driver or self.driver[current][2] != "logic":
                    continue
                name = self.driver[current][0]
                master, pins = self.instances[name]
                for pin, source in pins.items():
                    if self.cells[master]["pins"].get(pin, ("", ""))[0] == "input" and source not in found:
                        found[source] = level
                        following.append(source)
            frontier = following
        return found


MACROS = set()


# STIMULUS
def stimulus(keys, width, seed):
    """Random values in blocks of 64 patterns. A bus takes, per block, random bits, a small value or values near
    all zeros or all ones, so that decoders of register addresses and counters see their cases."""
    generator = random.Random(seed)
    buses = defaultdict(list)
    for key in keys:
        match = re.match(r"(.*)\[(\d+)\](.*)$", key)
        if match:
            buses[(match.group(1), match.group(3))].append((int(match.group(2)), key))
        else:
            buses[(key, "")].append((0, key))
    values = {key: 0 for key in keys}
    blocks = width // 64
    for (stem, tail), bits in sorted(buses.items()):
        bits.sort()
        words = {key: [] for _, key in bits}
        for block in range(blocks):
            mode = generator.randrange(5)
            for index, (_, key) in enumerate(bits):
                if len(bits) == 1 or mode == 0:
                    word = generator.getrandbits(64)
                elif mode == 1:
                    small = [generator.randrange(16) for _ in range(64)]
                    word = sum(((value >> index) & 1) << pattern for pattern, value in enumerate(small))
                elif mode == 2:
                    word = generator.getrandbits(64) & generator.getrandbits(64) & generator.getrandbits(64)
                elif mode == 3:
                    word = generator.getrandbits(64) | generator.getrandbits(64) | generator.getrandbits(64)
                else:
                    constant = generator.getrandbits(1) * ((1 << 64) - 1)
                    word = constant ^ (generator.getrandbits(64) & generator.getrandbits(64) &
                                       generator.getrandbits(64) & generator.getrandbits(64))
                words[key].append(word)
        for key, chunks in words.items():
            values[key] = sum(word << (64 * block) for block, word in enumerate(chunks))
    return values


# SPARE-GATE SYNTHESIS
GATES = {"inv": 1, "nand": 2, "nor": 2}


def best_circuits(inputs):
    """For every function of up to three inputs (a truth table of 2^inputs bits), the tree of inverters and
    two-input NAND and NOR gates with the fewest gates."""
    size = 1 << inputs
    full = (1 << size) - 1
    best = {}
    for index in range(inputs):
        table = sum(1 << row for row in range(size) if (row >> index) & 1)
        best[table] = (0, ("in", index))
    changed = True
    while changed:
        changed = False
        items = list(best.items())
        for table, (cost, tree) in items:
            candidate = (cost + 1, ("inv", tree))
            inverse = full & ~table
            if inverse not in best or best[inverse][0] > candidate[0]:
                best[inverse] = candidate
                changed = True
        items = list(best.items())
        for (first, (cost_a, tree_a)), (second, (cost_b, tree_b)) in product(items, repeat=2):
            if cost_a + cost_b + 1 > 4:
                continue
            for gate, table in (("nand", full & ~(first & second)), ("nor", full & ~(first | second))):
                candidate = (cost_a + cost_b + 1, (gate, tree_a, tree_b))
                if table not in best or best[table][0] > candidate[0]:
                    best[table] = candidate
                    changed = True
    return best


def gate_count(tree):
    if tree[0] == "in":
        return {}
    counts = defaultdict(int)
    counts[tree[0]] += 1
    for child in tree[1:]:
        for gate, number in gate_count(child).items():
            counts[gate] += number
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the finished layout")
    parser.add_argument("--old-def", required=True, help="its DEF, for the places of cells")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macros", required=True, help="macro cells, blank-separated")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--ignore", action="append", default=[], help="endpoints not compared (glob)")
    parser.add_argument("--spare-pattern", default=r"^spare_(\d+)_(\d+)$")
    parser.add_argument("--tie-pattern", default=r"^spare_\d+_low_\d+$")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--marks", required=True, help="places of the gates used and their endpoints, for a picture")
    args = parser.parse_args()

    MACROS.update(args.macros.split())
    cells = read_liberty(args.liberty)
    old_ports, old_instances = read_netlist(args.old)
    new_ports, new_instances = read_netlist(args.new)
    locations = read_def_locations(args.old_def)
    old = Design(old_ports, old_instances, cells, MACROS)
    new = Design(new_ports, new_instances, cells, MACROS)
    report = []

    def note(line):
        report.append(line)
        print(line)

    # COMMON INPUTS
    width = args.patterns
    mask = (1 << width) - 1
    old_free = set(old.free_nets().values())
    new_free = set(new.free_nets().values())
    keys = sorted(set(key for _, key in old_free) | set(key for _, key in new_free))
    values = stimulus(keys, width, args.seed)
    for constant in args.constant:
        port, value = constant.split("=")
        if port not in old_ports:
            fail(f"constant port {port} is not a port of {args.old}")
        values[port] = mask if value == "1" else 0
    old_values = old.simulate(values, width)
    new_values = new.simulate(values, width)

    # CHANGED ENDPOINTS
    old_points = old.endpoints()
    new_points = new.endpoints()
    missing = sorted(set(new_points) - set(old_points))
    if missing:
        fail(f"{len(missing)} endpoints of the new netlist are not in the layout, such as {missing[:3]}")
    changed = []
    for point in list(new_points):
        if any(fnmatch.fnmatchcase(point, pattern) for pattern in args.ignore):
            del new_points[point]
    for point in sorted(new_points):
        if old_values[old_points[point]] != new_values[new_points[point]]:
            changed.append(point)
    note(f"Endpoints compared: {len(new_points)}; changed: {len(changed)}")
    for point in changed:
        difference = bin(old_values[old_points[point]] ^ new_values[new_points[point]]).count("1")
        note(f"  {point}: net {old_points[point]}, differs in {difference} of {width} patterns")
    if not changed:
        fail("no endpoint changed")
    if len(changed) > 8:
        fail(f"{len(changed)} endpoints changed: more than a spare-gate ECO should take")

    # NETS OF THE LAYOUT BY VALUE
    spare = re.compile(args.spare_pattern)
    by_value = defaultdict(list)
    for net, value in old_values.items():
        if net.startswith("1'b") or re.match(args.tie_pattern, net):
            continue
        driver = old.driver.get(net)
        if driver and spare.match(driver[0]):
            continue
        by_value[value].append(net)

    def place_of(net):
        driver = old.driver.get(net)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        return None

    circuits = {count: best_circuits(count) for count in (1, 2, 3)}

    # SPARE GROUPS
    groups = defaultdict(dict)
    for name, (master, pins) in old_instances.items():
        match = spare.match(name)
        if match:
            gate = next((g for g in GATES if master.startswith(f"sg13g2_{g}")), None)
            if gate is None:
                fail(f"spare {name} is a {master}, not an inverter, NAND or NOR")
            tie = pins.get("A")
            if not tie or not re.match(args.tie_pattern, tie):
                continue
            groups[int(match.group(1))].setdefault(gate, []).append(name)
    if not groups:
        fail("no free spare gate")
    used = set()

    plan = []
    summary = []
    marks = []
    for point in changed:
        target_net = old_points[point]
        instance, pin = point.rsplit("/", 1)
        target_value = new_values[new_points[point]]
        target_place = locations.get(next((n for n in old_instances if old.register_key(n) == instance), instance))
        if target_place is None:
            fail(f"no place for {instance}")

        # Candidate inputs: the layout's nets equal to a net of the new logic, or to its inverse, and the nets
        # near the endpoint in the layout's own logic.
        candidates = {}
        for net in new.cone(new_points[point], 12):
            value = new_values[net]
            for match_value in (value, mask & ~value):
                for old_net in by_value.get(match_value, []):
                    candidates.setdefault(match_value, []).append(old_net)
        for net in old.cone(target_net, 4):
            candidates.setdefault(old_values[net], []).append(net)
        # One net for each value: the one driven nearest the endpoint.
        def distance(net):
            place = place_of(net)
            return math.inf if place is None else math.dist(place, target_place)

        def nearest(values_to_nets):
            chosen = {}
            for value, nets in values_to_nets.items():
                if value not in (0, mask):
                    chosen[value] = min(sorted(set(nets)), key=distance)
            return sorted(chosen.items(), key=lambda item: item[1])
        inputs = nearest(candidates)
        everything = nearest(by_value)
        note(f"{point}: {len(inputs)} candidate nets from the logic on both sides, {len(everything)} values in all")

        # Smallest circuit first: one input, then two, then three. The endpoint's old net counts as an input, and
        # it is paired with every net of the layout; other pairs and triples come from the candidates.
        solution = None
        old_value = old_values[target_net]
        pool = [(old_value, target_net)] + [item for item in inputs if item[1] != target_net]
        wide = [(old_value, target_net)] + [item for item in everything if item[1] != target_net]

        def subsets(count):
            if count == 1:
                for index in range(1, len(wide)):
                    yield [wide[index]]
            elif count == 2:
                for index in range(1, len(wide)):
                    yield [wide[0], wide[index]]
                for first, second in combinations(range(1, len(pool)), 2):
                    yield [pool[first], pool[second]]
            else:
                for first, second in combinations(range(1, len(pool)), 2):
                    yield [pool[0], pool[first], pool[second]]
        for count in (1, 2, 3):
            best = None
            for signals in subsets(count):
                tables = {}
                consistent = True
                for row in range(1 << count):
                    rows = mask
                    for index, (value, _) in enumerate(signals):
                        rows &= value if (row >> index) & 1 else mask & ~value
                    if not rows:
                        continue
                    ones = rows & target_value
                    if ones and ones != rows:
                        consistent = False
                        break
                    tables[row] = 1 if ones else 0
                if not consistent:
                    continue
                free_rows = [row for row in range(1 << count) if row not in tables]
                for filling in product((0, 1), repeat=len(free_rows)):
                    table = sum(bit << row for row, bit in tables.items())
                    table |= sum(bit << row for row, bit in zip(free_rows, filling))
                    if table not in circuits[count]:
                        continue
                    cost, tree = circuits[count][table]
                    wire = sum(math.dist(place_of(net) or target_place, target_place) for _, net in signals)
                    rank = (cost, len(free_rows), wire)
                    if best is None or rank < best[0]:
                        best = (rank, tree, [net for _, net in signals], tables, free_rows)
            if best is not None:
                solution = best
                break
        if solution is None:
            fail(f"{point}: no circuit of up to four spare gates from three nets of the layout")
        rank, tree, nets, tables, free_rows = solution
        seen_rows = len(tables)
        note(f"  circuit of {rank[0]} gates over {', '.join(nets)} "
                      f"({seen_rows} of {1 << len(nets)} input rows seen, {len(free_rows)} free)")
        for row in sorted(tables):
            note(f"    inputs {row:0{len(nets)}b} (last is first net) -> {tables[row]}")

        # The whole circuit goes into one group where one has the gates: the group with the least wire to the
        # endpoint and the drivers of the inputs. Else each gate takes the nearest group that has its kind.
        needed = gate_count(tree)
        anchors = [target_place] + [place_of(net) for net in nets if place_of(net) is not None]

        def free_gates(group, gate):
            return [m for m in groups[group].get(gate, []) if m not in used]

        def wire(group):
            member = next(iter(m for kind in groups[group].values() for m in kind))
            return sum(math.dist(locations[member], anchor) for anchor in anchors)
        whole = [group for group in groups if all(len(free_gates(group, g)) >= n for g, n in needed.items())]
        home = min(whole, key=wire) if whole else None

        def take(gate_kind):
            if home is not None:
                return free_gates(home, gate_kind)[0]
            options = [(math.dist(locations[free_gates(g, gate_kind)[0]], target_place), g)
                       for g in groups if free_gates(g, gate_kind)]
            if not options:
                fail(f"{point}: no free spare {gate_kind} is left")
            return free_gates(min(options)[1], gate_kind)[0]

        counter = [0]

        def build(node):
            if node[0] == "in":
                return nets[node[1]]
            children = [build(child) for child in node[1:]]
            gate = take(node[0])
            used.add(gate)
            distance = math.dist(locations[gate], target_place)
            reach = max(math.dist(locations[gate], anchor) for anchor in anchors)
            counter[0] += 1
            output = f"eco1_{re.sub(r'[^A-Za-z0-9]+', '_', instance).strip('_')}_{pin}_{counter[0]}"
            master = old_instances[gate][0]
            input_pins = [p for p, (direction, _) in cells[master]["pins"].items() if direction == "input"]
            output_pin = next(p for p, (direction, _) in cells[master]["pins"].items() if direction == "output")
            for input_pin, child in zip(sorted(input_pins), children):
                plan.append(("connect", gate, input_pin, child))
            plan.append(("create", output))
            plan.append(("connect", gate, output_pin, output))
            summary.append((gate, master, spare.match(gate).group(1), distance, reach, point))
            marks.append(("spare", gate, *locations[gate]))
            marks.append(("link", gate, *locations[gate], *target_place))
            return output
        result = build(tree)
        marks.append(("endpoint", instance, *target_place))
        plan.append(("connect", next(n for n in old_instances if old.register_key(n) == instance), pin, result))

    # PLAN AND REPORT
    with open(args.marks, "w") as stream:
        for mark in marks:
            stream.write("\t".join(str(field) for field in mark) + "\n")
    with open(args.plan, "w") as stream:
        for line in plan:
            stream.write("\t".join(line) + "\n")
    note("Spare gates used:")
    note(f"  {'gate':<12} {'cell':<15} {'group':>5} {'to endpoint um':>14} {'farthest pin um':>15}  endpoint")
    for gate, master, group, distance, reach, point in summary:
        note(f"  {gate:<12} {master:<15} {group:>5} {distance:>14.1f} {reach:>15.1f}  {point}")
    total = sum(len(m) for g in groups.values() for m in g.values())
    note(f"Spare gates free before: {total}; used: {len(summary)}; left: {total - len(summary)}")
    open(args.report, "w").write("\n".join(report) + "\n")
    print(f"PASS eco_map: {len(changed)} endpoints on {len(summary)} spare gates")


if __name__ == "__main__":
    main()
