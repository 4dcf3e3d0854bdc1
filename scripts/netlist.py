import re

SEQUENTIAL_KINDS = ("flop", "latch")


class NetlistError(Exception):
    pass


# LIBERTY
def group_body(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position], position
    raise NetlistError(f"unbalanced group at character {opening}")


def read_liberty(paths):
    """Cell name to area, pin directions and kind (flop, latch, gate for a clock gate, or logic)."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        position = 0
        pattern = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
        while True:
            match = pattern.search(text, position)
            if not match:
                break
            body, position = group_body(text, match.end() - 1)
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body, _ = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    pins[pin.group(1)] = "clock"
            if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            else:
                kind = "logic"
            cells[match.group(1)] = {"area": float(area.group(1)) if area else 0.0, "pins": pins, "kind": kind}
    if not cells:
        raise NetlistError(f"no cell in {' '.join(paths)}")
    return cells


# STRUCTURAL VERILOG
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, word, constant, index, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif index is not None:
            yield ("index", index.replace(" ", ""))
        else:
            yield ("symbol", other)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}       # bit name to input or output
        self.instances = {}   # instance name to (cell, {pin: net})

    def drivers(self, cells):
        """Net to (instance, pin) of its driver; ports that are inputs drive themselves."""
        driven = {name: (None, name) for name, direction in self.ports.items() if direction == "input"}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin_direction(cells.get(cell), pin) == "output" and net is not None:
                    driven[net] = (name, pin)
        return driven

    def loads(self, cells):
        """Net to every (instance, pin) that it feeds."""
        fed = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin_direction(cells.get(cell), pin) != "output" and net is not None:
                    fed.setdefault(net, []).append((name, pin))
        return fed


def pin_direction(cell, pin):
    """Direction of a pin, or of the bus that a bit such as A_ADDR[3] belongs to."""
    pins = cell.get("pins", {}) if cell else {}
    if pin in pins:
        return pins[pin]
    return pins.get(re.sub(r"\[\d+\]$", "", pin))


def expand(name, index):
    if index is None:
        return [name]
    bounds = [int(value) for value in index.strip("[]").split(":")]
    if len(bounds) == 1:
        return [f"{name}[{bounds[0]}]"]
    step = -1 if bounds[0] > bounds[1] else 1
    return [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]


def read_netlist(path):
    """The single flat module of a gate-level netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    netlist = Netlist()
    stream = list(tokens(text))
    position = 0

    def statement():
        nonlocal position
        start = position
        while stream[position] != ("symbol", ";"):
            position += 1
            if position >= len(stream):
                raise NetlistError(f"{path}: statement without an end after token {start}")
        position += 1
        return stream[start:position - 1]

    while position < len(stream):
        kind, value = stream[position]
        if kind == "name" and value == "module":
            header = statement()
            netlist.module = header[1][1]
        elif kind == "name" and value in ("input", "output", "inout", "wire"):
            words = statement()
            index = None
            for word_kind, word in words[1:]:
                if word_kind == "index":
                    index = word
                elif word_kind == "name" and value != "wire":
                    for bit in expand(word, index):
                        netlist.ports[bit] = value
                elif word_kind not in ("name", "symbol"):
                    raise NetlistError(f"{path}: unparsed declaration {words}")
        elif kind == "name" and value == "endmodule":
            position += 1
            break
        elif kind == "name" and value == "assign":
            raise NetlistError(f"{path}: an assign statement, which this reader does not follow")
        elif kind == "name":
            words = statement()
            if len(words) < 4 or words[1][0] != "name" or words[2] != ("symbol", "("):
                raise NetlistError(f"{path}: unparsed statement {' '.join(word for _, word in words[:8])}")
            cell, instance = words[0][1], words[1][1]
            pins = {}
            cursor = 3
            while cursor < len(words) - 1:
                if words[cursor] == ("symbol", ","):
                    cursor += 1
                    continue
                if words[cursor] != ("symbol", ".") or words[cursor + 2] != ("symbol", "("):
                    raise NetlistError(f"{path}: unparsed connection of {instance}")
                pin = words[cursor + 1][1]
                cursor += 3
                net = None
                if words[cursor] == ("symbol", "{"):
                    bits = []
                    cursor += 1
                    while words[cursor] != ("symbol", "}"):
                        if words[cursor] == ("symbol", ","):
                            cursor += 1
                        elif words[cursor][0] in ("name", "constant"):
                            bit = words[cursor][1]
                            cursor += 1
                            if words[cursor][0] == "index":
                                bit += words[cursor][1]
                                cursor += 1
                            bits.append(bit)
                        else:
                            raise NetlistError(f"{path}: unparsed bus connection {pin} of {instance}")
                    cursor += 1
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    if words[cursor] != ("symbol", ")"):
                        raise NetlistError(f"{path}: unparsed connection {pin} of {instance}")
                    cursor += 1
                    continue
                if words[cursor][0] == "name":
                    net = words[cursor][1]
                    cursor += 1
                    if words[cursor][0] == "index":
                        net += words[cursor][1]
                        cursor += 1
                elif words[cursor][0] == "constant":
                    net = words[cursor][1]
                    cursor += 1
                if words[cursor] != ("symbol", ")"):
                    raise NetlistError(f"{path}: unparsed connection {pin} of {instance}")
                cursor += 1
                pins[pin] = net
            if instance in netlist.instances:
                raise NetlistError(f"{path}: instance {instance} twice")
            netlist.instances[instance] = (cell, pins)
        else:
            raise NetlistError(f"{path}: unexpected {value}")
    if netlist.module is None or not netlist.instances:
        raise NetlistError(f"{path}: no module with instances")
    return netlist


# REGISTER GROUPS
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_group(instance):
    """Register name and bit of a flop named by synthesis, such as u_unit.count[3]$_DFFE_PP0P_."""
    name = SUFFIX.sub("", instance)
    bit = re.search(r"\[(\d+)\]$", name)
    if bit:
        return name[:bit.start()], int(bit.group(1))
    return name, None
