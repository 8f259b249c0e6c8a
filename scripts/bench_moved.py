#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from bench_runs import missing_files, simulate

ERROR_LINE = re.compile(r"^ERROR [0-9.]+ ns: (.*)$")
RESULT_KEY = re.compile(r"^(result \d+ \(command [0-9a-f]{16}\)):")
REGISTER_KEY = re.compile(r"^(.+: register [0-9a-f]{3}) reads ")
SUMMARY_LINE = re.compile(r"^SUMMARY test .* (\d+) errors( before the stop)?$")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_list(path, runs):
    """The moved expectations by run, or the lines that can't be read."""
    moved = {run: set() for run in runs}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            where = f"{path}:{number}"
            if len(fields) != 3 or not all(fields):
                problems.append(f"{where}: not 'run | expectation | reason'")
            elif fields[0] not in moved:
                problems.append(f"{where}: no run {fields[0]} in the design description")
            elif not (RESULT_KEY.match(fields[1] + ":") or REGISTER_KEY.match(fields[1] + " reads ")):
                problems.append(f"{where}: '{fields[1]}' names no result and no register read")
            elif fields[1] in moved[fields[0]]:
                problems.append(f"{where}: {fields[1]} is listed twice")
            else:
                moved[fields[0]].add(fields[1])
    return moved, problems


def judge(log_path, status, listed):
    """The failed expectations of one run and what is wrong with the run."""
    failed = []
    others = []
    verdicts = []
    summary = None
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = ERROR_LINE.match(line)
            if match:
                key = RESULT_KEY.match(match.group(1)) or REGISTER_KEY.match(match.group(1))
                if key:
                    failed.append(key.group(1))
                else:
                    others.append(match.group(1))
            elif line.startswith("BENCH "):
                verdicts.append(line)
            elif SUMMARY_LINE.match(line):
                summary = SUMMARY_LINE.match(line)

    problems = []
    if status != 0:
        problems.append(f"the simulation exited with {status}")
    if summary is None:
        problems.append("no SUMMARY line")
    elif summary.group(2):
        problems.append("the testbench stopped the run")
    elif int(summary.group(1)) != len(failed) + len(others):
        problems.append(f"SUMMARY counts {summary.group(1)} errors, the log shows {len(failed) + len(others)}")
    wanted = "BENCH FAIL" if listed else "BENCH PASS"
    if verdicts != [wanted]:
        problems.append(f"ends with {verdicts[-1] if verdicts else 'no BENCH line'}, expected {wanted}")
    problems += [f"not listed: {text}" for text in others]
    problems += [f"not listed: {key}" for key in sorted(set(failed) - listed)]
    problems += [f"listed, passed: {key}" for key in sorted(listed - set(failed))]
    if len(failed) != len(set(failed)):
        problems.append("an expectation failed twice")
    return len(set(failed) & listed), problems


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--list", required=True, help="the moved expectations, 'run | expectation | reason'")
    parser.add_argument("--sim", nargs=2, required=True, metavar=("LIST", "COMMAND"),
                        help="the file list that the command reads, and the simulator command line")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        runs = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"bench_moved: FAIL: no bench runs or clock in {args.design}: {error}")
        return 1
    if not runs:
        print(f"bench_moved: FAIL: no bench runs in {args.design}")
        return 1
    names = [run_name(run) for run in runs]
    try:
        moved, problems = read_list(args.list, names)
    except OSError as error:
        print(f"bench_moved: FAIL: {error}")
        return 1
    if not any(moved.values()):
        problems.append(f"{args.list} lists no expectation")
    missing = missing_files(args.sim[0])
    problems += [f"missing {path}" for path in missing]
    if problems:
        for problem in problems:
            print(f"bench_moved: {problem}")
        print("bench_moved: FAIL")
        return 1

    # RUNS
    os.makedirs(args.out, exist_ok=True)
    logs = [os.path.join(args.out, f"{name}.log") for name in names]
    jobs = [(args.sim[1], f"{run} +period_ns={period}", log) for run, log in zip(runs, logs)]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda job: simulate(*job), jobs))

    rows = []
    failures = 0
    for name, log, (status, seconds) in zip(names, logs, outcomes):
        caught, notes = judge(log, status, moved[name])
        rows.append((name, len(moved[name]), caught, f"{seconds:.0f}", "FAIL" if notes else "PASS", "; ".join(notes)))
        failures += bool(notes)

    report = [f"{'run':22} {'listed':>6} {'failed':>6} {'s':>4} {'result':6} notes"]
    report += [f"{name:22} {listed:6} {caught:6} {seconds:>4} {result:6} {notes}"
               for name, listed, caught, seconds, result, notes in rows]
    total = sum(len(keys) for keys in moved.values())
    verdict = "FAIL" if failures else "PASS"
    report.append(f"bench_moved: {verdict}, {len(runs) - failures} of {len(runs)} runs fail exactly as listed "
                  f"({total} moved expectations) in {time.time() - started:.0f} s")
    with open(os.path.join(args.out, "bench_moved.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
