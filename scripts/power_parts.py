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
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload\d|clk_delay_\d+$|clk_root_buffer$|clone_\d+_clk)")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", type=float, required=True, help="fixed power that sign-off adds to each SRAM")
    parser.add_argument("--total-mw", type=float, help="sign-off's power_mw of the same run")
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    power = collections.Counter()
    count = collections.Counter()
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


if __name__ == "__main__":
    main()
