"""Functional patch between two synthesized netlists of the same block."""

import argparse
import collections
import fnmatch
import json
import random
import re
import sys

COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;:\[\]]")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SCAN_TWIN = re.compile(r"__s(?=d[fl])")
# The scan swap gives a falling-edge set flop, which synthesis builds as a rising-edge set flop
# behind an inverter on its clock, the library's falling-edge scan flop with its reset tied off.
FALLING_TWINS = {"sky130_fd_sc_hd__dfstp": "sky130_fd_sc_hd__sdfbbn"}
FALLING_CLOCK = ("CLK", "CLK_N")
SMALL_NET = 8

# Random leaf values: half unbiased, the rest biased towards 0 or 1, so that wide AND and OR
# terms also toggle.
SEGMENTS = [(0, 2048), (3, 512), (-3, 512), (6, 512), (-6, 512)]
WIDTH = sum(bits for _, bits in SEGMENTS)
MASK = (1 << WIDTH) - 1


def read_lef_pins(paths):
    """Direction of every signal pin, by cell."""
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def read_liberty_functions(paths):
    """Output functions of the combinational cells; sequential cells are listed apart."""
    functions = collections.defaultdict(dict)
    sequential = set()
    cell = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)')
    pin = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
    function = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    state = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")
    for path in paths:
        current = current_pin = None
        with open(path) as liberty:
            for line in liberty:
                match = cell.match(line)
                if match:
                    current, current_pin = match.group(1), None
                    continue
                match = pin.match(line)
                if match:
                    current_pin = match.group(1)
                    continue
                if current and state.match(line):
                    sequential.add(current)
                    continue
                match = function.match(line)
                if match and current and current_pin:
                    functions[current][current_pin] = match.group(1)
    return functions, sequential


class Expression:
    """A Liberty function compiled to a Python expression over the input values."""

    OPERATORS = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()&*|+^])")

    def __init__(self, text):
        self.tokens = [token for token in self.OPERATORS.findall(text)]
        self.position = 0
        self.inputs = set()
        code = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")
        self.evaluate = eval(f"lambda values, MASK: {code}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("|", "+"):
            self.position += 1
            terms.append(self.parse_xor())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.parse_and())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("|", "+", "^", ")", "'"):
            if self.peek() in ("&", "*"):
                self.position += 1
            terms.append(self.parse_not())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_not(self):
        if self.peek() == "!":
            self.position += 1
            return f"(MASK ^ {self.parse_not()})"
        term = self.parse_atom()
        while self.peek() == "'":
            self.position += 1
            term = f"(MASK ^ {term})"
        return term

    def parse_atom(self):
        token = self.peek()
        self.position += 1
        if token == "(":
            inner = self.parse_or()
            if self.peek() != ")":
                raise ValueError("unbalanced parentheses")
            self.position += 1
            return inner
        if token == "1":
            return "MASK"
        if token == "0":
            return "0"
        self.inputs.add(token)
        return f"values[{token!r}]"


class Netlist:
    """A flat structural netlist: ports, and instances with their pin connections."""

    def __init__(self, path, lef_pins, sequential):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.pins = {}
        self.alias = {}
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        self.parse(TOKEN.findall(text))
        self.connect(lef_pins)
        self.sequential = sequential

    def parse(self, tokens):
        position = 0
        count = len(tokens)
        while position < count:
            word = tokens[position]
            if word == "assign":
                # an output port driven by an inner net, as a layout tool writes it
                left, right = tokens[position + 1].lstrip("\\"), tokens[position + 2].lstrip("\\")
                if tokens[position + 3] != ";":
                    raise SystemExit(f"{self.path}: only plain assign statements are handled")
                self.alias[left] = right
                position += 4
                continue
            if word in ("module", "wire"):
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                if word == "inout":
                    raise SystemExit(f"{self.path}: inout ports are not handled")
                position += 1
                high = low = None
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                name = tokens[position]
                position += 2
                if high is None:
                    bits = [name]
                else:
                    bits = [f"{name}[{index}]" for index in range(max(high, low), min(high, low) - 1, -1)]
                (self.inputs if word == "input" else self.outputs).extend(bits)
                continue
            master, name = word, tokens[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                bits = []
                concatenation = tokens[position] == "{"
                if concatenation:
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] != ",":
                            bits.append(tokens[position])
                        position += 1
                    position += 1
                elif tokens[position] != ")":
                    bits.append(tokens[position])
                    position += 1
                position += 1
                if not concatenation:
                    pins[pin] = bits[0].lstrip("\\")
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit.lstrip("\\")
            position += 2
            self.cells[name] = master
            self.pins[name] = pins

    def connect(self, lef_pins):
        """Driver and loads of every net, from the pins' directions."""
        self.driver = {net: ("port", net) for net in self.inputs}
        self.loads = collections.defaultdict(list)
        self.inputs_of = collections.defaultdict(dict)
        self.outputs_of = collections.defaultdict(dict)
        for name, master in self.cells.items():
            directions = lef_pins.get(master)
            if directions is None:
                raise SystemExit(f"{self.path}: no LEF for {master}")
            for pin, net in self.pins[name].items():
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit(f"{self.path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    self.outputs_of[name][pin] = net
                else:
                    self.loads[net].append((name, pin))
                    self.inputs_of[name][pin] = net
        for net in self.outputs:
            self.loads[self.alias.get(net, net)].append(("port", net))

    def is_leaf(self, name):
        """Registers, clock gates and macros keep their names through synthesis."""
        master = self.cells[name]
        return master in self.sequential or "sram" in master

    def is_buffer(self, name):
        master = self.cells[name]
        return not self.is_leaf(name) and set(self.inputs_of[name]) == {"A"} and \
            re.search(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$", master) is not None

    def is_inverter(self, name):
        return not self.is_leaf(name) and set(self.inputs_of[name]) == {"A"} and \
            re.search(r"__(inv|clkinv)_\d+$", self.cells[name]) is not None

    def source(self, net):
        """The first driver up the net that is neither buffer nor inverter, and the inversions
        on the way. Layout repair rebuilds buffer and inverter chains freely, so the layout is
        searched from this driver rather than from the chain's cells."""
        parity = 0
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver, parity
            name = driver[0]
            if self.is_inverter(name):
                parity ^= 1
            elif not self.is_buffer(name):
                return driver, parity
            net = self.inputs_of[name]["A"]

    def root(self, net):
        """The net's driver with buffers seen through."""
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port" or not self.is_buffer(driver[0]):
                return driver, net
            net = self.inputs_of[driver[0]]["A"]


def leaf_key(name):
    return REGISTER_SUFFIX.sub("", name)


def leaf_kind(master):
    """A flop or clock gate and its scan twin are one kind: a routed base has the twins."""
    return SCAN_TWIN.sub("__", master).rsplit("_", 1)[0]


def falling_twin(base_master, new_master):
    """True where the base holds the scan swap's falling-edge flop in place of the new one."""
    return FALLING_TWINS.get(new_master.rsplit("_", 1)[0]) == base_master.rsplit("_", 1)[0]


def leaf_value(key):
    """The same random value for a leaf in both netlists, seeded by its name."""
    generator = random.Random(key)
    value = 0
    shift = 0
    for bias, bits in SEGMENTS:
        words = [generator.getrandbits(bits) for _ in range(abs(bias) or 1)]
        segment = words[0]
        for word in words[1:]:
            segment &= word
        if bias < 0:
            segment ^= (1 << bits) - 1
        value |= segment << shift
        shift += bits
    return value


def simulate(netlist, functions):
    """Value of every net on the shared random leaf values."""
    compiled = {}
    value = {}
    for net in netlist.inputs:
        value[net] = leaf_value(f"port {net}")
    for name in netlist.cells:
        if netlist.is_leaf(name):
            for pin, net in netlist.outputs_of[name].items():
                value[net] = leaf_value(f"leaf {leaf_key(name)} {pin}")

    pending = [net for net in netlist.driver if net not in value]
    for start in pending:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            waiting = [input_net for input_net in netlist.inputs_of[name].values()
                       if input_net not in value and input_net in netlist.driver]
            if waiting:
                if len(stack) > len(netlist.driver):
                    raise SystemExit(f"{netlist.path}: combinational loop through {name}")
                stack.extend(waiting)
                continue
            master = netlist.cells[name]
            key = (master, pin)
            if key not in compiled:
                text = functions.get(master, {}).get(pin)
                if text is None:
                    raise SystemExit(f"{netlist.path}: no function for {master} pin {pin}")
                compiled[key] = Expression(text).evaluate
            inputs = {input_pin: value.get(input_net, 0) for input_pin, input_net in netlist.inputs_of[name].items()}
            value[net] = compiled[key](inputs, MASK)
            stack.pop()
    return value


def endpoints(netlist):
    """Inputs of leaf cells, and output ports."""
    found = []
    for name in netlist.cells:
        if netlist.is_leaf(name):
            for pin, net in netlist.inputs_of[name].items():
                found.append((name, pin, net))
    for port in netlist.outputs:
        found.append(("port", port, netlist.alias.get(port, port)))
    return found


# Registers, clock gates, macros and ports pair by name. Other nets pair by their value on
# shared random leaf values, since synthesis rebuilds gates well outside a change. A leaf input
# or output port whose value changed is an endpoint, and its new fan-in is copied down to the
# first nets that the base has.
def diff(base, new, functions, prefix, ignored_ports, layout_leaves=()):
    base_value = simulate(base, functions)
    new_value = simulate(new, functions)

    for port in new.inputs + new.outputs:
        if port not in base.inputs and port not in base.outputs:
            raise SystemExit(f"port {port} is new: the ECO keeps the ports")

    # leaves pair by name and kind
    base_leaves = {leaf_key(name): name for name in base.cells if base.is_leaf(name)}
    match = {}
    for name in new.cells:
        if new.is_leaf(name):
            old = base_leaves.get(leaf_key(name))
            if old is not None and (leaf_kind(base.cells[old]) == leaf_kind(new.cells[name])
                                    or falling_twin(base.cells[old], new.cells[name])):
                match[name] = old
    # Leaves that the layout adds (the scan chains' lock-up latches) stay, as the scan ports do.
    kept = {name for name in base_leaves.values()
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in layout_leaves)}
    removed_leaves = set(base_leaves.values()) - set(match.values()) - kept

    # base nets by value; the root of a buffered net, leaves and ports first
    by_value = collections.defaultdict(list)
    for net, (name, pin) in base.driver.items():
        if name != "port" and (name in removed_leaves or base.is_buffer(name)):
            continue
        rank = 0 if name == "port" or base.is_leaf(name) else 1
        by_value[base_value[net]].append((rank, name, pin, net))
    for entries in by_value.values():
        entries.sort()

    new_names = {}
    added = {}
    order = []

    # A net whose value, or its inverse, the base has already is taken from there with its
    # polarity, so that a new inverter on a base signal (a clock, say) is left to the layout.
    def reference(net):
        value = new_value.get(net)
        for inverted in (0, 1):
            candidates = by_value.get(value ^ MASK if inverted else value)
            if candidates is None:
                continue
            sources = []
            for _, _, _, base_net in candidates:
                (name, pin), parity = base.source(base_net)
                if [name, pin, parity ^ inverted] not in sources:
                    sources.append([name, pin, parity ^ inverted])
            return {"drivers": sources, "net": candidates[0][3]}
        driver, root_net = new.root(net)
        if driver is None:
            raise SystemExit(f"{new.path}: net {net} has no driver")
        name, pin = driver
        if name == "port":
            raise SystemExit(f"port {pin} has no net of its value in the base netlist")
        build(name)
        return {"new": [new_names[name], pin], "net": added[new_names[name]]["pins"][pin]["net"]}

    def build(name):
        if name in new_names:
            return
        new_names[name] = name if name not in base.cells else f"{prefix}{name}"
        cell = {"name": new_names[name], "master": new.cells[name], "register": new.is_leaf(name), "pins": {}}
        added[new_names[name]] = cell
        for pin, net in sorted(new.outputs_of[name].items()):
            # a net named as a base cell would read as that cell's pin in the parasitics
            taken = net in base.driver or net in base.loads or net in base.cells
            cell["pins"][pin] = {"net": f"{prefix}{net}" if taken else net}
        for pin, net in sorted(new.inputs_of[name].items()):
            cell["pins"][pin] = reference(net)
        order.append(new_names[name])

    # endpoints whose value changed, and the new leaves
    reconnect = []
    inverse = {old: name for name, old in match.items()}
    for name, pin, net in endpoints(new):
        if name != "port" and name not in match:
            build(name)
            continue
        old = match.get(name, "port")
        if old == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in ignored_ports):
            continue
        twin = old != "port" and falling_twin(base.cells[old], new.cells[name])
        base_pin = FALLING_CLOCK[1] if twin and pin == FALLING_CLOCK[0] else pin
        base_net = base.inputs_of[old].get(base_pin) if old != "port" else base.alias.get(pin, pin)
        if base_net is None:
            raise SystemExit(f"{old} has no pin {base_pin} in the base netlist")
        if base_value.get(base_net) == new_value.get(net):
            continue
        if twin and pin == FALLING_CLOCK[0]:
            # the twin's own clock pin takes the clock that the new flop's inverter gives
            if base_value.get(base_net) == new_value.get(net, 0) ^ MASK:
                continue
            raise SystemExit(f"{old}: its clock is not the inverse of the new flop's")
        entry = {"cell": old, "pin": pin} if old != "port" else {"port": pin}
        entry.update({"from": base_net, "to": reference(net)})
        reconnect.append(entry)

    # base cells left without loads
    loads = {net: set(entries) for net, entries in base.loads.items()}
    for entry in reconnect:
        key = ("port", entry["port"]) if "port" in entry else (entry["cell"], entry["pin"])
        loads[entry["from"]].discard(key)
    for cell in added.values():
        for pin, target in cell["pins"].items():
            if "drivers" in target:
                loads.setdefault(target["net"], set()).add((cell["name"], pin))
    removed = set()
    # Cells without outputs (taps, antenna diodes, decaps of a routed base) are not logic.
    queue = list(removed_leaves) + [name for name in base.cells if not base.is_leaf(name) and base.outputs_of[name]]
    while queue:
        name = queue.pop()
        if name in removed:
            continue
        if name not in removed_leaves and any(loads.get(net) for net in base.outputs_of[name].values()):
            continue
        removed.add(name)
        for pin, net in base.inputs_of[name].items():
            loads[net].discard((name, pin))
            driver = base.driver.get(net)
            if driver and driver[0] != "port" and not base.is_leaf(driver[0]):
                queue.append(driver[0])

    # Neighbours of each new cell, with weights for its placement: the kept cells whose pins it
    # drives count most, then the drivers of its small input nets, then the other new cells.
    near = collections.defaultdict(collections.Counter)
    for entry in reconnect:
        if "new" in entry["to"] and "cell" in entry:
            near[entry["to"]["new"][0]][(entry["cell"],)] += 4
    partners = collections.defaultdict(collections.Counter)
    for cell in added.values():
        for target in cell["pins"].values():
            if "drivers" in target and len(base.loads.get(target["net"], [])) < SMALL_NET:
                drivers = sorted({name for name, _, _ in target["drivers"] if name != "port"})
                if len(drivers) == 1:
                    near[cell["name"]][tuple(drivers)] += 1
            if "new" in target:
                partners[cell["name"]][target["new"][0]] += 1
                partners[target["new"][0]][cell["name"]] += 1
    for name in order:
        added[name]["near"] = [[list(others), weight] for others, weight in sorted(near[name].items())]
        added[name]["partners"] = [[other, weight] for other, weight in sorted(partners[name].items()) if other != name]

    return {
        "base": base.path,
        "new": new.path,
        "base_cells": len(base.cells),
        "new_cells": len(new.cells),
        "leaves_matched": len(match),
        "add": [added[name] for name in order],
        "remove": sorted(removed),
        "reconnect": reconnect,
    }


def tcl_value(value):
    """A JSON value as a Tcl word: dicts and lists become braced lists."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if not text or re.search(r"[{}\\]", text):
        raise SystemExit(f"cannot write {text!r} as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports, by pattern, that the layout drives otherwise (scan outputs)")
    parser.add_argument("--layout-leaf", action="append", default=[],
                        help="registers and latches of the base, by pattern, that the layout added (scan lock-ups)")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cells and nets whose names the base has")
    arguments = parser.parse_args()

    lef_pins = read_lef_pins(arguments.lef)
    functions, sequential = read_liberty_functions(arguments.liberty)
    base = Netlist(arguments.base, lef_pins, sequential)
    new = Netlist(arguments.new, lef_pins, sequential)
    patch = diff(base, new, functions, arguments.prefix, arguments.ignore_port, arguments.layout_leaf)
    with open(arguments.patch, "w") as handle:
        json.dump(patch, handle, indent=2)
        handle.write("\n")
    with open(arguments.patch.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write(f"# generated by scripts/eco_diff.py from {arguments.base} and {arguments.new}\n")
        handle.write(f"set eco_patch {tcl_value(patch)}\n")
    print(f"{len(patch['add'])} cells to add, {len(patch['remove'])} to remove, {len(patch['reconnect'])} pins to reconnect "
          f"({patch['leaves_matched']} registers, clock gates and macros paired by name)")


if __name__ == "__main__":
    sys.exit(main())
