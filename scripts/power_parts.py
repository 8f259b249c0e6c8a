#!/usr/bin/env python3
"""Split sign-off's instance power into the parts of the power recovery record."""

import argparse
import collections
import re
import sys

STORES = [
    ("top-store SRAMs", re.compile(r"^u_pred\.u_mem_top\.u_sram\d$")),
    ("FIFO SRAMs", re.compile(r"^u_scan\.u_mem_fifo\.u_sram\d$")),
    ("flag-store SRAMs", re.compile(r"^u_bpl\.u_mem\.u_sram\d$")),
]
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload\d|clk_delay_\d+$|clk_spare_delay_\d+$|clk_root_buffer$|clone_\d+_clk|pclk_tree_)")
FLOP = re.compile(r"__s?e?df[a-z]+_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+$")
APART = re.compile(r"__(tapvpwrvgnd|fill|decap|diode|conb)_\d+$")
PARTS = ["flops", "clock tree buffers", "clock gates", "top-store SRAMs", "FIFO SRAMs", "flag-store SRAMs",
         "buffers and inverters (synthesis, repair, ports, hold)", "other logic", "taps, diodes, ties"]


def part_of(name, cell):
    for part, pattern in STORES:
        if pattern.match(name):
            return part
    if CLOCK_NAME.match(name):
        return "clock tree buffers"
    if FLOP.search(cell):
        return "flops"
    if CLOCK_GATE.search(cell):
        return "clock gates"
    if APART.search(cell):
        return "taps, diodes, ties"
    if BUFFER.search(cell):
        return "buffers and inverters (synthesis, repair, ports, hold)"
    if cell.startswith("sky130_fd_sc_hd__"):
        return "other logic"
    sys.exit(f"power_parts: {name} ({cell}) fits no part")


def read_trees(path):
    """Kind, unit and clock tree of every flop, gate and tree buffer, from gate_flops.py."""
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "kind", "unit", "clock tree", "clock"]:
            sys.exit(f"power_parts: {path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"power_parts: {path}:{number}: {len(fields)} fields")
            cells[fields[0]] = fields[1:]
    return cells


def tree_parts(members, path, roots):
    """Flop power by unit and tree buffer power by clock tree, behind a gate or not."""
    cells = read_trees(path)

    # The netlist's trace and the split by name must find the same cells.
    for part, kind in (("flops", "flop"), ("clock gates", "gate"), ("clock tree buffers", "buffer")):
        traced = {name for name, (cell_kind, _, _, _) in cells.items() if cell_kind == kind}
        unknown = sorted(set(members[part]) - traced)
        missing = sorted(traced - set(members[part]))
        if unknown or missing:
            first = (unknown or missing)[0]
            sys.exit(f"power_parts: {len(unknown)} {part} of the instance table are not in the trace of {path} and "
                     f"{len(missing)} of the trace are not among them (first {first})")

    units = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, milliwatts in members["flops"].items():
        _, unit, tree, _ = cells[name]
        column = "behind no gate" if tree in roots else "behind a gate"
        units[unit][column].append(milliwatts)
        units["all"][column].append(milliwatts)
    columns = ["behind no gate", "behind a gate"]
    print(f"{'flops of':24s} {columns[0]:>20s} {columns[1]:>20s} {'mW':>8s}")
    order = sorted((unit for unit in units if unit != "all"), key=lambda unit: -sum(units[unit][columns[0]]))
    for unit in order + ["all"]:
        shares = [f"{len(units[unit][column])} {sum(units[unit][column]):8.3f}" for column in columns]
        total = sum(sum(units[unit][column]) for column in columns)
        print(f"{unit:24s} {shares[0]:>20s} {shares[1]:>20s} {total:8.3f}")

    trees = collections.defaultdict(list)
    for name, milliwatts in members["clock tree buffers"].items():
        _, _, tree, clock = cells[name]
        if tree in roots:
            trees[tree].append(milliwatts)
        else:
            trees[f"behind gates of {clock}"].append(milliwatts)
            trees[tree].append(milliwatts)
    print()
    print(f"{'tree buffers on':40s} {'cells':>6s} {'mW':>8s}")
    groups = roots + [f"behind gates of {root}" for root in roots]
    gated = sorted((tree for tree in trees if tree not in groups), key=lambda tree: -sum(trees[tree]))
    for tree in groups + gated:
        print(f"{tree:40s} {len(trees[tree]):6d} {sum(trees[tree]):8.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", type=float, required=True, help="fixed power that sign-off adds to each SRAM")
    parser.add_argument("--total-mw", type=float, help="sign-off's power_mw of the same run")
    parser.add_argument("--label", required=True)
    parser.add_argument("--trees", help="gate_flops_cells.txt of the same netlist, for the power by clock tree")
    parser.add_argument("--clock", action="append", default=None, help="free-running clock port (clk, pclk)")
    arguments = parser.parse_args()

    power = collections.Counter()
    count = collections.Counter()
    members = collections.defaultdict(dict)
    with open(arguments.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_parts: {arguments.instances}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_parts: {arguments.instances}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            part = part_of(name, cell)
            power[part] += float(fields[5]) * 1e3
            count[part] += 1
            members[part][name] = float(fields[5]) * 1e3
    stores = [part for part, _ in STORES]
    for part in stores:
        if count[part] != 3:
            sys.exit(f"power_parts: {count[part]} instances of the {part}, expected 3")
    # The instance table holds the SRAMs' Liberty power only. Sign-off adds
    # the fixed power of each macro on top.
    fixed = arguments.macro_mw * sum(count[part] for part in stores)
    listed = sum(power.values())

    print(f"{arguments.label}: {listed:.2f} mW in the instance table, {fixed:.1f} mW fixed at the SRAMs")
    print(f"{'part':46s} {'cells':>7s} {'mW':>7s}")
    for part in PARTS:
        print(f"{part:46s} {count[part]:7d} {power[part]:7.2f}")
    print(f"{'fixed SRAM power':46s} {'':7s} {fixed:7.2f}")
    if arguments.total_mw is not None:
        rest = arguments.total_mw - listed - fixed
        print(f"{'not in the instance table':46s} {'':7s} {rest:7.2f}")
        print(f"{'sign-off power_mw':46s} {'':7s} {arguments.total_mw:7.2f}")
    if arguments.trees:
        print()
        tree_parts(members, arguments.trees, arguments.clock or ["clk", "pclk"])


if __name__ == "__main__":
    main()
