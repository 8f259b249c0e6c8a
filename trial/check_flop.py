#!/usr/bin/env python3
"""Check the spare flop trial's netlist against its base: the taken flop on a
leaf of the free-running clk tree, and every other connection held."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import gate_flops
from check_scan import ScanError, read_netlist

REPEATER = re.compile(r"__(clk)?(buf|bufbuf|bufinv|inv|invlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(clk)?(inv|invlp|bufinv)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def read_record(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                record[words[0]] = words[1:]
    for key in ("flop", "cluster", "spare_net", "leaf"):
        if not record.get(key):
            raise ScanError(f"{path}: no '{key}' line")
    return record


def connections(cells):
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return drivers, loads


def clk_tree(cells, loads):
    """Nets reached from the clk port through buffers, inverters and delay
    cells, each with its count of inverters mod 2."""
    parity = {"clk": 0}
    nets = ["clk"]
    for net in nets:
        for name, pin in loads[net]:
            master, pins = cells[name]
            output = pins.get("X") or pins.get("Y")
            if REPEATER.search(master) and output and output not in parity:
                parity[output] = (parity[net] + bool(INVERTER.search(master))) % 2
                nets.append(output)
    return parity


def end_pins(cells, loads, net):
    """Input pins that a net reaches through buffers, inverters and delay cells."""
    found = []
    for name, pin in loads[net]:
        master, pins = cells[name]
        output = pins.get("X") or pins.get("Y")
        if REPEATER.search(master) and output:
            found.extend(end_pins(cells, loads, output))
        else:
            found.append((name, pin))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the trial's netlist")
    parser.add_argument("--base", required=True, help="the base netlist")
    parser.add_argument("--record", required=True, help="the edit's spare_flop.txt")
    parser.add_argument("--plan", required=True, help="spares.txt of the base")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells and SRAMs")
    parser.add_argument("--top", default="puffin_vld")
    args = parser.parse_args()

    try:
        record = read_record(args.record)
        cells, _ = read_netlist(args.netlist, args.top)
        base, _ = read_netlist(args.base, args.top)
        with open(args.plan) as handle:
            plan = {words[4]: (words[0], words[1]) for words in map(str.split, handle) if len(words) == 6}
        # The clock trace of make gate-flops gives every flop's owner: the
        # clock port or the clock gate whose tree reaches its clock pin
        # through buffers and inverters alone.
        library = gate_flops.read_liberty(args.liberty)
        trees, owners = gate_flops.trace(gate_flops.read_netlist(args.netlist), library, ["clk", "pclk"])[:2]
    except (OSError, ScanError, ValueError, gate_flops.NetlistError) as error:
        print(f"check_flop: FAIL: {error}")
        return 1

    flop = record["flop"][0]
    cluster = record["cluster"][0]
    leaf = record["leaf"][0]
    faults = []

    # THE TAKEN FLOP
    if plan.get(flop, ("", ""))[0] != cluster or plan[flop][1] == "apb" or "_flop_" not in flop:
        faults.append(f"{flop} is not a clk spare flop of cluster {cluster} in the plan")
    if flop not in cells or flop not in base:
        print(f"check_flop: FAIL: {flop} is not in both netlists")
        return 1
    pins = cells[flop][1]
    drivers, loads = connections(cells)
    tree = clk_tree(cells, loads)
    clock = pins.get("CLK")
    driver = drivers.get(clock)
    owner = owners.get(flop)
    if owner != "clk":
        if owner in trees and trees[owner]["cell"]:
            faults.append(f"{flop}/CLK is on {clock}, behind the clock gate {owner} "
                          f"({gate_flops.short(trees[owner]['cell'])}, fed from "
                          f"{gate_flops.clock_of(trees, owner)}), not on the free-running clk tree")
        else:
            faults.append(f"{flop}/CLK is on {clock}, which the clock trace reaches from {owner or 'no clock port'}, "
                          f"not from clk")
    elif clock == "clk":
        faults.append(f"{flop}/CLK is on the clk port net, which is no leaf")
    elif clock not in tree:
        faults.append(f"{flop}/CLK is on {clock}, which the buffer walk from clk does not reach")
    elif tree[clock]:
        faults.append(f"{flop}/CLK is on {clock}, which has the phase of clk inverted")
    elif any(REPEATER.search(cells[name][0]) for name, _ in loads[clock]):
        faults.append(f"{flop}/CLK is on {clock}, which is no leaf: it drives further buffers or inverters")
    if clock != leaf:
        faults.append(f"{flop}/CLK is on {clock}, not on the leaf {leaf} that the edit chose")

    # FUNCTION-NEUTRAL
    if pins.get("D") != f"spare_{cluster}_tie_lo" or pins.get("RESET_B") != f"spare_{cluster}_tie_hi":
        faults.append(f"{flop} has D on {pins.get('D')} and RESET_B on {pins.get('RESET_B')}, "
                      f"not on spare_{cluster}_tie_lo and spare_{cluster}_tie_hi")
    q_loads = end_pins(cells, loads, pins.get("Q"))
    if len(q_loads) != 1 or q_loads[0][1] != "SCD":
        faults.append(f"{flop}/Q reaches {', '.join(f'{name}/{pin}' for name, pin in q_loads) or 'nothing'}, "
                      f"not one scan input")

    # EVERYTHING ELSE HELD
    changed = []
    for name in sorted(set(base) | set(cells)):
        if name not in cells or name not in base:
            changed.append(f"{name} is in one netlist only")
            continue
        old_master, old_pins = base[name]
        new_master, new_pins = cells[name]
        if old_master != new_master:
            changed.append(f"{name} is a {new_master}, was a {old_master}")
        for pin in sorted(set(old_pins) | set(new_pins)):
            if (name, pin) == (flop, "CLK"):
                continue
            if old_pins.get(pin) != new_pins.get(pin):
                changed.append(f"{name}/{pin} is on {new_pins.get(pin)}, was on {old_pins.get(pin)}")
    faults.extend(changed[:10])
    if len(changed) > 10:
        faults.append(f"and {len(changed) - 10} more changed connections")
    if base[flop][1].get("CLK") != record["spare_net"][0]:
        faults.append(f"{flop}/CLK was on {base[flop][1].get('CLK')} in the base, not on {record['spare_net'][0]}")

    print(f"check_flop: {flop} of cluster {cluster}: CLK from {base[flop][1].get('CLK')} to {clock} "
          f"(driver {driver}, {len(loads[clock])} loads, clock trace {owner or 'none'}), {len(cells)} cells compared")
    for fault in faults:
        print(f"check_flop: {fault}")
    if faults:
        print(f"check_flop: FAIL, {len(faults)} faults")
        return 1
    print("check_flop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
