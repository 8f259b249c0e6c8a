#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from collections import defaultdict, deque

SCRIPT = "scripts/port_record.py"


class RecordError(Exception):
    pass


# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
PIN_ATTRIBUTES = {"direction", "function", "clock", "clock_gate_clock_pin", "clock_gate_out_pin",
                  "clock_gate_enable_pin", "clock_gate_test_pin"}


class LibCell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.pins = defaultdict(dict)
        self.gating = False
        self.flop = False
        self.latch = False
        self.state = {}

    def pins_where(self, attribute, value="true"):
        return [pin for pin, attributes in self.pins.items() if attributes.get(attribute) == value]

    def inputs(self):
        return self.pins_where("direction", "input")

    def outputs(self):
        return self.pins_where("direction", "output")

    def is_clock_pin(self, pin):
        return self.pins.get(pin, {}).get("clock") == "true"

    def single_stage(self):
        """'buffer' or 'inverter' for a one-input, one-output cell that repeats its input, else None."""
        if self.gating or self.flop or self.latch or self.macro:
            return None
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.pins[outputs[0]].get("function", ""))
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return None

    def is_tie(self):
        if self.inputs() or not self.outputs():
            return False
        return all(re.sub(r"[\s()]", "", self.pins[pin].get("function", "")) in ("0", "1") for pin in self.outputs())


def read_liberty(path, cells, macro):
    stack = []
    cell = None
    pin = None
    state = None
    in_comment = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            line = re.sub(r"/\*.*?\*/", "", line)
            if "/*" in line:
                line, in_comment = line.split("/*", 1)[0], True

            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, LibCell(name, macro))
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    pin = (re.sub(r"\[.*$", "", name), len(stack))
                elif cell is not None and len(stack) == 3:
                    if kind == "ff":
                        cell.flop = True
                    elif kind == "latch":
                        cell.latch = True
                    if kind in ("ff", "latch"):
                        state = len(stack)
                        cell.state["variables"] = re.findall(r"\w+", name)
                rest = line[match.end():]
            else:
                rest = line
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell.gating = True
                    elif pin is not None and key in PIN_ATTRIBUTES and len(stack) == pin[1]:
                        cell.pins[pin[0]].setdefault(key, value)
                    elif pin is not None and key == "direction" and len(stack) > pin[1]:
                        cell.pins[pin[0]].setdefault(key, value)
                    elif state is not None and len(stack) == state and key in ("clear", "preset", "next_state"):
                        cell.state.setdefault(key, value)
                stack.extend("{" for _ in range(rest.count("{")))
            for _ in range(rest.count("}")):
                if not stack:
                    raise RecordError(f"{path}: unbalanced braces near '{line.strip()}'")
                stack.pop()
                if pin is not None and len(stack) < pin[1]:
                    pin = None
                if state is not None and len(stack) < state:
                    state = None
                if cell is not None and len(stack) < 2:
                    cell = None
    if stack:
        raise RecordError(f"{path}: {len(stack)} groups left open at the end")


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, literal, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif literal is not None:
            tokens.append(("const", literal))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def literal_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * width if digit in "xz" else bin(int(digit, 16))[2:].zfill(width)
                       for digit in digits)
    if size:
        bits = bits[-int(size):].rjust(int(size), "0")
    return ["<%s>" % bit for bit in bits]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.ranges = {}
        self.parent = {}
        with open(path, "rb") as handle:
            data = handle.read()
        self.sha256 = hashlib.sha256(data).hexdigest()
        self.parse(tokenize(data.decode(errors="replace")), top)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("<"):
            first, second = second, first
        if first.startswith("<"):
            raise RecordError(f"{self.path}: constants {first} and {second} are joined")
        self.parent[first] = second

    def parse(self, tokens, top):
        position = 0

        def peek(offset=0):
            return tokens[position + offset] if position + offset < len(tokens) else ("eof", "")

        def take(kind=None, value=None):
            nonlocal position
            token = peek()
            if token[0] == "eof" or (kind and token[0] != kind) or (value and token[1] != value):
                raise RecordError(f"{self.path}: expected {value or kind} at token {position}, found {token[1]!r}")
            position += 1
            return token[1]

        def skip_to(symbol):
            nonlocal position
            while peek() != ("sym", symbol):
                if peek()[0] == "eof":
                    raise RecordError(f"{self.path}: no '{symbol}' before the end")
                position += 1
            position += 1

        def select():
            take("sym", "[")
            high = int(take("num"))
            low = high
            if peek() == ("sym", ":"):
                take()
                low = int(take("num"))
            take("sym", "]")
            return high, low

        def expression():
            if peek() == ("sym", "{"):
                take()
                bits = []
                while True:
                    bits += expression()
                    if peek() == ("sym", ","):
                        take()
                        continue
                    take("sym", "}")
                    return bits
            if peek()[0] == "const":
                return literal_bits(take())
            name = take("id")
            if peek() == ("sym", "["):
                high, low = select()
            elif name in self.ranges:
                high, low = self.ranges[name]
            else:
                return [name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]

        while peek()[0] != "eof" and peek() != ("id", "module"):
            position += 1
        found = False
        while peek()[0] != "eof":
            take("id", "module")
            name = take("id")
            skip_to(";")
            if name != top:
                while peek() != ("id", "endmodule"):
                    take()
                take()
                continue
            found = True
            while peek() != ("id", "endmodule"):
                keyword = peek()[1]
                if keyword in DECLARATIONS:
                    take()
                    bounds = select() if peek() == ("sym", "[") else None
                    while True:
                        net = take("id")
                        if bounds:
                            self.ranges[net] = bounds
                        if keyword in ("input", "output", "inout"):
                            self.ports[net] = keyword
                        if peek() == ("sym", ","):
                            take()
                            continue
                        take("sym", ";")
                        break
                elif keyword == "assign":
                    take()
                    left = expression()
                    take("sym", "=")
                    right = expression()
                    take("sym", ";")
                    if len(left) != len(right):
                        raise RecordError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                    for first, second in zip(left, right):
                        self.union(first, second)
                else:
                    master = take("id")
                    if peek() == ("sym", "#"):
                        raise RecordError(f"{self.path}: parameters on an instance of {master}")
                    instance = take("id")
                    take("sym", "(")
                    pins = {}
                    while peek() != ("sym", ")"):
                        take("sym", ".")
                        pin = take("id")
                        take("sym", "(")
                        bits = expression() if peek() != ("sym", ")") else []
                        take("sym", ")")
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        for index, bit in enumerate(bits if len(bits) > 1 else []):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                        if peek() == ("sym", ","):
                            take()
                    take("sym", ")")
                    take("sym", ";")
                    if instance in self.instances:
                        raise RecordError(f"{self.path}: instance {instance} appears twice")
                    self.instances[instance] = (master, pins)
            take("id", "endmodule")
        if not found:
            raise RecordError(f"{self.path}: no module {top}")

    def bind(self, library):
        """Resolve nets and sort every pin into drivers and loads with the Liberty directions."""
        self.library = library
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            bits = [f"{port}[{index}]" for index in range(min(self.ranges[port]), max(self.ranges[port]) + 1)] \
                if port in self.ranges else [port]
            for bit in bits:
                if direction == "input":
                    self.drivers[self.find(bit)].append(("port", bit))
                elif direction == "output":
                    self.loads[self.find(bit)].append(("port", bit))
        # Tap and other physical cells have no Liberty and no connection.
        physical = [name for name, (master, pins) in self.instances.items() if master not in library and not pins]
        for name in physical:
            del self.instances[name]
        self.physical = len(physical)
        missing = sorted({master for master, _ in self.instances.values() if master not in library})
        if missing:
            raise RecordError(f"{self.path}: no Liberty for {', '.join(missing[:5])}"
                              + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
        for name, (master, pins) in self.instances.items():
            cell = library[master]
            for pin, net in list(pins.items()):
                net = pins[pin] = self.find(net)
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = cell.pins.get(base, {}).get("direction")
                if direction == "input":
                    self.loads[net].append((name, pin))
                elif direction == "output":
                    self.drivers[net].append((name, pin))
                elif direction is None:
                    raise RecordError(f"{self.path}: {name} ({master}) has no pin {base} in Liberty")

    def cell(self, instance):
        return self.library[self.instances[instance][0]]

    def output_of(self, instance):
        master, pins = self.instances[instance]
        outputs = self.library[master].outputs()
        return pins.get(outputs[0]) if outputs else None

    def sinks(self, net):
        """Loads behind buffers and inverters, as (instance or 'port', pin, inverted)."""
        queue = deque([(net, False)])
        seen = {net}
        while queue:
            current, inverted = queue.popleft()
            for instance, pin in self.loads.get(current, []):
                stage = None if instance == "port" else self.cell(instance).single_stage()
                if stage is None:
                    yield instance, pin, inverted
                    continue
                output = self.output_of(instance)
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inverted ^ (stage == "inverter")))

    def source(self, net):
        """What drives a net behind buffers and inverters: (kind, name, inverted)."""
        inverted = False
        for _ in range(1000):
            if net.startswith("<"):
                return "constant", net[1:-1], inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "multiple"), net, inverted
            instance, pin = drivers[0]
            if instance == "port":
                return "port", pin, inverted
            cell = self.cell(instance)
            if cell.gating:
                return "gate", instance, inverted
            if cell.is_tie():
                return "constant", cell.pins[re.sub(r"\[\d+\]$", "", pin)]["function"], inverted
            stage = cell.single_stage()
            if stage is None:
                return "logic", instance, inverted
            net = self.instances[instance][1][cell.inputs()[0]]
            inverted ^= stage == "inverter"
        raise RecordError(f"{self.path}: a loop of buffers at {net}")


# CLOCK TRACING
def gate_pins(netlist, instance):
    cell = netlist.cell(instance)
    pins = netlist.instances[instance][1]
    roles = {}
    for role in ("clock_gate_clock_pin", "clock_gate_out_pin", "clock_gate_test_pin", "clock_gate_enable_pin"):
        found = cell.pins_where(role)
        if len(found) != 1:
            raise RecordError(f"{cell.name}: {len(found)} pins with {role}")
        roles[role] = pins.get(found[0])
    return roles


def is_diode(cell):
    return not cell.outputs() and not (cell.macro or cell.flop or cell.latch)


def fanout(netlist, net):
    """Registers, macros and gates that a clock net reaches, with anything else it reaches."""
    result = {"flops": set(), "latches": set(), "macros": set(), "gates": set(),
              "diodes": set(), "other": [], "inverted": set()}
    if net is None:
        return result
    for instance, pin, inverted in netlist.sinks(net):
        if instance == "port":
            result["other"].append(f"port {pin}")
            continue
        cell = netlist.cell(instance)
        if is_diode(cell):
            result["diodes"].add(instance)
            continue
        if cell.gating and pin in cell.pins_where("clock_gate_clock_pin"):
            result["gates"].add(instance)
        elif cell.macro and cell.is_clock_pin(re.sub(r"\[\d+\]$", "", pin)):
            result["macros"].add(instance)
        elif (cell.flop or cell.latch) and cell.is_clock_pin(pin):
            result["flops" if cell.flop else "latches"].add(instance)
        else:
            result["other"].append(f"{instance}/{pin}")
            continue
        if inverted:
            result["inverted"].add(instance)
    return result


def describe_source(source):
    kind, name, inverted = source
    prefix = "inverted " if inverted else ""
    if kind == "port":
        return f"{prefix}``{name}``"
    if kind == "gate":
        return f"{prefix}gated by ``{name}``"
    if kind == "constant":
        value = int(name) ^ inverted if name in ("0", "1") else name
        return f"tied {value}"
    if kind == "logic":
        return f"{prefix}logic (``{name}``)"
    return f"{kind} (``{name}``)"


class ClockView:
    """Every clock gate and clock port of one netlist with what each drives."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.gates = {}
        self.roots = {}
        def traced(net):
            return netlist.source(net) if net else ("undriven", "none", False)

        for instance, (master, _) in netlist.instances.items():
            if netlist.library[master].gating:
                pins = gate_pins(netlist, instance)
                self.gates[instance] = {
                    "cell": master,
                    "clock": traced(pins["clock_gate_clock_pin"]),
                    "test": traced(pins["clock_gate_test_pin"]),
                    "fanout": fanout(netlist, pins["clock_gate_out_pin"]),
                }
        reached_flops = set()
        for port, direction in netlist.ports.items():
            if direction != "input" or port in netlist.ranges:
                continue
            result = fanout(netlist, netlist.find(port))
            if result["flops"] or result["latches"] or result["macros"] or result["gates"]:
                self.roots[port] = result
        for gate in self.gates.values():
            reached_flops |= gate["fanout"]["flops"] | gate["fanout"]["latches"]
        for root in self.roots.values():
            reached_flops |= root["flops"] | root["latches"]
        self.registers = {name for name, (master, _) in netlist.instances.items()
                          if netlist.library[master].flop or netlist.library[master].latch}
        self.unclocked = sorted(self.registers - reached_flops)

    def behind(self, gate, key, path=()):
        """Registers or macros behind a gate, through the gates that it feeds."""
        if gate in path:
            raise RecordError(f"{self.netlist.path}: clock gates in a loop at {gate}")
        result = set(self.gates[gate]["fanout"][key])
        for child in self.gates[gate]["fanout"]["gates"]:
            result |= self.behind(child, key, path + (gate,))
        return result

    def origin(self, gate):
        if gate.endswith(".u_cell"):
            return "``puffin_clock_gate``"
        if gate.startswith("clk_spare"):
            return "spare stage"
        return "synthesis"

    def problems(self):
        found = []
        for name, gate in sorted(self.gates.items()):
            for other in gate["fanout"]["other"]:
                found.append(f"{name} drives {other}")
            for inverted in sorted(gate["fanout"]["inverted"]):
                found.append(f"{name} reaches {inverted} through an odd number of inverters")
        for port, root in sorted(self.roots.items()):
            for other in root["other"]:
                found.append(f"{port} drives {other}")
        return found


# REVISION BYTE
REVISION_CELLS = [f"u_apb.u_revision.u_bit{bit}" for bit in range(8)]


def revision_bits(netlist):
    """Output, value and loads of each revision bit, from the tie cell of that bit."""
    bits = []
    for bit, name in enumerate(REVISION_CELLS):
        if name not in netlist.instances:
            raise RecordError(f"{netlist.path}: revision cell {name} is missing")
        master, pins = netlist.instances[name]
        cell = netlist.library[master]
        if not cell.is_tie():
            raise RecordError(f"{netlist.path}: revision cell {name} is a {master}, not a tie cell")
        used = []
        for pin in sorted(cell.outputs()):
            net = pins.get(pin)
            if net is None or not netlist.loads.get(net):
                continue
            if net.startswith("<"):
                raise RecordError(f"{netlist.path}: {name}/{pin} is joined to the constant {net}")
            others = [f"{instance}/{other}" for instance, other in netlist.drivers[net] if instance != name]
            if others:
                raise RecordError(f"{netlist.path}: the bit {bit} net on {name}/{pin} is also driven by "
                                  + ", ".join(others))
            used.append(pin)
        if len(used) != 1:
            where = "none of the outputs" if not used else "both outputs " + " and ".join(used)
            raise RecordError(f"{netlist.path}: revision bit {bit} is on {where} of {name}")
        net = pins[used[0]]
        function = re.sub(r"[\s()]", "", cell.pins[used[0]].get("function", ""))
        bits.append({"cell": name, "master": master, "output": used[0], "value": int(function),
                     "loads": sorted(netlist.loads[net])})
    return bits


def byte_value(bits):
    return sum(bit["value"] << index for index, bit in enumerate(bits))


def open_outputs(netlist):
    """Revision cells with an output that has no net, as (cell, pin)."""
    found = []
    for name in REVISION_CELLS:
        master, pins = netlist.instances[name]
        found += [(name, pin) for pin in sorted(netlist.library[master].outputs()) if pins.get(pin) is None]
    return found


# LIBERTY FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(\w+|[!'&*|+^()])")


def parse_function(text):
    """A Liberty function as a tree of ('var', name), ('const', v), ('not', t) and ('and'|'or'|'xor', [t])."""
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise RecordError(f"function '{text}' has an unknown operator")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("|", "+"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    # Operands side by side are an AND.
    def both():
        terms = [exclusive()]
        while peek() not in (None, "|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take() if peek() is not None else None
        if token == "(":
            tree = either()
            if peek() != ")":
                raise RecordError(f"function '{text}' has an open parenthesis")
            take()
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token is not None and re.match(r"^\w+$", token):
            tree = ("var", token)
        else:
            raise RecordError(f"function '{text}' is cut short")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    tree = either()
    if position != len(tokens):
        raise RecordError(f"function '{text}' has '{tokens[position]}' left over")
    return tree


def evaluate(tree, values):
    """Three-valued: 0, 1 or None for unknown."""
    kind, body = tree
    if kind == "const":
        return body
    if kind == "var":
        return values.get(body)
    if kind == "not":
        value = evaluate(body, values)
        return None if value is None else 1 - value
    terms = [evaluate(term, values) for term in body]
    if kind == "and":
        return 0 if 0 in terms else (1 if all(term == 1 for term in terms) else None)
    if kind == "or":
        return 1 if 1 in terms else (0 if all(term == 0 for term in terms) else None)
    return None if None in terms else sum(terms) % 2


# ID READ
# An APB read of ID (address 0x000) in its access phase, with the resets
# released and scan off. Every other input is unknown.
ID_PORTS = {"paddr": 0, "psel": 1, "penable": 1, "pwrite": 0, "presetn": 1, "rst_n": 1, "scan_en": 0, "test_mode": 0}


class Evaluator:
    """Net values with the ports of ID_PORTS and every register at its reset value."""

    def __init__(self, netlist, ports):
        self.netlist = netlist
        self.ports = ports
        self.values = {}
        self.trees = {}

    def tree(self, cell, key, text):
        if (cell.name, key) not in self.trees:
            self.trees[(cell.name, key)] = parse_function(text)
        return self.trees[(cell.name, key)]

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def combinational(self, net):
        driver = self.driver(net)
        if driver is None or driver[0] == "port":
            return None
        cell = self.netlist.cell(driver[0])
        if cell.flop or cell.latch or cell.gating or cell.macro or cell.is_tie():
            return None
        return driver

    def state(self, instance):
        """Reset value of a register, or None without a reset or with its reset pin tied off."""
        cell = self.netlist.cell(instance)
        if not cell.flop:
            return None
        pins = self.netlist.instances[instance][1]
        clear, preset = cell.state.get("clear"), cell.state.get("preset")
        if bool(clear) == bool(preset):
            return None
        for pin in re.findall(r"\w+", clear or preset):
            if pin in pins and self.netlist.source(pins[pin])[0] == "constant":
                return None
        return 0 if clear else 1

    def output(self, instance, pin, state):
        cell = self.netlist.cell(instance)
        variables = cell.state.get("variables", [])
        values = {}
        if len(variables) == 2 and state is not None:
            values = {variables[0]: state, variables[1]: 1 - state}
        function = cell.pins[pin].get("function")
        return evaluate(self.tree(cell, pin, function), values) if function else None

    def compute(self, net):
        if net.startswith("<"):
            return int(net[1]) if net[1] in "01" else None
        driver = self.driver(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "port":
            match = re.match(r"^(\w+)(?:\[(\d+)\])?$", pin)
            if match.group(1) not in self.ports:
                return None
            return (self.ports[match.group(1)] >> int(match.group(2) or 0)) & 1
        cell = self.netlist.cell(instance)
        if cell.is_tie():
            return int(cell.pins[pin]["function"].strip("()"))
        if cell.flop:
            return self.output(instance, pin, self.state(instance))
        if cell.latch or cell.gating or cell.macro:
            return None
        pins = self.netlist.instances[instance][1]
        values = {name: self.values.get(pins[name]) for name in cell.inputs() if name in pins}
        function = cell.pins[pin].get("function")
        return evaluate(self.tree(cell, pin, function), values) if function else None

    def value(self, net):
        """Evaluated in depth order without recursion. A net met again on its own path is unknown."""
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, ready = stack.pop()
            if current in self.values:
                continue
            if ready:
                self.values[current] = self.compute(current)
                open_nets.discard(current)
                continue
            open_nets.add(current)
            stack.append((current, True))
            driver = self.combinational(current)
            if driver is None:
                continue
            pins = self.netlist.instances[driver[0]][1]
            for name in self.netlist.cell(driver[0]).inputs():
                other = pins.get(name)
                if other is None or other in self.values:
                    continue
                if other in open_nets:
                    self.values[other] = None
                    continue
                stack.append((other, False))
        return self.values[net]

    def register_input(self, net):
        """Value that a port, through buffers and inverters from a register, takes after the next edge."""
        inverted = False
        for _ in range(1000):
            driver = self.driver(net)
            if driver is None or driver[0] == "port":
                return None
            instance, pin = driver
            cell = self.netlist.cell(instance)
            stage = cell.single_stage()
            if stage is None:
                break
            net = self.netlist.instances[instance][1][cell.inputs()[0]]
            inverted ^= stage == "inverter"
        else:
            raise RecordError(f"{self.netlist.path}: a loop of buffers at {net}")
        if not cell.flop or "next_state" not in cell.state:
            return None
        pins = self.netlist.instances[instance][1]
        inputs = {name: self.value(pins[name]) for name in cell.inputs() if name in pins}
        state = self.state(instance)
        variables = cell.state.get("variables", [])
        if len(variables) == 2:
            inputs.update({variables[0]: state, variables[1]: None if state is None else 1 - state})
        after = evaluate(self.tree(cell, "next_state", cell.state["next_state"]), inputs)
        clocks = cell.pins_where("clock")
        enabled = self.enabled(pins.get(clocks[0])) if len(clocks) == 1 else None
        if enabled == 0 or after == state:
            after = state
        elif enabled is None:
            after = None
        value = self.output(instance, pin, after)
        return None if value is None else value ^ inverted

    def enabled(self, net):
        """1 when a clock net passes every gate above it, 0 when a gate holds it, None when unknown."""
        if net is None:
            return None
        kind, name, _ = self.netlist.source(net)
        if kind == "port":
            return 1
        if kind != "gate":
            return None
        pins = gate_pins(self.netlist, name)
        opened = evaluate(("or", [("const", self.value(pins[role])) if pins[role] else ("const", None)
                                  for role in ("clock_gate_enable_pin", "clock_gate_test_pin")]), {})
        return evaluate(("and", [("const", opened), ("const", self.enabled(pins["clock_gate_clock_pin"]))]), {})


def id_read(netlist):
    """The 32 bits of prdata after an ID read, bit 0 first, each 0, 1 or None."""
    if "prdata" not in netlist.ports or netlist.ranges.get("prdata") not in ((31, 0), (0, 31)):
        raise RecordError(f"{netlist.path}: no output prdata[31:0]")
    missing = [port for port in ID_PORTS if port not in netlist.ports]
    if missing:
        raise RecordError(f"{netlist.path}: no port {', '.join(missing)} for the ID read")
    evaluator = Evaluator(netlist, ID_PORTS)
    return [evaluator.register_input(netlist.find(f"prdata[{bit}]")) for bit in range(32)]


def hex_text(bits):
    """0x followed by hex digits, x for a digit with an unknown bit."""
    digits = []
    for start in range(len(bits) - 4, -1, -4):
        nibble = bits[start:start + 4]
        digits.append("x" if None in nibble else "%X" % sum(bit << index for index, bit in enumerate(nibble)))
    return "0x" + "".join(digits)


# SPARE CLUSTERS
SPARE_KINDS = ("inv", "nand2", "nor2", "nand3", "nor3", "a21oi", "o21ai", "o22ai", "mux2", "buf", "flop")
SPARE_NAME = re.compile(r"^spare_(\d+)_(?:tie|(\w+)_(\d+))$")


def spare_cells(netlist):
    """Spare cells by cluster: {cluster: {'tie': name, 'cells': {kind: [names]}}}."""
    clusters = defaultdict(lambda: {"tie": None, "cells": defaultdict(list)})
    for name in netlist.instances:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or (match.group(2) and match.group(2) not in SPARE_KINDS):
            raise RecordError(f"{netlist.path}: spare cell {name} has no known kind")
        cluster = clusters[int(match.group(1))]
        if match.group(2):
            cluster["cells"][match.group(2)].append(name)
        else:
            cluster["tie"] = name
    return clusters


def upstream(netlist, net):
    """Buffers and inverters above a net, nearest first."""
    chain = []
    for _ in range(1000):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            return chain
        instance = drivers[0][0]
        cell = netlist.cell(instance)
        if cell.single_stage() is None:
            return chain
        chain.append(instance)
        net = netlist.instances[instance][1][cell.inputs()[0]]
    raise RecordError(f"{netlist.path}: a loop of buffers at {net}")


def read_used(path):
    """Spare cells that a metal change took, one instance a line, '#' comments."""
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if len(fields) > 1:
                raise RecordError(f"{path}:{number}: one cell name a line, found '{line.strip()}'")
            if fields and fields[0] in names:
                raise RecordError(f"{path}:{number}: {fields[0]} is listed twice")
            names += fields
    return names


class SpareView:
    """Spare clusters of the routed netlist, their kinds, flop clocks and the rules their pins keep."""

    def __init__(self, netlist, used=None, used_path=None):
        self.netlist = netlist
        self.clusters = spare_cells(netlist)
        self.flops = {name for cluster in self.clusters.values() for name in cluster["cells"].get("flop", [])}
        self.problems = []
        self.rules = {"gates": [0, 0], "flop ties": [0, 0], "scan enable": [0, 0], "chain": [0, 0]}
        self.clocks = {}
        self.reached = {}
        self.used = used
        self.used_rows = []
        self.stops = []
        if used is not None:
            self.rules["used"] = [0, 0]
            self.check_listed()
        for number in sorted(self.clusters):
            self.check_cluster(number, self.clusters[number])
        if self.stops:
            raise RecordError(f"{netlist.path}: {len(self.stops)} fault{'s' if len(self.stops) > 1 else ''}"
                              f" of the spares against the used list {used_path}:\n  " + "\n  ".join(self.stops))

    def check_listed(self):
        """Listed names that are no spare gate of the netlist."""
        netlist = self.netlist
        for name in self.used:
            match = SPARE_NAME.match(name)
            if name not in netlist.instances:
                self.stops.append(f"{name} is on the used list but not in the netlist")
            elif not match:
                self.stops.append(f"{name} is on the used list but is not a spare cell"
                                  f" ({netlist.instances[name][0]})")
            elif not match.group(2):
                self.stops.append(f"{name} is on the used list but is the tie cell of cluster {match.group(1)}")
            elif match.group(2) == "flop":
                self.stops.append(f"{name} is on the used list but is a spare flop, which a metal change"
                                  " may not take")

    def loads_of(self, net):
        """Loads of a net other than antenna diodes."""
        if net is None:
            return []
        return [load for load in self.netlist.loads.get(net, [])
                if load[0] == "port" or not is_diode(self.netlist.cell(load[0]))]

    def check_used(self, name, cell, pins, tie):
        netlist = self.netlist
        before = len(self.stops)
        inputs = []
        for pin in sorted(cell.inputs(), key=natural):
            net = pins.get(pin)
            if net is None:
                self.stops.append(f"{name}/{pin} is open")
            elif net in tie:
                inputs.append(f"``{pin}``: tie {tie[net]}")
            elif net.startswith("<") or not netlist.drivers.get(net):
                self.stops.append(f"{name}/{pin} reads {net}, which has no driver")
            else:
                inputs.append(f"``{pin}``: ``{net}``")
        outputs = []
        for pin in sorted(cell.outputs()):
            net = pins.get(pin)
            loads = self.loads_of(net)
            if not loads:
                self.stops.append(f"{name} is on the used list but its {pin} drives no load")
                continue
            others = [f"{instance}/{other}" for instance, other in netlist.drivers[net] if instance != name]
            if others:
                self.stops.append(f"{name}/{pin} drives {net} together with {', '.join(others)}")
            listed = ", ".join(f"``{instance}``/{other}" for instance, other in sorted(loads, key=str)) \
                if len(loads) <= 3 else ""
            outputs.append((f"``{pin}``: ``{net}``", loads_text(netlist, loads) + (f": {listed}" if listed else "")))
        self.keep("used", len(self.stops) == before, f"{name}: not a used gate")
        if outputs:
            self.used_rows.append([f"``{name}``", cell.name, ", ".join(inputs),
                                   ", ".join(text for text, _ in outputs), "; ".join(loads for _, loads in outputs)])

    def in_use(self, name, kind, pins, low):
        """How an unlisted spare is in use: an output with a load, or a flop's D or Q taken."""
        netlist = self.netlist
        cell = netlist.cell(name)
        if kind != "flop":
            for pin in sorted(cell.outputs()):
                loads = self.loads_of(pins.get(pin))
                if loads:
                    return f"its {pin} drives {pins[pin]} ({len(loads)} load{'s' if len(loads) > 1 else ''})"
            return None
        if pins.get("D") != low:
            return f"its D reads {pins.get('D', 'nothing')}"
        sinks = [sink for sink in (netlist.sinks(pins["Q"]) if pins.get("Q") else [])
                 if sink[0] == "port" or not is_diode(netlist.cell(sink[0]))]
        taken = [f"{instance}/{pin}" for instance, pin, _ in sinks
                 if instance == "port" or pin != "SCD" or not netlist.cell(instance).flop]
        return f"its Q reaches {', '.join(taken)}" if taken else None

    def keep(self, rule, passed, problem):
        self.rules[rule][0] += 1
        if passed:
            self.rules[rule][1] += 1
        else:
            self.problems.append(problem)

    def check_cluster(self, number, cluster):
        netlist = self.netlist
        if cluster["tie"] is None:
            raise RecordError(f"{netlist.path}: spare cluster {number} has no tie cell")
        tie_pins = netlist.instances[cluster["tie"]][1]
        low, high = tie_pins.get("LO"), tie_pins.get("HI")

        for kind, names in cluster["cells"].items():
            for name in names:
                master, pins = netlist.instances[name]
                cell = netlist.library[master]
                if self.used is not None and name in self.used:
                    if kind != "flop":
                        self.check_used(name, cell, pins, {low: "LO", high: "HI"})
                        continue
                elif self.used is not None:
                    use = self.in_use(name, kind, pins, low)
                    if use:
                        self.stops.append(f"{name} is in use, {use}, but it is not on the used list")
                if kind != "flop":
                    tied = all(pins.get(pin) == low for pin in cell.inputs())
                    open_output = all(pin not in pins for pin in cell.outputs())
                    self.keep("gates", tied and open_output, f"{name}: inputs " + ("on LO" if tied else "not all on LO")
                              + ", output " + ("open" if open_output else "connected"))
                    continue
                self.keep("flop ties", pins.get("D") == low and pins.get("RESET_B") == high,
                          f"{name}: D or RESET_B not on the tie of cluster {number}")
                enable = netlist.source(pins["SCE"]) if pins.get("SCE") else ("undriven", "SCE", False)
                self.keep("scan enable", enable == ("port", "scan_en", False),
                          f"{name}: SCE from {describe_source(enable)}")
                sinks = [sink for sink in (netlist.sinks(pins["Q"]) if pins.get("Q") else [])
                         if sink[0] == "port" or not is_diode(netlist.cell(sink[0]))]
                chained = (len(sinks) == 1 and sinks[0][1] == "SCD" and not sinks[0][2]
                           and sinks[0][0] != "port" and netlist.cell(sinks[0][0]).flop)
                self.keep("chain", chained, f"{name}: Q reaches " + (", ".join(
                    f"{instance}/{pin}" for instance, pin, _ in sinks) or "nothing"))
                self.clocks[name] = self.clock_of(pins.get("CLK"))

    def clock_of(self, net):
        """Port, buffers from the port, and the top of the tree that clocks spare flops only."""
        netlist = self.netlist
        if net is None:
            return ("undriven", "CLK", False), 0, None, 0
        chain = upstream(netlist, net)
        own = None
        for buffer in chain:
            if buffer not in self.reached:
                self.reached[buffer] = fanout(netlist, netlist.output_of(buffer))["flops"]
            if self.reached[buffer] <= self.flops:
                own = buffer
            else:
                break
        shared = len(fanout(netlist, net)["flops"] - self.flops)
        return netlist.source(net), len(chain), own, shared

    def kind(self, number):
        """standard, large or apb, read from the contents and the flop clock."""
        clocks = {self.clocks[name][0] for name in self.clusters[number]["cells"].get("flop", [])}
        if clocks == {("port", "pclk", False)}:
            return "apb"
        on_clk = [self.size(other) for other in self.clusters
                  if {self.clocks[name][0] for name in self.clusters[other]["cells"].get("flop", [])}
                  != {("port", "pclk", False)}]
        smallest = min(on_clk, default=self.size(number))
        return "standard" if self.size(number) == smallest else "large"

    def size(self, number):
        return 1 + sum(len(names) for names in self.clusters[number]["cells"].values())


# WRITING
def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def list_table(rows, header, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + (str(cell) if str(cell) != "" else "\\"))
    lines.append("")
    return lines


def ranges_text(pins):
    """Bits of pins grouped into bus ranges: {'addr1[8]': v, ...} -> ['addr1 = v', ...]."""
    buses = defaultdict(dict)
    for pin, value in pins.items():
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        if match:
            buses[match.group(1)][int(match.group(2))] = value
        else:
            buses[pin][None] = value
    parts = []
    for bus in sorted(buses, key=natural):
        bits = buses[bus]
        if None in bits:
            parts.append(f"``{bus}`` {bits[None]}")
            continue
        runs = []
        for index in sorted(bits, reverse=True):
            if runs and runs[-1][2] == bits[index] and runs[-1][1] == index + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index, bits[index]])
        for high, low, value in runs:
            parts.append(f"``{bus}[{high}:{low}]`` {value}" if high != low else f"``{bus}[{high}]`` {value}")
    return parts


def macro_rows(view, total_pins):
    netlist = view.netlist
    rows = []
    for instance in sorted(name for name, (master, _) in netlist.instances.items()
                           if netlist.library[master].macro):
        master, pins = netlist.instances[instance]
        cell = netlist.library[master]
        clocks = []
        constants = {}
        open_outputs = {}
        for pin in sorted(pins, key=natural):
            base = re.sub(r"\[\d+\]$", "", pin)
            direction = cell.pins[base].get("direction")
            net = pins[pin]
            if cell.is_clock_pin(base):
                clocks.append(f"``{pin}``: " + describe_source(netlist.source(net)))
            elif direction == "input":
                kind, value, inverted = netlist.source(net)
                if kind == "constant" and value in ("0", "1"):
                    constants[pin] = int(value) ^ inverted
            elif direction == "output" and not netlist.loads.get(net):
                open_outputs[pin] = "open"
        for base, attributes in cell.pins.items():
            width = total_pins.get((master, base))
            if attributes.get("direction") == "output" and width:
                for index in range(width):
                    bit = f"{base}[{index}]" if width > 1 else base
                    if bit not in pins:
                        open_outputs[bit] = "open"
        held = ranges_text(constants)
        opened = [part.rsplit(" ", 1)[0] for part in ranges_text(open_outputs)]
        rows.append([f"``{instance}``", master, ", ".join(clocks) or "none",
                     ", ".join(held) or "none", ", ".join(opened) or "none"])
    return rows


def bus_widths(*netlists):
    widths = {}
    for master, pins in (instance for netlist in netlists for instance in netlist.instances.values()):
        for pin in pins:
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            base, index = (match.group(1), int(match.group(2))) if match else (pin, 0)
            widths[(master, base)] = max(widths.get((master, base), 0), index + 1)
    return widths


def gate_summary(view, gate):
    fanout = view.gates[gate]["fanout"]
    fed = ", ".join(f"``{name}``" for name in sorted(fanout["gates"], key=natural)) or "none"
    return len(fanout["flops"]), len(fanout["latches"]), len(fanout["macros"]), fed


def netlist_row(label, view):
    netlist = view.netlist
    macros = sum(1 for master, _ in netlist.instances.values() if netlist.library[master].macro)
    return [f"``{netlist.path}``", label, f"``{netlist.sha256[:16]}``", f"{len(netlist.instances):,}",
            f"{len(view.registers):,}", macros, len(view.gates)]


def root_rows(label, view):
    rows = []
    for port in sorted(view.roots):
        root = view.roots[port]
        gated_flops = set()
        gated_macros = set()
        for gate in root["gates"]:
            gated_flops |= view.behind(gate, "flops") | view.behind(gate, "latches")
            gated_macros |= view.behind(gate, "macros")
        gates = set()
        for gate in root["gates"]:
            gates |= {gate} | view.behind(gate, "gates")
        rows.append([label, f"``{port}``", f"{len(root['flops']) + len(root['latches']):,}",
                     f"{len(gated_flops):,}", len(root["macros"]), len(gated_macros), len(gates)])
    if view.unclocked:
        rows.append([label, "no clock port", f"{len(view.unclocked):,}", "", "", "", ""])
    return rows


def short(master):
    return master.split("__")[-1]


def loads_text(netlist, loads):
    masters = defaultdict(int)
    for instance, pin in loads:
        masters["port" if instance == "port" else short(netlist.instances[instance][0])] += 1
    return f"{len(loads)} (" + ", ".join(f"{master}" + (f" x{count}" if count > 1 else "")
                                         for master, count in sorted(masters.items())) + ")"


def revision_section(sky_synth, sky_routed, ihp_synth, eco=False):
    routed = revision_bits(sky_routed.netlist)
    synth = revision_bits(sky_synth.netlist)
    out = ["Revision cells", "~~~~~~~~~~~~~~", ""]
    out += ["sky130, from the routed netlist. Each bit of the revision byte comes from its own tie cell,",
            "HI for a 1 and LO for a 0. The loads are the pins on the bit net.", ""]
    rows = []
    for index, (bit, before) in enumerate(zip(routed, synth)):
        rows.append([index, f"``{bit['cell']}``", bit["master"], bit["output"], bit["value"],
                     loads_text(sky_routed.netlist, bit["loads"]), before["output"]])
    out += list_table(rows, ["Bit", "Instance", "Cell", "Output", "Value", "Loads", "Output, synthesized"],
                      [6, 28, 22, 8, 7, 19, 10])
    changed = [str(index) for index, (bit, before) in enumerate(zip(routed, synth))
               if bit["output"] != before["output"]]
    out += [f"The byte reads 0x{byte_value(routed):02X} in the routed netlist and 0x{byte_value(synth):02X}"
            " in the synthesized one"
            + (f", which differ in bit{'s' if len(changed) > 1 else ''} {', '.join(changed)}." if changed
               else ", and every bit takes the same output in both."), ""]
    ihp_cells = sorted(name for name in ihp_synth.netlist.instances if name.startswith("u_apb.u_revision."))
    if ihp_cells:
        out += [f"IHP: the synthesized netlist has {len(ihp_cells)} cells under ``u_apb.u_revision``: "
                + ", ".join(f"``{name}``" for name in ihp_cells) + ".", ""]
    else:
        out += ["IHP: the revision byte is a constant of the RTL, so the synthesized netlist has no cell",
                "under ``u_apb.u_revision``.", ""]
    if eco:
        out += id_section(sky_synth, sky_routed, ihp_synth, byte_value(synth), byte_value(routed))
    return out


def id_section(sky_synth, sky_routed, ihp_synth, synth_byte, routed_byte):
    """The ID that each netlist reads, evaluated from its cells, against the byte of the tie cells."""
    out = []
    opened = []
    for label, view in (("routed", sky_routed), ("synthesized", sky_synth)):
        cells = open_outputs(view.netlist)
        opened.append(f"{len(cells)} in the {label} netlist"
                      + (" (" + ", ".join(f"``{name.rsplit('.', 1)[1]}`` {pin}" for name, pin in cells) + ")"
                         if cells else ""))
    out += ["Outputs of the revision cells without a net: " + opened[0], "and " + opened[1] + ".", ""]

    out += ["ID read, evaluated in each netlist from the Liberty functions of its cells: an APB read of",
            "address 0x000 in its access phase, with the resets released and scan off, every register",
            "with a reset at its reset value and every other input unknown. The value is the one that the",
            "read data registers take at the next ``pclk`` edge.", ""]
    rows = []
    for label, view, ties in (("sky130, synthesized", sky_synth, synth_byte), ("sky130, routed", sky_routed, routed_byte),
                              ("IHP, synthesized", ihp_synth, None)):
        bits = id_read(view.netlist)
        if None in bits:
            unknown = [str(index) for index, bit in enumerate(bits) if bit is None]
            raise RecordError(f"{view.netlist.path}: the ID read leaves bit{'s' if len(unknown) > 1 else ''} "
                              f"{', '.join(unknown)} unknown")
        value = sum(bit << index for index, bit in enumerate(bits))
        if ties is not None and value & 0xFF != ties:
            raise RecordError(f"{view.netlist.path}: the ID read gives 0x{value:08X}, whose low byte is not the "
                              f"0x{ties:02X} of the revision cells")
        rows.append([f"``{view.netlist.path}``", label, hex_text(bits), f"0x{value & 0xFF:02X}",
                     f"0x{ties:02X}" if ties is not None else "no cell"])
    out += list_table(rows, ["Netlist", "Kit, stage", "ID read", "Low byte", "Byte of the revision cells"])
    return out


def spare_section(sky_synth, spares, used_path=None):
    netlist = spares.netlist
    out = ["Spare clusters", "~~~~~~~~~~~~~~", ""]
    in_synth = sum(1 for name in sky_synth.netlist.instances if name.startswith("spare_"))
    if not spares.clusters:
        return out + ["The routed netlist has no spare cell.", ""]
    out += ["sky130, from the routed netlist. A spare cell is named ``spare_<cluster>_<kind>_<n>``, and the tie",
            "cell of its cluster ``spare_<cluster>_tie``. The kind of a cluster is read from its contents. A",
            "cluster with its flops on ``pclk`` is the APB one, and of those on ``clk`` the smallest are",
            "standard and the others large. "
            + ("The synthesized netlist has no spare cell." if not in_synth
               else f"The synthesized netlist has {in_synth} cells named ``spare_``."), ""]
    if spares.used is not None:
        clusters = sorted({int(SPARE_NAME.match(name).group(1)) for name in spares.used})
        out += [f"A metal change took the {len(spares.used)} spare gates of ``{used_path}``"
                + (f", in cluster{'s' if len(clusters) > 1 else ''} {', '.join(map(str, clusters))}."
                   if clusters else "."),
                "They are counted in the tables of clusters and kinds, and held to the rule of a used gate",
                "instead of those of an idle one.", ""]

    groups = defaultdict(list)
    for number, cluster in spares.clusters.items():
        contents = tuple(sorted((kind, len(names)) for kind, names in cluster["cells"].items()))
        clocks = sorted({describe_source(spares.clocks[name][0]) for name in cluster["cells"].get("flop", [])})
        groups[(spares.kind(number), contents, ", ".join(clocks) or "none")].append(number)
    rows = []
    for (kind, contents, clocks), numbers in sorted(groups.items(), key=lambda item: min(item[1])):
        flops = dict(contents).get("flop", 0)
        rows.append([kind, len(numbers), spares.size(numbers[0]), flops, clocks])
    out += list_table(rows, ["Kind", "Clusters", "Cells each, tie included", "Flops each", "Flop clock"])

    rows = []
    masters = defaultdict(lambda: defaultdict(int))
    for cluster in spares.clusters.values():
        masters["tie"][netlist.instances[cluster["tie"]][0]] += 1
        for kind, names in cluster["cells"].items():
            for name in names:
                masters[kind][netlist.instances[name][0]] += 1
    for kind in SPARE_KINDS + ("tie",):
        if kind in masters:
            rows.append([kind, ", ".join(sorted(masters[kind])), f"{sum(masters[kind].values()):,}"])
    rows.append(["all", "", f"{sum(sum(counts.values()) for counts in masters.values()):,}"])
    out += ["Spare cells by kind.", ""]
    out += list_table(rows, ["Kind", "Cell", "Cells"])

    out += ["Spare flops by clock. The clock pin is traced back through the clock tree to its port. The tree",
            "of its own starts at the highest buffer that clocks spare flops only.", ""]
    groups = defaultdict(list)
    for name, (source, depth, own, shared) in spares.clocks.items():
        groups[(describe_source(source), f"``{own}``" if own else "none",
                f"{shared:,} other registers" if shared else "none")].append(depth)
    rows = [[clock, len(depths), f"{min(depths)} to {max(depths)}" if min(depths) != max(depths) else min(depths),
             own, shared] for (clock, own, shared), depths in sorted(groups.items())]
    out += list_table(rows, ["Clock", "Flops", "Buffers from the port", "Tree of its own from", "Leaf shared with"])

    labels = {"gates": "Gate with every input on its cluster's LO net and no output net",
              "flop ties": "Flop with D on LO and RESET_B on HI of its cluster's tie",
              "scan enable": "Flop with SCE on the ``scan_en`` tree",
              "chain": "Flop with Q driving exactly one SCD, that of a flop",
              "used": "Used gate with every input on a driven net or its cluster's tie, and its output"
                      " driving a load, its net alone"}
    rows = [[labels[rule], f"{total:,}", f"{kept:,}"] for rule, (total, kept) in spares.rules.items()]
    out += ["Antenna diodes are not counted as loads of a flop output.", ""]
    out += list_table(rows, ["Rule", "Cells", "Keeping it"], [60, 20, 20])
    if spares.problems:
        out += ["Spare cells off these rules:", ""]
        out += [f"* {problem}" for problem in spares.problems[:20]]
        if len(spares.problems) > 20:
            out += [f"* and {len(spares.problems) - 20} more"]
        out += [""]
    if spares.used_rows:
        order = {name: index for index, name in enumerate(spares.used)}
        rows = sorted(spares.used_rows, key=lambda row: order[row[0].strip("`")])
        out += ["Used spares, in the order of the list, with the nets that each reads and drives. The loads of",
                "its output leave out antenna diodes.", ""]
        out += list_table(rows, ["Instance", "Cell", "Inputs", "Output", "Loads"], [18, 18, 30, 16, 18])
    return out


def write_record(args, views):
    sky_synth, sky_routed, ihp_synth = views
    names = [args.sky130_synth, args.sky130_routed, args.ihp_synth]
    used = f", with the used spares of {args.spares_used}" if args.spares_used else ""
    out = [f".. Generated by {SCRIPT} with 'make port-record' from {names[0]}, {names[1]} and {names[2]}{used}."
           " Edit the script, not this file.", ""]

    out += ["Netlists read", "~~~~~~~~~~~~~", ""]
    out += list_table([netlist_row("sky130, synthesized", sky_synth),
                       netlist_row("sky130, routed", sky_routed),
                       netlist_row("IHP, synthesized", ihp_synth)],
                      ["Netlist", "Kit, stage", "sha256, first 16", "Instances", "Registers", "Macros", "Clock gates"])
    out += ["The instances include the macros and leave out the tap cells, which have no connection.", ""]

    out += ["Macros", "~~~~~~", ""]
    out += ["sky130, from the routed netlist. A clock pin is traced back through the clock tree to its port.", ""]
    out += list_table(macro_rows(sky_routed, bus_widths(sky_synth.netlist, sky_routed.netlist)),
                      ["Instance", "Macro", "Clock pins", "Inputs held constant", "Outputs open"],
                      [22, 20, 18, 28, 12])
    out += ["IHP, from the synthesized netlist.", ""]
    out += list_table(macro_rows(ihp_synth, bus_widths(ihp_synth.netlist)),
                      ["Instance", "Macro", "Clock pins", "Inputs held constant", "Outputs open"],
                      [22, 20, 18, 28, 12])

    out += ["Clock gates", "~~~~~~~~~~~", ""]
    out += ["sky130. The counts are the registers and macros whose clock pin the gate reaches through",
            "buffers and inverters, without those behind a gate that it feeds. The synthesized netlist has",
            "no clock tree, and the routed one has the trees, repair and the scan flops.", ""]
    rows = []
    for gate in sorted(set(sky_synth.gates) | set(sky_routed.gates), key=natural):
        synth = sky_synth.gates.get(gate)
        routed = sky_routed.gates.get(gate)
        view = sky_routed if routed else sky_synth
        test = describe_source(routed["test"]) if routed else "not in the netlist"
        if synth and routed and synth["test"][:2] != routed["test"][:2]:
            test += f" (synthesis: {describe_source(synth['test'])})"
        flops_synth = gate_summary(sky_synth, gate) if synth else None
        flops_routed = gate_summary(sky_routed, gate) if routed else None
        rows.append([f"``{gate}``", view.origin(gate),
                     synth["cell"] if synth else "none", routed["cell"] if routed else "none",
                     describe_source(view.gates[gate]["clock"]), test,
                     f"{flops_synth[0]:,}" if synth else "none", f"{flops_routed[0]:,}" if routed else "none",
                     (flops_routed or flops_synth)[2], (flops_routed or flops_synth)[3]])
    out += list_table(rows, ["Instance", "Origin", "Synthesized cell", "Routed cell", "Clock", "Test enable",
                             "Flops, synthesized", "Flops, routed", "Macros, routed", "Gates fed, routed"])

    out += ["IHP, from the synthesized netlist.", ""]
    rows = []
    for gate in sorted(ihp_synth.gates, key=natural):
        data = ihp_synth.gates[gate]
        flops, _, macros, fed = gate_summary(ihp_synth, gate)
        rows.append([f"``{gate}``", ihp_synth.origin(gate), data["cell"], describe_source(data["clock"]),
                     describe_source(data["test"]), f"{flops:,}", macros, fed])
    out += list_table(rows, ["Instance", "Origin", "Cell", "Clock", "Test enable", "Flops", "Macros", "Gates fed"])

    diodes = []
    for label, view in zip(("sky130 synthesized", "sky130 routed", "IHP synthesized"), views):
        found = set()
        for data in list(view.gates.values()) + [{"fanout": root} for root in view.roots.values()]:
            found |= data["fanout"]["diodes"]
        if found:
            diodes.append(f"{len(found)} in the {label} netlist")
    if diodes:
        out += ["Antenna diodes on the clock nets are not counted as loads (" + ", ".join(diodes) + ").", ""]

    latches = [view.netlist.path for view in views if any(gate["fanout"]["latches"] for gate in view.gates.values())]
    if latches:
        out += ["Latches behind a gate are counted with the flops in " + ", ".join(latches) + ".", ""]

    out += ["Clock ports", "~~~~~~~~~~~", ""]
    out += ["Registers and macros on each clock port, on its own tree and behind its gates (a gate fed by",
            "another gate included).", ""]
    out += list_table(root_rows("sky130, synthesized", sky_synth) + root_rows("sky130, routed", sky_routed)
                      + root_rows("IHP, synthesized", ihp_synth),
                      ["Netlist", "Clock", "Registers on the tree", "Registers behind gates",
                       "Macros on the tree", "Macros behind gates", "Gates"])

    eco = args.spares_used is not None
    out += revision_section(sky_synth, sky_routed, ihp_synth, eco)
    spares = SpareView(sky_routed.netlist, read_used(args.spares_used) if eco else None, args.spares_used)
    out += spare_section(sky_synth, spares, args.spares_used)

    problems = []
    for label, view in zip(("sky130 synthesized", "sky130 routed", "IHP synthesized"), views):
        problems += [f"{label}: {problem}" for problem in view.problems()]
    if problems:
        out += ["Clock pins reached other than registers, macros and gates:", ""]
        out += [f"* {problem}" for problem in problems] + [""]
    return "\n".join(out).rstrip("\n") + "\n", problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="puffin_vld")
    parser.add_argument("--sky130-synth", required=True)
    parser.add_argument("--sky130-routed", required=True)
    parser.add_argument("--ihp-synth", required=True)
    parser.add_argument("--sky130-lib", action="append", required=True, help="cell Liberty")
    parser.add_argument("--sky130-macro-lib", action="append", required=True, help="SRAM Liberty")
    parser.add_argument("--ihp-lib", action="append", required=True)
    parser.add_argument("--ihp-macro-lib", action="append", required=True)
    parser.add_argument("--spares-used", help="spare cells taken by a metal change, one a line")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        libraries = []
        for cell_libs, macro_libs in ((args.sky130_lib, args.sky130_macro_lib), (args.ihp_lib, args.ihp_macro_lib)):
            cells = {}
            for path in cell_libs:
                read_liberty(path, cells, macro=False)
            for path in macro_libs:
                read_liberty(path, cells, macro=True)
            if not any(cell.gating for cell in cells.values()):
                raise RecordError(f"no clock-gating cell in {', '.join(cell_libs)}")
            libraries.append(cells)

        views = []
        for path, library in ((args.sky130_synth, libraries[0]), (args.sky130_routed, libraries[0]),
                              (args.ihp_synth, libraries[1])):
            netlist = Netlist(path, args.top)
            netlist.bind(library)
            view = ClockView(netlist)
            if not view.gates:
                raise RecordError(f"{path}: no clock gate")
            if not any(library[master].macro for master, _ in netlist.instances.values()):
                raise RecordError(f"{path}: no macro")
            views.append(view)
            print(f"port_record: {path}: {len(netlist.instances)} cells, {len(view.registers)} registers, "
                  f"{len(view.gates)} clock gates")
        text, problems = write_record(args, views)
    except (OSError, RecordError) as error:
        print(f"port_record: FAIL: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    for problem in problems:
        print(f"port_record: note: {problem}")
    print(f"port_record: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
