#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time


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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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
        print(f"check_xprop: FAIL ({', '.join(failed)})")
        return 1
    print("check_xprop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
