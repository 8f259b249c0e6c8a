#!/usr/bin/env python3
"""Choose a data net and a spare cluster for a function-neutral inverter pair."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))

from def_text import read_sections, net_entries, net_name

SPARE_INVERTER = re.compile(r"^spare_(\d+)_inv_?\d+$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie$")
DRIVER_PINS = {"X", "Y", "Q"}
DATA_PINS = {"A", "B", "C", "D", "A0", "A1", "A2", "A3", "A4", "B1", "B2", "C1", "D1",
             "A_N", "B_N", "C_N", "D_N", "A1_N", "A2_N", "B1_N", "S"}
TREE_PINS = {"CLK", "GATE", "GATE_N", "RESET_B", "SET_B", "SCE", "SCD", "DE"}
REPEATERS = ("buf", "inv", "clkbuf", "clkinv", "dlygate", "clkdlybuf")

# A pair must sit within this distance (um) of both the driver and the load.
REACH_UM = 25.0


def components(lines):
    cells = {}
    for entry in net_entries(lines):
        text = " ".join(line.strip() for line in entry)
        words = text.split()
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if match:
            cells[words[1]] = (words[2], int(match.group(1)), int(match.group(2)))
    return cells


def nets(lines):
    result = {}
    for entry in net_entries(lines):
        head = " ".join(line.strip() for line in entry).split(" + ")[0]
        result[net_name(entry)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return result


def repeater(master):
    kind = master.split("__")[-1]
    return kind.startswith(REPEATERS)


def tree_nets(connections, cells):
    """Nets of clock, reset and scan enable trees: every net on a tree pin,
    and the nets behind the buffers and inverters that drive them."""
    driver_of = {}
    input_of = {}
    for name, pins in connections.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in DRIVER_PINS:
                driver_of[name] = inst
            else:
                input_of.setdefault(inst, []).append(name)
    marked = set()
    work = [name for name, pins in connections.items() if any(pin in TREE_PINS for _, pin in pins)]
    while work:
        name = work.pop()
        if name in marked:
            continue
        marked.add(name)
        inst = driver_of.get(name)
        if inst and repeater(cells.get(inst, ("",))[0]):
            work.extend(input_of.get(inst, []))
    return marked


def candidates(args):
    sections = read_sections(args.def_file)
    cells = components(sections["COMPONENTS"])
    connections = nets(sections["NETS"])
    with open(args.spares) as handle:
        listed = set(handle.read().split())

    clusters = {}
    for name, (master, x, y) in cells.items():
        match = SPARE_INVERTER.match(name)
        if match:
            if name not in listed:
                sys.exit(f"spare_pair: {name} is in the DEF but not in {args.spares}")
            clusters.setdefault(match.group(1), []).append(name)
    if not clusters:
        sys.exit("spare_pair: the DEF has no spare inverters")

    # Each cluster needs two inverters whose inputs are on its tie net.
    connected = {pin for pins in connections.values() for pin in pins}
    usable = {}
    for index, inverters in sorted(clusters.items()):
        tie_net = None
        for name, pins in connections.items():
            if (f"spare_{index}_tie", "LO") in pins:
                tie_net = name
        free = [inv for inv in sorted(inverters)
                if tie_net and (inv, "A") in connections[tie_net]
                and (inv, "Y") not in connected]
        if len(free) >= 2:
            x = sum(cells[inv][1] for inv in free) / len(free)
            y = sum(cells[inv][2] for inv in free) / len(free)
            usable[index] = (free[:2], x, y)
    if not usable:
        sys.exit("spare_pair: no cluster has two free inverters on its tie net")

    trees = tree_nets(connections, cells)
    rows = []
    reach = REACH_UM * 1000
    for name, pins in connections.items():
        # Escaped names are left out, so that the edit file and the timing
        # session read every name alike.
        if name in trees or "\\" in name or any(
                inst == "PIN" or inst.startswith("spare_") or "\\" in inst for inst, _ in pins):
            continue
        drivers = [(inst, pin) for inst, pin in pins if pin in DRIVER_PINS]
        loads = [(inst, pin) for inst, pin in pins if pin not in DRIVER_PINS]
        if len(drivers) != 1 or not 1 <= len(loads) <= 2:
            continue
        if any(pin not in DATA_PINS for _, pin in loads):
            continue
        if any(inst not in cells or cells[inst][0].split("__")[-1].startswith(("clk", "conb"))
               for inst, _ in pins):
            continue
        for index, (inverters, x, y) in usable.items():
            far = max(math.hypot(cells[inst][1] - x, cells[inst][2] - y) for inst, _ in pins)
            if far <= reach:
                rows.append((far, name, index, drivers[0], loads))
    rows.sort()
    if not rows:
        sys.exit(f"spare_pair: no data net lies within {REACH_UM} um of a usable cluster")

    with open(args.output, "w") as handle:
        handle.write("# net cluster driver loads...\n")
        for far, name, index, driver, loads in rows[:args.limit]:
            load_text = " ".join(f"{inst}/{pin}" for inst, pin in loads)
            handle.write(f"{name} {index} {driver[0]}/{driver[1]} {load_text}\n")
        handle.write("# inverters by cluster\n")
        for index, (inverters, _, _) in sorted(usable.items()):
            handle.write(f"# cluster {index} {' '.join(inverters)}\n")
    print(f"{min(len(rows), args.limit)} candidates near {len(usable)} clusters")


def pick(args):
    inverters = {}
    rows = []
    with open(args.candidates) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("# cluster"):
                inverters[words[2]] = words[3:5]
            elif words and not line.startswith("#"):
                rows.append(words)
    slack = {}
    with open(args.slack) as handle:
        for line in handle:
            name, setup, hold = line.split()
            slack[name] = (float(setup), float(hold))
    missing = [row[0] for row in rows if row[0] not in slack]
    if missing:
        sys.exit(f"spare_pair: no slack for {' '.join(missing[:5])}")

    for row in rows:
        name, index, driver, loads = row[0], row[1], row[2], row[3:]
        setup, hold = slack[name]
        if setup > args.setup and hold > args.hold and not math.isinf(setup) and not math.isinf(hold):
            break
    else:
        sys.exit(f"spare_pair: no candidate has {args.setup} ns of setup and {args.hold} ns of hold slack")

    first, second = inverters[index]
    middle = f"spare_{index}_pair_middle"
    output = f"spare_{index}_pair_out"
    lines = [
        f"# Net {name} ({driver} to {' '.join(loads)}), setup slack {setup:.3f} ns at ss, "
        f"hold slack {hold:.3f} ns at ff, through {first} and {second} of cluster {index}",
        f"detach_pin {first} A",
        f"detach_pin {second} A",
    ]
    for load in loads:
        inst, pin = load.rsplit("/", 1)
        lines.append(f"detach_pin {{{inst}}} {pin}")
    lines += [
        f"attach_pin {first} A {{{name}}}",
        f"attach_pin {first} Y {middle}",
        f"attach_pin {second} A {middle}",
        f"attach_pin {second} Y {output}",
    ]
    for load in loads:
        inst, pin = load.rsplit("/", 1)
        lines.append(f"attach_pin {{{inst}}} {pin} {output}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("candidates")
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--spares", required=True)
    first.add_argument("--limit", type=int, default=200)
    first.add_argument("-o", "--output", required=True)
    second = commands.add_parser("pick")
    second.add_argument("--candidates", required=True)
    second.add_argument("--slack", required=True)
    second.add_argument("--setup", type=float, default=3.0, help="ns at ss")
    second.add_argument("--hold", type=float, default=0.3, help="ns at ff")
    second.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.command == "candidates":
        candidates(args)
    else:
        pick(args)


if __name__ == "__main__":
    main()
