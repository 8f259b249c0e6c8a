#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from bench_runs import clk_period, missing_files

def run(command, log_path):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"cannot run {command[0]}: {error}\n")
            return 127


def verdict(log_path, period):
    problems = []
    cycles = None
    passed = False
    periods = []
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("XCHECK ERROR") or line.startswith("XCHECK FAIL"):
                problems.append(line)
            match = re.match(r"XCHECK (\d+) clk cycles checked, (\d+) of (\d+) results, (\d+) of 8 rows", line)
            if match:
                cycles = int(match.group(1))
                if int(match.group(2)) < int(match.group(3)) or int(match.group(4)) < 8:
                    problems.append(line)
            if line == "XCHECK PASS":
                passed = True
            match = re.match(r"XCHECK clk period ([0-9.]+) ns$", line)
            if match:
                periods.append(float(match.group(1)))
    if periods != [round(period, 3)]:
        problems.append(f"the bench ran clk at {periods or 'no stated'} ns, not {period} ns")
    if cycles is None:
        problems.append("no line with the cycles checked")
    if not passed:
        problems.append("no XCHECK PASS line")
    return problems


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "LIST", "COMMAND"),
                        help="a name, the file list that the command reads, and the simulator command line")
    parser.add_argument("--design", required=True, help="the design file whose clk period the bench takes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        period = clk_period(args.design)
    except (OSError, ValueError) as error:
        print(f"check_xprop: FAIL: {error}")
        return 1
    print(f"check_xprop: clk {period} ns from {args.design}")

    failed = []
    for name, list_path, command in args.run:
        started = time.time()
        log_path = os.path.join(args.out, f"{name}.log")
        missing = missing_files(list_path)
        if missing:
            problems = [f"missing {path}" for path in missing]
        else:
            status = run(shlex.split(command) + [f"+period_ns={period}"], log_path)
            problems = verdict(log_path, period)
            if status != 0:
                problems.insert(0, f"the simulation exited with {status} (log {log_path})")
        for problem in problems[:10]:
            print(f"check_xprop {name}: {problem}")
        result = "FAIL" if problems else "PASS"
        print(f"check_xprop {name}: {result} in {time.time() - started:.1f} s")
        if problems:
            failed.append(name)

    if failed:
        print(f"check_xprop: FAIL at clk {period} ns ({', '.join(failed)})")
        return 1
    print(f"check_xprop: PASS at clk {period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
