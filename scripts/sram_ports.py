#!/usr/bin/env python3
"""Copy a flat netlist with every SRAM macro cut out and its ports brought to the top, each input masked by its port's clock enable."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+(?:\s|$)|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bB][01]|[{},]")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)


class Refused(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """Gives for each cell its pins, with direction, function, clock flags, the clocks of
    their timing arcs and bus widths, and whether the cell is a memory or a clock gate."""
    cells = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = None
        port = None
        for line in text.split("\n"):
            group = re.match(r"\s*(\w+)\s*\((.*?)\)\s*\{", line)
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if group:
                kind, name = group.group(1), group.group(2).split(",")[0].strip().strip('"')
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "memory": False, "gate": False})
                elif cell is not None and kind == "memory" and len(stack) == 2:
                    cell["memory"] = True
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 2:
                    port = cell["pins"].setdefault(name, {"direction": "", "function": "", "clock": False,
                                                          "related": set(), "width": 1, "role": ""})
                elif port is not None and kind == "pin":
                    bits = re.match(r".*\[(\d+):(\d+)\]$", name)
                    if bits:
                        port["width"] = abs(int(bits.group(1)) - int(bits.group(2))) + 1
                stack.append(kind)
            elif attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["gate"] = value
                elif port is not None:
                    if key == "direction":
                        port["direction"] = value
                    elif key == "function" and stack[-1] in ("pin", "bus"):
                        port["function"] = value
                    elif key == "clock" and value == "true":
                        port["clock"] = True
                    elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                        port["role"] = key[len("clock_gate_"):-len("_pin")]
                    elif key == "related_pin" and "timing" in stack:
                        port["related"].add(value)
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind in ("pin", "bus") and len(stack) == 2:
                        port = None
                    elif kind == "cell":
                        cell = None
            if line.count("{") > 1 or (line.count("{") == 1 and not group):
                raise Refused(f"{path}: cannot read the line '{line.strip()}'")
    return cells


# NETLIST
def net_name(token):
    """An escaped name keeps the space that ends it, a plain one loses every space."""
    token = token.strip()
    return token + " " if token.startswith("\\") else re.sub(r"\s", "", token)


def bits(expression, widths):
    """The nets of a connection, most significant first."""
    tokens = TOKEN.findall(expression)
    if "".join(tokens).replace(" ", "") != re.sub(r"\s", "", expression):
        raise Refused(f"cannot read the connection '{expression}'")
    nets = [net_name(token) for token in tokens if token not in "{},"]
    if len(nets) == 1 and nets[0] in widths:
        high, low = widths[nets[0]]
        step = -1 if high >= low else 1
        return [f"{nets[0]}[{index}]" for index in range(high, low + step, step)]
    return nets


def read_netlist(text, top, cells):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise Refused(f"no module {top}")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise Refused("the netlist holds more than one module, not a flat netlist")
    widths = {}
    directions = {}
    for kind, high, low, name in DECLARATION.findall(text):
        name = net_name(name)
        if high:
            widths[name] = (int(high), int(low))
        directions[name] = kind
    instances = []
    for match in INSTANCE.finditer(text, header.end()):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell not in cells:
            raise Refused(f"{name} is of the cell {cell}, which no library holds")
        pins = {pin: bits(expression, widths) for pin, expression in CONNECTION.findall(body + ",")}
        instances.append({"cell": cell, "name": name, "pins": pins, "span": match.span()})
    return header, widths, directions, instances


def bit_names(name, widths):
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


# CLOCK ENABLES
def drivers_of(instances, cells):
    drivers = {}
    for instance in instances:
        for pin, nets in instance["pins"].items():
            if cells[instance["cell"]]["pins"].get(pin, {}).get("direction") == "output":
                for net in nets:
                    drivers[net] = (instance, pin)
    return drivers


def enable_of(net, clocks, drivers, cells, seen=()):
    """The condition under which a rising edge reaches net from a root clock, and the cells on the way."""
    if net in clocks:
        return "1'b1", [net]
    if re.fullmatch(r"1'[bB][01]", net):
        return "1'b0", [net]
    if net in seen or net not in drivers:
        raise Refused(f"the clock net {net} is driven by neither a root clock, a constant, a buffer nor a clock gate")
    instance, pin = drivers[net]
    cell = cells[instance["cell"]]
    function = cell["pins"][pin]["function"].strip("() ")
    inputs = [name for name, port in cell["pins"].items() if port["direction"] == "input"]
    if function in ("0", "1"):
        return "1'b0", [instance["name"]]
    if len(inputs) == 1 and function == inputs[0]:
        return enable_of(instance["pins"][inputs[0]][0], clocks, drivers, cells, seen + (net,))
    if cell["gate"]:
        if not cell["gate"].startswith("latch_posedge"):
            raise Refused(f"the clock gate {instance['name']} is of the kind {cell['gate']}, not a latch gate of rising edges")
        roles = {port["role"]: name for name, port in cell["pins"].items() if port["role"]}
        if "clock" not in roles or "enable" not in roles:
            raise Refused(f"the clock gate {instance['name']} has no clock or enable pin in its library")
        terms = [instance["pins"][roles["enable"]][0]]
        if "test" in roles:
            terms.append(instance["pins"][roles["test"]][0])
        upstream, path = enable_of(instance["pins"][roles["clock"]][0], clocks, drivers, cells, seen + (net,))
        term = "(" + " | ".join(terms) + ")"
        if upstream == "1'b0":
            return "1'b0", [instance["name"]] + path
        return (term if upstream == "1'b1" else f"{term} & ({upstream})"), [instance["name"]] + path
    raise Refused(f"the clock net {net} is driven by {instance['name']} ({instance['cell']}), "
                  f"which is neither a buffer nor a clock gate")


# PORTS
def plain(text):
    return re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")


def ports_of(instance, cells):
    """Groups the macro's pins by the clock pin that their timing arcs name."""
    cell = cells[instance["cell"]]
    ports = {name: {"inputs": [], "outputs": []} for name, port in cell["pins"].items() if port["clock"]}
    for name, port in cell["pins"].items():
        if port["clock"] or port["direction"] not in ("input", "output"):
            continue
        related = port["related"] & set(ports)
        if len(related) != 1:
            raise Refused(f"{instance['cell']} pin {name} is timed to {sorted(port['related'])}, not to one clock pin")
        nets = instance["pins"].get(name, [])
        if nets and len(nets) != port["width"]:
            raise Refused(f"{instance['name']} pin {name} has {len(nets)} bits connected, its library gives {port['width']}")
        ports[related.pop()]["inputs" if port["direction"] == "input" else "outputs"].append(name)
    return ports


def cut(text, top, cells, clocks, prefix):
    header, widths, directions, instances = read_netlist(text, top, cells)
    drivers = drivers_of(instances, cells)
    root = {bit for clock in clocks for bit in bit_names(clock, widths) if directions.get(clock) == "input"}
    macros = [instance for instance in instances if cells[instance["cell"]]["memory"]]
    if not macros:
        raise Refused(f"{top} holds no memory macro")

    names = set()
    declarations = []
    assigns = []
    report = []

    def declare(direction, name, width):
        if name in names or name in directions:
            raise Refused(f"the port name {name} is taken")
        names.add(name)
        declarations.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")

    for instance in macros:
        for clock, port in sorted(ports_of(instance, cells).items()):
            stem = f"{prefix}{plain(instance['name'])}__{clock}"
            enable, path = enable_of(instance["pins"][clock][0], root, drivers, cells)
            declare("output", f"{stem}_enable", 1)
            assigns.append(f"  assign {stem}_enable = {enable};")
            compared = 1
            for pin in sorted(port["inputs"]):
                nets = instance["pins"].get(pin, [])
                if not nets:
                    raise Refused(f"{instance['name']} leaves its input {pin} open")
                name = f"{stem}_{pin}"
                declare("output", name, len(nets))
                for index, net in enumerate(nets):
                    target = f"{name}[{len(nets) - 1 - index}]" if len(nets) > 1 else name
                    assigns.append(f"  assign {target} = {stem}_enable & {net};")
                compared += len(nets)
            for pin in sorted(port["outputs"]):
                nets = instance["pins"].get(pin, [])
                if not nets:
                    continue
                name = f"{stem}_{pin}"
                declare("input", name, len(nets))
                for index, net in enumerate(nets):
                    if net in drivers and drivers[net][0] is not instance:
                        raise Refused(f"{instance['name']} pin {pin} drives {net}, which {drivers[net][0]['name']} drives too")
                    source = f"{name}[{len(nets) - 1 - index}]" if len(nets) > 1 else name
                    assigns.append(f"  assign {net} = {source};")
            report.append(f"{instance['name']} {clock}: enable {enable} through {' <- '.join(path)}, "
                          f"{compared} compared bits, inputs {' '.join(sorted(port['inputs'])) or 'none'}, "
                          f"free outputs {' '.join(sorted(port['outputs'])) or 'none'}")

    # Cut the macros out from the last, so the earlier spans stay valid.
    for instance in sorted(macros, key=lambda instance: instance["span"][0], reverse=True):
        start, end = instance["span"]
        text = text[:start] + text[end:]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(assigns) + "\n" + text[end:]
    text = text[:header.end()] + "\n" + "\n".join(declarations) + text[header.end():]
    ports = header.group(1).rstrip() + ", " + ", ".join(sorted(names))
    text = text[:header.start(1)] + ports + text[header.end(1):]
    return text, report, len(macros)


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro of the netlist")
    parser.add_argument("--clock", nargs="+", required=True, help="root clock ports")
    parser.add_argument("--prefix", default="sram_", help="start of the names of the new ports")
    parser.add_argument("--report", help="where the line of each port goes")
    parser.add_argument("--netlist", required=True, help="flat netlist to read")
    parser.add_argument("--out", required=True, help="netlist to write")
    args = parser.parse_args()
    try:
        cells = read_liberty(args.lib)
        with open(args.netlist) as handle:
            text, report, macros = cut(handle.read(), args.top, cells, args.clock, args.prefix)
    except (OSError, Refused) as error:
        print(f"sram_ports: FAIL: {args.netlist}: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print(f"sram_ports: {args.netlist}: {macros} macros, {len(report)} ports cut out to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
