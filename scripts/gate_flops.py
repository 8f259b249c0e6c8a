#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
from collections import defaultdict, deque

CELL_PREFIX = "sky130_fd_sc_hd__"
GATE_CELL = re.compile(r"^s?dlclkp_\d+$")
SRAM_PREFIX = "sky130_sram_"
SPARE_FLOP = re.compile(r"^spare_\d+_flop_\d+$")
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}


class NetlistError(Exception):
    pass


# LIBERTY
LIBERTY_ITEM = re.compile(r"""
    (?P<open>\w+)\s*\(\s*(?P<args>[^)]*?)\s*\)\s*\{
  | (?P<close>\})
  | (?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;
  | (?P<complex>\w+)\s*\([^)]*\)\s*;
""", re.X | re.S)


def read_liberty(paths):
    """Pins of every cell: name -> {pin: (direction, clock flag, function)}."""
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        stack = []
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("open"):
                stack.append([match.group("open"), match.group("args").strip('"'), {}])
            elif match.group("close"):
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                kind, name, attributes = stack.pop()
                if kind == "cell":
                    cells[name] = attributes.get("_pins", {})
                elif kind in ("pin", "bus", "pg_pin") and stack and stack[-1][0] in ("cell", "bus"):
                    owner = stack[-1][2]
                    direction = "power" if kind == "pg_pin" else attributes.get("direction", owner.get("direction"))
                    pin = (direction, attributes.get("clock") == "true", attributes.get("function", ""))
                    target = owner if stack[-1][0] == "cell" else stack[-2][2] if len(stack) > 1 else owner
                    target.setdefault("_pins", {})[re.sub(r"\[.*", "", name)] = pin
            elif match.group("attr") and stack:
                stack[-1][2][match.group("attr")] = match.group("value").strip('"').strip()
        if stack:
            raise NetlistError(f"{path}: unbalanced braces")
    if not cells:
        raise NetlistError("no cell in the Liberty files")
    return cells


# NETLIST
NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{};,.:=#])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        tokens.append((match.lastgroup, value))
    return tokens


def constant_width(text):
    if "'" not in text:
        return None
    size = text.split("'")[0]
    return int(size) if size else 32


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}            # name -> direction
        self.ranges = {}           # bus name -> list of bit indices, most significant first
        self.instances = []        # (cell, name, {pin: [bits]})
        self.aliases = []          # (bit, bit) of assign statements


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("the netlist ends inside a statement")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' near {self.context()}")
        self.index += 1
        return token

    def context(self):
        return " ".join(value for _, value in self.tokens[max(0, self.index - 6):self.index + 6])

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range_bits(self):
        self.take("[")
        high = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        else:
            low = high
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self, module):
        """The bits of an expression, most significant first; constants are '<const>'."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            width = constant_width(value)
            if width is None:
                raise NetlistError(f"unsized number {value} near {self.context()}")
            return ["<const>"] * width
        if kind in ("word", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                return [f"{value}[{bit}]" for bit in self.range_bits()]
            if value in module.ranges:
                return [f"{value}[{bit}]" for bit in module.ranges[value]]
            return [value]
        raise NetlistError(f"cannot read an expression near {self.context()}")

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        self.take(";")
        while True:
            kind, value = self.peek()
            if value is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("word", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"cannot read a statement near {self.context()}")

    def declaration(self, module):
        direction = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            bits = self.range_bits()
        while True:
            name = self.take()[1]
            if bits is not None:
                module.ranges[name] = bits
            if direction in ("input", "output", "inout"):
                module.ports[name] = direction
            value = self.take()[1]
            if value == ";":
                return
            if value != ",":
                raise NetlistError(f"cannot read a declaration near {self.context()}")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"an assign of {len(right)} bits to {len(left)} near {self.context()}")
        module.aliases += list(zip(left, right))

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise NetlistError(f"a parameterized instance of {cell}: the netlist is not flat")
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"a connection by position in {name}")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    parser = Parser(tokenize(text))
    modules = []
    while parser.peek()[1] is not None:
        if parser.peek()[1] != "module":
            raise NetlistError(f"text outside a module near {parser.context()}")
        modules.append(parser.module())
    with_cells = [module for module in modules if module.instances]
    if len(with_cells) != 1:
        names = ", ".join(module.name for module in with_cells) or "none"
        raise NetlistError(f"a flat netlist has one module with cells, this one has {names}")
    defined = {module.name for module in modules}
    top = with_cells[0]
    inner = sorted({cell for cell, _, _ in top.instances if cell in defined})
    if inner:
        raise NetlistError(f"the netlist instantiates its own modules ({', '.join(inner[:5])}): it is not flat")
    return top


# CLOCK TREES
def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def short(cell):
    return cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else cell


def is_buffer(pins):
    inputs = [name for name, (direction, _, _) in pins.items() if direction == "input"]
    outputs = [(name, function) for name, (direction, _, function) in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = re.sub(r"[\s()]", "", outputs[0][1])
    return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'")


def trace(module, cells, roots):
    """Walk every clock tree from the roots and the gate outputs."""
    # A net joined by assign statements is one net.
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in module.aliases:
        parent[find(left)] = find(right)

    loads = defaultdict(list)
    drivers = {}
    tied = set()
    flops = {}
    gates = {}
    srams = []
    physical = 0
    for cell, name, pins in module.instances:
        library = cells.get(cell)
        if library is None:
            signal = [pin for pin, bits in pins.items() if bits and pin not in POWER_PINS]
            if signal:
                raise NetlistError(f"{name}: cell {cell} is in no Liberty file")
            physical += 1
            continue
        for pin, bits in pins.items():
            if pin not in library:
                raise NetlistError(f"{name}: cell {cell} has no pin {pin}")
            direction, _, function = library[pin]
            for bit in bits:
                if bit == "<const>":
                    continue
                net = find(bit)
                if direction == "output":
                    drivers[net] = (name, pin)
                    if function in ("0", "1"):
                        tied.add(net)
                elif direction in ("input", "inout"):
                    loads[net].append((cell, name, pin))
        kind = short(cell)
        if cell.startswith(CELL_PREFIX) and "df" in kind:
            clock_pins = [pin for pin, (_, clock, _) in library.items() if clock]
            if len(clock_pins) != 1 or not pins.get(clock_pins[0]):
                raise NetlistError(f"{name}: flop {cell} has no single connected clock pin")
            flops[name] = None
        elif cell.startswith(CELL_PREFIX) and GATE_CELL.match(kind):
            if len(pins.get("CLK", [])) != 1 or len(pins.get("GCLK", [])) != 1:
                raise NetlistError(f"{name}: gate {cell} has no CLK or GCLK")
            gates[name] = dict(cell=cell, output=find(pins["GCLK"][0]), fed_by=None, flops=0, srams=0,
                               buffers=[], others=[])
        elif cell.startswith(SRAM_PREFIX):
            for pin, (_, clock, _) in library.items():
                if clock:
                    bits = pins.get(pin, [])
                    srams.append((name, pin, find(bits[0]) if bits and bits[0] != "<const>" else "<const>"))

    for port in roots:
        if module.ports.get(port) != "input":
            raise NetlistError(f"the netlist has no input port {port}")
    trees = {port: dict(cell="", output=find(port), fed_by=None, flops=0, srams=0, buffers=[], others=[])
             for port in roots}
    trees.update(gates)

    connections = {name: pins for _, name, pins in module.instances}
    sram_owner = {}
    for owner, tree in trees.items():
        queue = deque([tree["output"]])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin in loads.get(net, []):
                library = cells[cell]
                kind = short(cell)
                if name in gates and pin == "CLK":
                    if gates[name]["fed_by"] is not None:
                        raise NetlistError(f"gate {name} is reached from {gates[name]['fed_by']} and {owner}")
                    gates[name]["fed_by"] = owner
                elif name in flops and library[pin][1]:
                    if flops[name] is not None:
                        raise NetlistError(f"flop {name} is reached from {flops[name]} and {owner}")
                    flops[name] = owner
                    tree["flops"] += 1
                elif cell.startswith(SRAM_PREFIX) and library[pin][1]:
                    if (name, pin) in sram_owner:
                        raise NetlistError(f"SRAM pin {name}.{pin} is reached from {sram_owner[(name, pin)]} and {owner}")
                    sram_owner[(name, pin)] = owner
                    tree["srams"] += 1
                elif name not in gates and name not in flops and is_buffer(library):
                    tree["buffers"].append(name)
                    output = next(pin for pin, (direction, _, _) in library.items() if direction == "output")
                    queue.extend(find(bit) for bit in connections[name].get(output, []) if bit != "<const>")
                else:
                    tree["others"].append(f"{name}.{pin} ({kind})")
    return trees, flops, srams, sram_owner, tied, drivers, physical


def clock_of(trees, owner):
    seen = set()
    while trees[owner]["fed_by"] is not None and owner not in seen:
        seen.add(owner)
        owner = trees[owner]["fed_by"]
    return owner if trees[owner]["cell"] == "" else "none"


def inner_flops(trees, owner, memo):
    if owner not in memo:
        memo[owner] = trees[owner]["flops"] + sum(inner_flops(trees, child, memo) for child, tree in trees.items()
                                                  if tree["fed_by"] == owner)
    return memo[owner]


def unit_of(name):
    if SPARE_FLOP.match(name):
        return "spares"
    return name.split(".", 1)[0] if "." in name else "top level"


def unit_rows(flops, roots):
    """Flops of every unit on each free-running clock and behind gates."""
    counts = defaultdict(lambda: defaultdict(int))
    for name, owner in flops.items():
        column = owner if owner in roots else "gated"
        counts[unit_of(name)][column] += 1
        counts["all"][column] += 1

    def ungated(unit):
        return sum(counts[unit][root] for root in roots)

    units = sorted((unit for unit in counts if unit != "all"), key=lambda unit: (-ungated(unit), natural_key(unit)))
    rows = []
    for unit in units + ["all"]:
        total = sum(counts[unit].values())
        rows.append([unit, str(total)] + [str(counts[unit][root]) for root in roots]
                    + [str(counts[unit]["gated"]), str(ungated(unit)), f"{100.0 * ungated(unit) / total:.1f}%"])
    header = ["unit", "flops"] + [f"on {root}" for root in roots] + ["behind a gate", "behind no gate", "share"]
    return header, rows


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"



def write_tables(header, body, table_path, rst_path):
    """Writes a table as tab-separated text and as RST, and prints the RST."""
    with open(table_path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        handle.writelines("\t".join(row) + "\n" for row in body)
    with open(rst_path, "w") as handle:
        handle.write(rst_table(header, body))
    print(rst_table(header, body), end="")

def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat synthesized or routed netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells and SRAMs")
    parser.add_argument("--clock", action="append", default=None, help="free-running clock port (clk, pclk)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    roots = args.clock or ["clk", "pclk"]

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    table_path = os.path.join(args.out, "gate_flops.txt")
    rst_path = os.path.join(args.out, "gate_flops.rst")
    units_path = os.path.join(args.out, "gate_flops_units.txt")
    units_rst_path = os.path.join(args.out, "gate_flops_units.rst")
    cells_path = os.path.join(args.out, "gate_flops_cells.txt")
    for path in (table_path, rst_path, units_path, units_rst_path, cells_path):
        if os.path.exists(path):
            os.remove(path)

    def fail(problems):
        for problem in problems[:20]:
            print(f"gate_flops: {problem}")
        if len(problems) > 20:
            print(f"gate_flops: {len(problems) - 20} more problems")
        print(f"gate_flops: FAIL on {args.netlist} in {time.time() - started:.1f} s")
        return 1

    try:
        cells = read_liberty(args.liberty)
        module = read_netlist(args.netlist)
        trees, flops, srams, sram_owner, tied, drivers, physical = trace(module, cells, roots)
    except NetlistError as error:
        return fail([str(error)])

    # CHECKS
    problems = []
    gates = [name for name, tree in trees.items() if tree["cell"]]
    if not gates:
        problems.append("no clock gate cell in the netlist")
    if not flops:
        problems.append("no flop in the netlist")
    for name in gates:
        if clock_of(trees, name) == "none":
            problems.append(f"gate {name}: its CLK is reached from no clock port through buffers and gates")
    loose = sorted((name for name, owner in flops.items() if owner is None), key=natural_key)
    for name in loose[:10]:
        problems.append(f"flop {name} is reached from no clock port or gate")
    if len(loose) > 10:
        problems.append(f"{len(loose) - 10} more flops are reached from no clock port or gate")
    counted = sum(tree["flops"] for tree in trees.values())
    if counted != len(flops):
        problems.append(f"{counted} flops behind the clocks and gates against {len(flops)} in the netlist")
    sram_tied = 0
    for name, pin, net in srams:
        if (name, pin) in sram_owner:
            continue
        if net == "<const>" or net in tied:
            sram_tied += 1
        else:
            driver = drivers.get(net)
            source = f"{driver[0]}.{driver[1]}" if driver else "nothing"
            problems.append(f"SRAM clock pin {name}.{pin} is neither reached nor tied (driven by {source})")
    if problems:
        return fail(problems)

    # TABLES
    memo = {}
    header = ("clock tree", "cell", "clock", "fed by", "flops", "with inner gates", "SRAM clock pins",
              "buffers", "other loads")
    body = []
    for name in roots + sorted(gates, key=natural_key):
        tree = trees[name]
        body.append((name, short(tree["cell"]) if tree["cell"] else "port", clock_of(trees, name),
                     tree["fed_by"] or "-", str(tree["flops"]), str(inner_flops(trees, name, memo)),
                     str(tree["srams"]), str(len(tree["buffers"])), str(len(tree["others"]))))
    write_tables(header, body, table_path, rst_path)

    # FLOPS BY UNIT
    header, body = unit_rows(flops, roots)
    write_tables(header, body, units_path, units_rst_path)

    # EVERY FLOP, GATE AND TREE BUFFER
    listed = [(name, "flop", owner) for name, owner in flops.items()]
    listed += [(name, "gate", trees[name]["fed_by"]) for name in gates]
    listed += [(name, "buffer", owner) for owner, tree in trees.items() for name in tree["buffers"]]
    with open(cells_path, "w") as handle:
        handle.write("instance\tkind\tunit\tclock tree\tclock\n")
        for name, kind, owner in sorted(listed, key=lambda item: natural_key(item[0])):
            handle.write(f"{name}\t{kind}\t{unit_of(name)}\t{owner}\t{clock_of(trees, owner)}\n")
    for name, tree in trees.items():
        for load in tree["others"][:5]:
            print(f"gate_flops: other load on {name}: {load}")
    on_ports = sum(trees[port]["flops"] for port in roots)
    print(f"gate_flops: {counted - on_ports} flops behind {len(gates)} gates and {on_ports} on "
          f"{' and '.join(roots)} make the netlist's {len(flops)}")
    print(f"gate_flops: {len(sram_owner)} SRAM clock pins reached and {sram_tied} tied, of {len(srams)}")
    print(f"gate_flops: PASS on {args.netlist} ({len(module.instances)} instances, {physical} without "
          f"Liberty), in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
