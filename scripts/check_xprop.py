#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from bench_runs import clk_period, missing_files

# The testbench lock holds the four-state bench with clk set by this
# constant, so each grade runs a copy that has the grade's half period.
CLK_HALF = re.compile(r"^(\s*localparam real CLK_HALF = )[0-9.]+;$", re.MULTILINE)


def bench_copy(design_path, bench_path, copy_path):
    """Writes the bench at the design's clk period, and gives the period or a reason it can't."""
    try:
        period = clk_period(design_path)
        with open(bench_path) as handle:
            source = handle.read()
    except (OSError, ValueError) as error:
        return None, str(error)
    half = round(period / 2, 6)
    source, count = CLK_HALF.subn(lambda match: f"{match.group(1)}{half!r};", source)
    if count != 1:
        return None, f"{bench_path} sets CLK_HALF {count} times, not once"
    os.makedirs(os.path.dirname(copy_path) or ".", exist_ok=True)
    with open(copy_path, "w") as handle:
        handle.write(source)
    return period, None


def run(command, log_path):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"cannot run {command[0]}: {error}\n")
            return 127


def verdict(log_path):
    problems = []
    cycles = None
    passed = False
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
    parser.add_argument("--bench", nargs=2, required=True, metavar=("BENCH", "COPY"),
                        help="the four-state bench, and its copy at the design's period that the lists name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    period, reason = bench_copy(args.design, *args.bench)
    if reason:
        print(f"check_xprop: FAIL: {reason}")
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
            status = run(shlex.split(command), log_path)
            problems = verdict(log_path)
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
