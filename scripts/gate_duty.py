#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from gate_flops import write_tables

PROBE_LINE = re.compile(r"^GATE_DUTY (\S+) module=(\w+) port=(\w+) clock=(\w+) enabled=(\d+) edges=(\d+) "
                        r"root_edges=(\d+) unknown=(\d+) test=(\d+) pulses=(-?\d+)\s*$")
BIND = re.compile(r"\bbind\s+(\w+)\s+(\w+)\s*#\s*\((.*?)\)\s*(\w+)\s*\(", re.S)


def read_binds(probe_path):
    """(module, port, probe instance) of every bind statement, or a reason."""
    try:
        with open(probe_path) as handle:
            text = handle.read()
    except OSError as error:
        return None, f"cannot read {probe_path}: {error}"
    text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    binds = []
    for target, _, parameters, instance in BIND.findall(text):
        module = re.search(r'\.MODULE\s*\(\s*"(\w+)"\s*\)', parameters)
        port = re.search(r'\.PORT\s*\(\s*"(\w+)"\s*\)', parameters)
        if not module or not port:
            return None, f"the bind to {target} sets no MODULE or PORT"
        if module.group(1) != target:
            return None, f"the bind to {target} names MODULE {module.group(1)}"
        binds.append((target, port.group(1), instance))
    if not binds:
        return None, f"no bind statement in {probe_path}"
    return binds, None


def missing_files(list_path):
    if not os.path.isfile(list_path):
        return [list_path]
    with open(list_path) as handle:
        return [line.strip() for line in handle if line.strip() and not os.path.isfile(line.strip())]


def simulate(command, log_path, timeout):
    """Exit status of the run, or a reason that it has none."""
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            return None, f"cannot run {command[0]}: {error}"
        try:
            return process.wait(timeout=timeout), None
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            return None, f"the run did not end within {timeout:g} s"


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_log(log_path, scope):
    """Probe rows and bench lines of the log, and the problems found in it."""
    rows = {}
    problems = []
    verdicts = []
    summary = False
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("BENCH "):
                verdicts.append(line)
            elif line.startswith("SUMMARY "):
                summary = True
            elif line.startswith("GATE_DUTY"):
                match = PROBE_LINE.match(line)
                if not match:
                    problems.append(f"unparsed probe line: {line}")
                    continue
                path, module, port, clock = match.group(1, 2, 3, 4)
                counts = (int(value) for value in match.group(5, 6, 7, 8, 9, 10))
                enabled, edges, root_edges, unknown, test, pulses = counts
                instance = path.rsplit(".", 1)[0]
                if scope:
                    if not instance.startswith(scope + "."):
                        problems.append(f"{instance} lies outside {scope}")
                        continue
                    instance = instance[len(scope) + 1:]
                key = (instance, port)
                if key in rows:
                    problems.append(f"{instance} port {port} reported twice")
                rows[key] = dict(instance=instance, module=module, port=port, clock=clock, enabled=enabled,
                                 edges=edges, root_edges=root_edges, unknown=unknown, test=test, pulses=pulses)
    if verdicts != ["BENCH PASS"]:
        problems.insert(0, "no BENCH PASS line" if not verdicts else f"the bench ended with {verdicts[-1]}")
    if not summary:
        problems.insert(0, "no SUMMARY line")
    return rows, problems


def check_rows(rows, binds):
    problems = []
    for module, port, _ in binds:
        if not any(row["module"] == module and row["port"] == port for row in rows.values()):
            problems.append(f"no instance of {module} reported its {port}")
    for row in rows.values():
        name = f"{row['instance']} {row['port']}"
        if row["clock"] not in ("clk", "pclk"):
            problems.append(f"{name}: its clock is neither clk nor pclk")
        if row["root_edges"] == 0:
            problems.append(f"{name}: no {row['clock']} edge was counted after reset")
        if row["edges"] > row["root_edges"]:
            problems.append(f"{name}: {row['edges']} own clock edges against {row['root_edges']} of {row['clock']}")
        if row["unknown"]:
            problems.append(f"{name}: {row['port']} was unknown at {row['unknown']} edges")
        if row["test"]:
            problems.append(f"{name}: test_enable was not 0 at {row['test']} edges")
        if row["pulses"] >= 0 and row["pulses"] != row["enabled"]:
            problems.append(f"{name}: {row['pulses']} gated clock pulses against {row['enabled']} enabled edges")
    return problems


def table_rows(rows, binds):
    order = {module: index for index, (module, _, _) in enumerate(binds)}
    result = []
    for row in sorted(rows.values(), key=lambda row: (order.get(row["module"], len(order)),
                                                      natural_key(row["instance"]), row["port"])):
        # A gate behind another gate sees fewer edges than its root clock.
        clock = row["clock"] if row["edges"] == row["root_edges"] else f"{row['clock']} (gated)"
        duty = row["enabled"] / row["root_edges"]
        result.append((row["instance"], row["module"], row["port"], clock,
                       str(row["enabled"]), str(row["root_edges"]), f"{duty:.4f}"))
    return result


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--probe", required=True, help="the probe source with its bind statements")
    parser.add_argument("--list", required=True, help="the file list that the command reads")
    parser.add_argument("--sim", required=True, help="the simulator command line")
    parser.add_argument("--scope", default="", help="hierarchical path of the DUT, taken off every instance")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    parser.add_argument("--out", required=True)
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    table_path = os.path.join(args.out, "gate_duty.txt")
    rst_path = os.path.join(args.out, "gate_duty.rst")
    log_path = os.path.join(args.out, "gate_duty.log")
    for path in (table_path, rst_path):
        if os.path.exists(path):
            os.remove(path)

    def fail(problems):
        for problem in problems[:20]:
            print(f"gate_duty: {problem}")
        if len(problems) > 20:
            print(f"gate_duty: {len(problems) - 20} more problems")
        print(f"gate_duty: FAIL in {time.time() - started:.1f} s (log {log_path})")
        return 1

    # RUN
    binds, reason = read_binds(args.probe)
    if reason:
        return fail([reason])
    missing = missing_files(args.list)
    if missing:
        return fail([f"missing {path}" for path in missing])
    status, reason = simulate(shlex.split(args.sim) + args.plusargs, log_path, args.timeout)
    if reason:
        return fail([reason])

    # CHECKS
    rows, problems = read_log(log_path, args.scope)
    if status != 0:
        problems.insert(0, f"the simulation exited with {status}")
    if problems:
        return fail(problems)
    problems = check_rows(rows, binds)
    if problems:
        return fail(problems)

    # TABLES
    header = ("instance", "module", "enable", "clock", "enable cycles", "clock cycles", "duty")
    body = table_rows(rows, binds)
    write_tables(header, body, table_path, rst_path)
    modules = list(dict.fromkeys(module for module, _, _ in binds))
    counts = ", ".join(f"{sum(row['module'] == module for row in rows.values())} of {module}" for module in modules)
    print(f"gate_duty: PASS, {len(rows)} enables ({counts}) on {' '.join(args.plusargs)}, "
          f"in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
