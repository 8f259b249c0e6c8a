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


# RECORD
RECORD_HEADER = ("# generated by make gate-duty-record: enable cycles of every clock gate and SRAM port\n"
                 "# against the cycles of its root clock, one section a recorded run\n")


def read_record(path):
    """{run: {(instance, module, port): (clock, enabled, cycles)}} in file order. Raises ValueError."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ValueError(f"cannot read the record {path}: {error}")
    if not lines[0].startswith("# generated by make gate-duty-record"):
        raise ValueError(f"{path} does not begin with the generator line")
    sections = {}
    section = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("run "):
            run = line[4:].strip()
            if not run or run in sections:
                raise ValueError(f"{path}:{number}: run '{run}' is empty or recorded twice")
            section = sections[run] = {}
            continue
        fields = line.split()
        if section is None or len(fields) != 7 or not fields[4].isdigit() or not fields[5].isdigit():
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        instance, module, port, clock = fields[:4]
        enabled, cycles = int(fields[4]), int(fields[5])
        if cycles == 0 or enabled > cycles or fields[6] != f"{enabled / cycles:.4f}":
            raise ValueError(f"{path}:{number}: the counts do not give the duty {fields[6]}")
        if (instance, module, port) in section:
            raise ValueError(f"{path}:{number}: {instance} {port} recorded twice for one run")
        section[(instance, module, port)] = (clock, enabled, cycles)
    if not sections:
        raise ValueError(f"{path} records no run")
    return sections


def write_record(path, run, rows, binds):
    """Writes the run's section into the record, in place of any earlier one."""
    sections = read_record(path) if os.path.exists(path) else {}
    sections[run] = {(row["instance"], row["module"], row["port"]): (row["clock"], row["enabled"], row["root_edges"])
                     for row in rows.values()}
    order = {module: index for index, (module, _, _) in enumerate(binds)}
    text = [RECORD_HEADER]
    for name, section in sections.items():
        keys = sorted(section, key=lambda key: (order.get(key[1], len(order)), natural_key(key[0]), key[2]))
        width = max(len(key[0]) for key in keys) + 2
        text.append(f"\nrun {name}\n")
        text.append(f"# {'instance':<{width - 2}}{'module':<19}{'enable':<8}{'clock':<7}{'enabled':>9}{'cycles':>9}  duty\n")
        for key in keys:
            clock, enabled, cycles = section[key]
            text.append(f"{key[0]:<{width}}{key[1]:<19}{key[2]:<8}{clock:<7}{enabled:>9}{cycles:>9}  "
                        f"{enabled / cycles:.4f}\n")
    with open(path + ".new", "w") as handle:
        handle.write("".join(text))
    os.replace(path + ".new", path)


def compare_record(rows, sections, run, tolerance):
    """Problems against the record, the rises above it and the falls below it."""
    if run not in sections:
        return [f"the record holds no run '{run}' (it holds {', '.join(repr(name) for name in sections)})"], [], []
    section = sections[run]
    now = {(row["instance"], row["module"], row["port"]): row for row in rows.values()}
    problems = []
    rises = []
    falls = []
    for key in sorted(set(section) - set(now), key=lambda key: natural_key(key[0])):
        problems.append(f"{key[0]} {key[2]}: in the record, missing from the run")
    for key in sorted(set(now) - set(section), key=lambda key: natural_key(key[0])):
        problems.append(f"{key[0]} {key[2]}: in the run, missing from the record")
    for key in sorted(set(now) & set(section), key=lambda key: natural_key(key[0])):
        row = now[key]
        clock, enabled, cycles = section[key]
        name = f"{key[0]} {key[2]}"
        if row["clock"] != clock:
            problems.append(f"{name}: clocked by {row['clock']}, the record gives {clock}")
            continue
        duty = row["enabled"] / row["root_edges"]
        recorded = enabled / cycles
        line = (f"{name}: duty {duty:.4f} ({row['enabled']} of {row['root_edges']} {clock} cycles) against "
                f"{recorded:.4f} recorded ({enabled} of {cycles})")
        if duty - recorded > tolerance:
            rises.append(f"{line}, above the record by more than {tolerance:g}")
        elif recorded - duty > tolerance:
            falls.append(f"{line}, below the record by more than {tolerance:g}")
    return problems, rises, falls


def judge_run(log_path, status, binds, scope, sections, run, tolerance):
    """Rows of a probed run, its problems other than a rise, its rises and its falls.

    Without sections the record is not compared."""
    rows, problems = read_log(log_path, scope)
    if status != 0:
        problems.insert(0, f"the simulation exited with {status}")
    if not problems:
        problems = check_rows(rows, binds)
    if problems or sections is None:
        return rows, problems, [], []
    problems, rises, falls = compare_record(rows, sections, run, tolerance)
    return rows, problems, rises, falls


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--probe", required=True, help="the probe source with its bind statements")
    parser.add_argument("--list", required=True, help="the file list that the command reads")
    parser.add_argument("--sim", required=True, help="the simulator command line")
    parser.add_argument("--scope", default="", help="hierarchical path of the DUT, taken off every instance")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    parser.add_argument("--record", help="the record that every duty of the run is held to")
    parser.add_argument("--tolerance", type=float, help="the rise of a duty over its record that still passes")
    parser.add_argument("--write-record", help="a record that takes this run's duties in place of a check")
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
    run = " ".join(args.plusargs)

    def fail(problems):
        for problem in problems[:20]:
            print(f"gate_duty: {problem}")
        if len(problems) > 20:
            print(f"gate_duty: {len(problems) - 20} more problems")
        print(f"gate_duty: FAIL in {time.time() - started:.1f} s (log {log_path})")
        return 1

    # RECORD
    sections = None
    if args.record and args.write_record:
        return fail(["--record and --write-record exclude each other"])
    if args.record:
        if args.tolerance is None or not args.tolerance >= 0.0:
            return fail(["--record needs a tolerance of 0 or more"])
        try:
            sections = read_record(args.record)
        except ValueError as error:
            return fail([str(error)])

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
    rows, problems, _, _ = judge_run(log_path, status, binds, args.scope, None, run, 0.0)
    if problems:
        return fail(problems)

    # TABLES
    header = ("instance", "module", "enable", "clock", "enable cycles", "clock cycles", "duty")
    body = table_rows(rows, binds)
    write_tables(header, body, table_path, rst_path)
    modules = list(dict.fromkeys(module for module, _, _ in binds))
    counts = ", ".join(f"{sum(row['module'] == module for row in rows.values())} of {module}" for module in modules)
    summary = f"{len(rows)} enables ({counts}) on {run}"

    # AGAINST THE RECORD
    if args.write_record:
        try:
            write_record(args.write_record, run, rows, binds)
        except (OSError, ValueError) as error:
            return fail([str(error)])
        print(f"gate_duty: PASS, {summary} written to {args.write_record}, in {time.time() - started:.1f} s")
        return 0
    if sections is not None:
        problems, rises, falls = compare_record(rows, sections, run, args.tolerance)
        for fall in falls:
            print(f"gate_duty: note: {fall}")
        if falls:
            print(f"gate_duty: note: {len(falls)} duties fell, so the record can be written again (make gate-duty-record)")
        if problems or rises:
            return fail(problems + rises)
        summary += f", none above {args.record} by more than {args.tolerance:g}"
    print(f"gate_duty: PASS, {summary}, in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
