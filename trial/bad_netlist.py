#!/usr/bin/env python3
"""Write a copy of the spare flop trial's netlist with one pin moved or one
gate swapped, as a bad input that a check of the trial must refuse."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from check_scan import ScanError, read_netlist

REPEATER = re.compile(r"__(clk)?(buf|inv|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")
SWAPPABLE = re.compile(r"^(\w+__)(and2|or2|nand2|nor2)(_\d+)$")
OPPOSITE = {"and2": "or2", "or2": "and2", "nand2": "nor2", "nor2": "nand2"}
DRIVING = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}

# The equivalence holds these at constants, so a path from them is no path.
HELD = {"scan_en", "test_mode"}

CASES = {
    "gated": "the taken flop's CLK on a clk leaf behind a control unit clock gate",
    "pclk": "the taken flop's CLK on a leaf of the pclk tree",
    "gate_open": "the spare clock gate's GATE on its cluster tie's HI net",
    "swapped_gate": "the two-input gate at the D pin of an output port's register swapped",
}


def written(name):
    return name if PLAIN.match(name) else f"\\{name} "


def leaves(cells, root):
    """Nets below root through buffers, inverters and delay cells that drive
    register clock pins and no further tree cell."""
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    found = []
    nets = [root]
    for net in nets:
        registers = [name for name, pin in loads[net] if pin == "CLK" and "Q" in cells[name][1]]
        onward = [cells[name][1].get("X") or cells[name][1].get("Y")
                  for name, pin in loads[net] if REPEATER.search(cells[name][0]) and pin == "A"]
        nets.extend(net for net in onward if net and net not in nets)
        if registers and not onward and net != root:
            found.append((net, sorted(registers)))
    return sorted(found)


def move_pin(text, instance, pin, net):
    """Put one pin of one instance on another net, in the netlist's text."""
    start = re.search(r"(?m)^\s*\S+\s+" + re.escape(written(instance)) + r"\s*\(", text)
    if not start:
        raise ScanError(f"no instance {instance}")
    end = text.index(");", start.end())
    statement = text[start.start():end]
    moved, count = re.subn(r"\." + pin + r"\((?:\\\S+\s|[^()])*\)", f".{pin}({written(net)})", statement)
    if count != 1:
        raise ScanError(f"{instance} has {count} {pin} connections")
    return text[:start.start()] + moved + text[end:]


def ports(text, top, direction):
    """Bit names of the top's ports of one direction."""
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S).group(1)
    names = []
    for high, low, name in re.findall(r"(?m)^\s*%s\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;" % direction, body):
        if high:
            names.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            names.append(name)
    return sorted(names)


def swap_candidates(cells, resolve, outputs, inputs):
    """(input depth, port, gate, register) for each output port whose register
    has a swappable gate at its D pin. The depth counts the logic cells from
    the gate's inputs back to the nearest input port, buffers and inverters
    not counted, and stops at registers and macros."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in DRIVING or pin.startswith("dout"):
                drivers[net] = name
    sources = {resolve(port) for port in inputs}

    def through_repeaters(net):
        while net in drivers and REPEATER.search(cells[drivers[net]][0]):
            net = cells[drivers[net]][1]["A"]
        return net

    def input_depth(gate):
        level = [(net, 0) for pin, net in cells[gate][1].items() if pin in ("A", "B")]
        seen = set()
        while level:
            net, depth = level.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if net in sources:
                return depth
            cell = drivers.get(net)
            if cell is None or "CLK" in cells[cell][1] or not any(p in DRIVING for p in cells[cell][1]):
                continue
            step = 0 if REPEATER.search(cells[cell][0]) else 1
            level.extend((pin_net, depth + step) for pin, pin_net in cells[cell][1].items()
                         if pin not in DRIVING)
            level.sort(key=lambda item: item[1])
        return None

    found = []
    for port in outputs:
        register = drivers.get(through_repeaters(resolve(port)))
        if register is None or "CLK" not in cells[register][1] or "D" not in cells[register][1]:
            continue
        gate = drivers.get(cells[register][1]["D"])
        if gate is None or not SWAPPABLE.match(cells[gate][0]):
            continue
        depth = input_depth(gate)
        if depth is not None:
            found.append((depth, port, gate, register))
    return sorted(found)


def swap_master(text, instance, master):
    """Give one instance another master, in the netlist's text."""
    start = re.search(r"(?m)^(\s*)\S+(\s+" + re.escape(written(instance)) + r"\s*\()", text)
    if not start:
        raise ScanError(f"no instance {instance}")
    return text[:start.start()] + start.group(1) + master + start.group(2) + text[start.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--netlist", required=True, help="the trial's netlist")
    parser.add_argument("--record", required=True, help="the edit's spare_flop.txt")
    parser.add_argument("--top", default="puffin_vld")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.record) as handle:
            record = {line.split()[0]: line.split()[1:] for line in handle if line.strip()}
        flop, cluster = record["flop"][0], record["cluster"][0]
        with open(args.netlist) as handle:
            text = handle.read()
        cells, resolve = read_netlist(args.netlist, args.top)

        gates = sorted(name for name, (master, _) in cells.items()
                       if CLOCK_GATE.search(master) and name.startswith("u_ctl."))
        gated = [item for gate in gates for item in leaves(cells, cells[gate][1]["GCLK"])]
        if args.case == "gated":
            instance, pin, net = flop, "CLK", gated[0][0]
        elif args.case == "pclk":
            instance, pin, net = flop, "CLK", leaves(cells, "pclk")[0][0]
        elif args.case == "gate_open":
            instance, pin, net = "clk_spare_gate", "GATE", f"spare_{cluster}_tie_hi"

        # The gate nearest the input ports is taken, so that the checker finds
        # the difference at the port in a short search. A control unit register
        # moved to the clk leaf gave no answer in 3,600 s.
        if args.case == "swapped_gate":
            outputs = [port for port in ports(text, args.top, "output") if not port.startswith("scan_out")]
            inputs = [port for port in ports(text, args.top, "input") if port not in HELD]
            candidates = swap_candidates(cells, resolve, outputs, inputs)
            if not candidates:
                raise ScanError("no output port's register has a two-input gate of a swapped pair at its D pin")
            depth, port, instance, register = candidates[0]
            master = cells[instance][0]
            prefix, function, size = SWAPPABLE.match(master).groups()
            swapped = prefix + OPPOSITE[function] + size
            text = swap_master(text, instance, swapped)
            change = f"{instance} {master} to {swapped}, at {register}/D for {port}, input depth {depth}"
        else:
            text = move_pin(text, instance, pin, net)
            change = f"{instance}/{pin} to {net}"
    except (OSError, KeyError, IndexError, AttributeError, ScanError) as error:
        sys.exit(f"bad_netlist: {args.case}: {error!r}")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"bad_netlist: {args.case}: {CASES[args.case]}: {change}")


if __name__ == "__main__":
    main()
