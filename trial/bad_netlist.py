#!/usr/bin/env python3
"""Write a copy of the spare flop trial's netlist with one pin moved, as a bad
input that a check of the trial must refuse."""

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

CASES = {
    "gated": "the taken flop's CLK on a clk leaf behind a control unit clock gate",
    "pclk": "the taken flop's CLK on a leaf of the pclk tree",
    "gate_open": "the spare clock gate's GATE on its cluster tie's HI net",
    "design_flop": "a control unit register behind a clock gate moved to the chosen clk leaf",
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
        flop, cluster, leaf = record["flop"][0], record["cluster"][0], record["leaf"][0]
        with open(args.netlist) as handle:
            text = handle.read()
        cells, _ = read_netlist(args.netlist, args.top)

        gates = sorted(name for name, (master, _) in cells.items()
                       if CLOCK_GATE.search(master) and name.startswith("u_ctl."))
        gated = [item for gate in gates for item in leaves(cells, cells[gate][1]["GCLK"])]
        if args.case == "gated":
            instance, pin, net = flop, "CLK", gated[0][0]
        elif args.case == "pclk":
            instance, pin, net = flop, "CLK", leaves(cells, "pclk")[0][0]
        elif args.case == "gate_open":
            instance, pin, net = "clk_spare_gate", "GATE", f"spare_{cluster}_tie_hi"
        else:
            registers = [name for net, names in gated for name in names if name.startswith("u_ctl.")]
            instance, pin, net = registers[0], "CLK", leaf
        text = move_pin(text, instance, pin, net)
    except (OSError, KeyError, IndexError, ScanError) as error:
        sys.exit(f"bad_netlist: {args.case}: {error!r}")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"bad_netlist: {args.case}: {CASES[args.case]}: {instance}/{pin} to {net}")


if __name__ == "__main__":
    main()
