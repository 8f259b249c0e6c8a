#!/usr/bin/env python3
"""Fan-in cones of the release 1.3 changes, from the patched synthesis.

Writes a Tcl file of edits for the layout ECO: the cells to create, the pin
each of their inputs joins, and the pins of the released layout that move to
a new driver.
"""

import argparse
import re
import sys

# CHANGED LOGIC
# New registers and the registers and gate enable whose input function changed.
NEW_REGISTERS = ["u_bpl/decoded[0]", "u_bpl/decoded[1]", "u_bpl/decoded[2]"]
CHANGED_REGISTERS = ["u_bpl/flag_error", "u_apb/prdata[0]"]
CHANGED_PINS = [("u_bpl.u_gate.u_cell", "GATE")]

# Pins of the new registers that the layout connects itself: the clock to the
# gated leaf of the raw markers, and the scan pins to a chain.
OWN_PINS = {"CLK", "SCD", "SCE"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\((\\\S+\s|[^()\s]+)\s*\)")


def read_liberty(path):
    """Output pins of each cell, and the cells that hold state."""
    outputs = {}
    state = set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                outputs[cell] = set()
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                state.add(cell)
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            if pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs, state


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances with their masters and pin nets, and the top inputs."""
    with open(path) as handle:
        text = handle.read()
    ports = set()
    for kind, rest in re.findall(r"^\s*(input)\s+([^;]+);", text, re.M):
        found = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest.strip())
        if found:
            high, low, name = int(found.group(1)), int(found.group(2)), found.group(3)
            for bit in range(low, high + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(rest.strip())
    instances = {}
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        found = INSTANCE.match(lines[index])
        if not found or found.group(1) in ("module", "input", "output", "wire"):
            index += 1
            continue
        master, name = found.group(1), unescape(found.group(2))
        body = []
        index += 1
        while not lines[index].strip().startswith(");"):
            body.append(lines[index])
            index += 1
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall("\n".join(body) + " ")}
        instances[name] = (master, pins)
        index += 1
    return instances, ports


def read_registers(path):
    """Instance of each register by source name, and how it was mapped."""
    table = {}
    mapping = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                table[fields[0]] = fields[2]
                mapping[fields[0]] = tuple(fields[3:])
    return table, mapping


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="its register table")
    parser.add_argument("--released-registers", required=True, help="register table of the released synthesis")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, state = read_liberty(args.liberty)
    instances, ports = read_netlist(args.netlist)
    registers, mapping = read_registers(args.registers)
    released, released_mapping = read_registers(args.released_registers)

    # Released instance of each register of the patched netlist. A register
    # mapped otherwise there (another gate, polarity or pin) is not matched.
    released_name = {}
    for source, name in registers.items():
        if source in released and mapping[source] == released_mapping[source]:
            released_name[name] = released[source]
    for source in NEW_REGISTERS + CHANGED_REGISTERS:
        if source not in registers:
            sys.exit(f"flag cones: no register {source} in the patched netlist")
    for source in CHANGED_REGISTERS:
        if source not in released:
            sys.exit(f"flag cones: no register {source} in the released netlist")

    def is_leaf(master):
        return master in state or master not in outputs

    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if master in outputs and pin in outputs[master]:
                drivers[net] = (name, pin)
            elif master not in outputs and pin.startswith("dout"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    new_names = {registers[source] for source in NEW_REGISTERS}
    changed_inputs = {(registers[source], "D") for source in CHANGED_REGISTERS}
    changed_inputs |= set(CHANGED_PINS)
    changed_inputs |= {(name, pin) for name in new_names for pin in instances[name][1]
                       if pin not in outputs[instances[name][0]] and pin not in OWN_PINS}

    # A net that feeds an unchanged input of a register, gate or macro of the
    # released layout carries the same function there, so the cone stops at
    # that pin's net.
    def anchors(net):
        found = []
        for name, pin in loads.get(net, []):
            if name not in released_name or (name, pin) in changed_inputs:
                continue
            found.append((released_name[name], pin))
        return sorted(found)

    cells = []
    cell_of = {}
    net_of = {}
    sources = {}

    def source(net):
        if net in sources:
            return sources[net]
        if net in ports:
            sources[net] = ("port", net)
            return sources[net]
        if net not in drivers:
            sys.exit(f"flag cones: net {net} has no driver")
        name, pin = drivers[net]
        master = instances[name][0]
        if name in new_names:
            sources[net] = ("new", name, pin)
            return sources[net]
        if is_leaf(master):
            if master in state and name not in released_name:
                sys.exit(f"flag cones: register {name} is not matched in the released netlist")
            sources[net] = ("pin", released_name.get(name, name), pin)
            return sources[net]
        found = anchors(net)
        if found:
            sources[net] = ("anchor", found)
            return sources[net]
        copy(name)
        sources[net] = ("net", net_of[net])
        return sources[net]

    def copy(name):
        if name in cell_of:
            return
        master, pins = instances[name]
        cell = f"flag_eco_cell_{len(cells)}"
        cell_of[name] = cell
        entry = {"name": cell, "master": master, "from": name, "inputs": {}, "output": None}
        cells.append(entry)
        for pin, net in pins.items():
            if pin in outputs[master]:
                net_of[net] = f"flag_eco_net_{len(net_of)}"
                entry["output"] = (pin, net_of[net])
        for pin, net in sorted(pins.items()):
            if pin not in outputs[master]:
                entry["inputs"][pin] = source(net)

    targets = []
    for name, pin in sorted(changed_inputs):
        net = instances[name][1][pin]
        layout = name if name in new_names else released_name.get(name, name)
        targets.append((layout, pin, source(net)))

    # EDITS
    def tcl_source(item):
        kind = item[0]
        if kind == "port":
            return f"port {tcl_word(item[1])}"
        if kind == "net":
            return f"net {item[1]}"
        if kind in ("pin", "new"):
            return f"pin {tcl_word(layout_name(item[1]))} {item[2]}"
        pairs = " ".join(f"{tcl_word(layout_name(name))} {pin}" for name, pin in item[1])
        return f"anchor {{{pairs}}}"

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by eco/flag_cones.py from {args.netlist}\n")
        handle.write("set flag_new_registers {\n")
        for source_name in NEW_REGISTERS:
            name = registers[source_name]
            handle.write(f"    {tcl_word(layout_name(name))} {instances[name][0]}\n")
        handle.write("}\n")
        handle.write("set flag_cells {\n")
        for entry in cells:
            pin, net = entry["output"]
            handle.write(f"    {entry['name']} {entry['master']} {pin} {net} {tcl_word(layout_name(entry['from']))}\n")
        handle.write("}\n")
        handle.write("set flag_inputs {\n")
        for entry in cells:
            for pin, item in entry["inputs"].items():
                handle.write(f"    {entry['name']} {pin} {{{tcl_source(item)}}}\n")
        handle.write("}\n")
        handle.write("set flag_targets {\n")
        for layout, pin, item in targets:
            handle.write(f"    {tcl_word(layout_name(layout))} {pin} {{{tcl_source(item)}}}\n")
        handle.write("}\n")
    print(f"flag cones: {len(cells)} cells for {len(targets)} pins")
    kinds = {}
    for entry in cells:
        kinds[entry["master"]] = kinds.get(entry["master"], 0) + 1
    for master in sorted(kinds):
        print(f"flag cones: {kinds[master]:3d} {master}")


if __name__ == "__main__":
    main()
