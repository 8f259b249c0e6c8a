#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict, deque

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"__s[a-z]*df[a-z]*_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "endmodule", "supply0", "supply1", "tri"}


class ScanError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return re.sub(r"\s+", "", text[1:])
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    """Cells of the top module as {name: (master, {pin: net})}, with assigns merged."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)

    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not start:
        raise ScanError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[text.find(";", start.end()) + 1:end]

    cells = {}
    alias = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS:
            continue
        match = ASSIGN.match(statement)
        if match:
            alias[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
        cells[net_name(match.group(2))] = (match.group(1), pins)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    for name, (master, pins) in cells.items():
        cells[name] = (master, {pin: resolve(net) for pin, net in pins.items()})
    return cells, resolve


def trace_chains(cells, resolve, chain_count):
    loads = defaultdict(list)
    scan_flops = set()
    for name, (master, pins) in cells.items():
        if "SCD" in pins or SCAN_FLOP.search(master):
            scan_flops.add(name)
        if "SCD" in pins:
            loads[pins["SCD"]].append((name, "SCD"))
        if "A" in pins and (BUFFER.search(master) or INVERTER.search(master)):
            loads[pins["A"]].append((name, "A"))

    ports = {resolve(f"scan_out[{chain}]"): chain for chain in range(chain_count)}

    def next_stops(net):
        """Scan inputs and scan_out ports reached from net through buffers and inverters."""
        stops = []
        queue = deque([(net, 0)])
        visited = {net}
        while queue:
            current, inverted = queue.popleft()
            if current in ports:
                stops.append(("port", ports[current], inverted))
            for name, pin in loads.get(current, []):
                if pin == "SCD":
                    stops.append(("flop", name, inverted))
                    continue
                master, pins = cells[name]
                output = pins.get("X") or pins.get("Y")
                if output and output not in visited:
                    visited.add(output)
                    queue.append((output, inverted ^ bool(INVERTER.search(master))))
        return stops

    chains = []
    on_chain = {}
    for chain in range(chain_count):
        flops = []
        net = resolve(f"scan_in[{chain}]")
        inverted = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                raise ScanError(f"chain {chain}: after {len(flops)} flops ({where}) the chain reaches {found}")
            kind, name, flip = stops[0]
            inverted ^= flip
            if kind == "port":
                if name != chain:
                    raise ScanError(f"chain {chain}: ends at scan_out[{name}] after {len(flops)} flops")
                break
            if name in on_chain:
                raise ScanError(f"chain {chain}: {name} is already on chain {on_chain[name]}")
            on_chain[name] = chain
            flops.append(name)
            pins = cells[name][1]
            if "Q" not in pins:
                raise ScanError(f"chain {chain}: {name} has no Q connection")
            net = pins["Q"]
        chains.append((flops, inverted))

    missing = sorted(scan_flops - set(on_chain))
    if missing:
        raise ScanError(f"{len(missing)} scan flops on no chain, the first {missing[0]}")
    return chains


def clock_of(cells, drivers, flop):
    """The clock port behind a flop, through buffers, inverters and clock gates."""
    net = cells[flop][1].get("CLK")
    for _ in range(64):
        if net in ("clk", "pclk"):
            return net
        if net not in drivers:
            return None
        master, pins = cells[drivers[net]]
        if "GCLK" in pins:
            net = pins.get("CLK")
        elif BUFFER.search(master) or INVERTER.search(master):
            net = pins.get("A")
        else:
            return None
    return None


def check_domains(cells, chains):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    for chain, (flops, _) in enumerate(chains):
        wanted = "pclk" if chain == 0 else "clk"
        for flop in flops:
            clock = clock_of(cells, drivers, flop)
            if clock != wanted:
                raise ScanError(f"chain {chain}: {flop} is clocked from {clock or 'no clock port'}, not {wanted}")


def missing_files(list_path):
    if not os.path.isfile(list_path):
        return [list_path]
    with open(list_path) as handle:
        return [line.strip() for line in handle if line.strip() and not os.path.isfile(line.strip())]


def run(command, log_path):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"cannot run {command[0]}: {error}\n")
            return 127


def verdict(log_path, chains):
    lengths = {}
    results = {}
    passed = False
    with open(log_path, errors="replace") as log:
        for line in log:
            match = re.match(r"SCAN chain (\d+) length (\d+): (\d+) bits checked, (\d+) mismatches", line)
            if match:
                chain, length, checked, mismatches = map(int, match.groups())
                lengths[chain] = length
                results[chain] = (checked, mismatches)
            if line.strip() == "SCAN PASS":
                passed = True
    problems = []
    for chain, (flops, _) in enumerate(chains):
        if chain not in results:
            problems.append(f"chain {chain}: no result line in the log")
        elif lengths[chain] != len(flops):
            problems.append(f"chain {chain}: shifted {lengths[chain]} flops, the netlist has {len(flops)}")
        elif results[chain][0] == 0 or results[chain][1] != 0:
            problems.append(f"chain {chain}: {results[chain][1]} of {results[chain][0]} bits wrong")
    if not passed:
        problems.append("no SCAN PASS line")
    return problems


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="puffin_vld")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--list", required=True, help="the file list that the simulator reads")
    parser.add_argument("--sim", required=True, help="simulator command line, without plusargs")
    parser.add_argument("--out", required=True, help="folder for the chain list and the log")
    args = parser.parse_args()

    started = time.time()
    missing = missing_files(args.list)
    if missing:
        print(f"check_scan: FAIL: missing {', '.join(missing)}")
        return 1
    try:
        cells, resolve = read_netlist(args.netlist, args.top)
        chains = trace_chains(cells, resolve, args.chains)
        check_domains(cells, chains)
    except (OSError, ScanError) as error:
        print(f"check_scan: FAIL: {error}")
        return 1

    with open(f"{args.out}/chains.txt", "w") as report:
        for chain, (flops, inverted) in enumerate(chains):
            for flop in flops:
                report.write(f"{chain} {flop}\n")
    plusargs = []
    for chain, (flops, inverted) in enumerate(chains):
        plusargs += [f"+chain_length{chain}={len(flops)}", f"+chain_invert{chain}={inverted}"]
        print(f"check_scan: chain {chain}: {len(flops)} flops, {flops[0]} to {flops[-1]}"
              + (", inverted" if inverted else ""))

    log_path = f"{args.out}/scan_sim.log"
    status = run(shlex.split(args.sim) + plusargs, log_path)
    problems = verdict(log_path, chains)
    if status != 0:
        problems.insert(0, f"the simulation exited with {status} (log {log_path})")
    for problem in problems:
        print(f"check_scan: {problem}")
    elapsed = time.time() - started
    if problems:
        print(f"check_scan: FAIL after {elapsed:.0f} s")
        return 1
    total = sum(len(flops) for flops, _ in chains)
    print(f"check_scan: PASS, {len(chains)} chains, {total} flops, in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
