#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from bench_runs import clk_period, missing_files, simulate

# Lines that the top-level testbench prints. Everything else in a log is the
# simulator's or a model's own and is not compared.
BENCH_LINE = re.compile(r"^(CASE|NOTE|ERROR|FIGURE|CYCLES|SUMMARY|BENCH|APB register|commit handshake|resets?\b)")


def log_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def simulate_run(command, run, period, log_path):
    # Every run names its period, so the bench's default never decides it.
    status, seconds = simulate(command, f"{run} +period_ns={period}", log_path)
    with open(log_path + ".status", "w") as handle:
        handle.write(f"{status} {seconds:.1f} {period}\n")


def read_run(log_path, period):
    """Bench lines, exit status and seconds of one run at the period, or a reason it can't be read."""
    try:
        with open(log_path + ".status") as handle:
            fields = handle.read().split()
        status, seconds, ran_at = int(fields[0]), float(fields[1]), float(fields[2])
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log if BENCH_LINE.match(line)]
    except (OSError, ValueError, IndexError) as error:
        return None, None, None, f"unreadable: {error}"
    if ran_at != period:
        return None, None, None, f"ran at clk {ran_at} ns"
    return lines, status, seconds, None


def judge(lines, status):
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if status != 0:
        return f"exit {status}"
    if verdicts != ["BENCH PASS"]:
        return "no BENCH PASS" if not verdicts else verdicts[-1]
    if not any(line.startswith("SUMMARY ") for line in lines):
        return "no SUMMARY line"
    return None


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", default="", help="comma-separated subset of the bench runs, by +test name")
    parser.add_argument("--sky", nargs=2, required=True, metavar=("LIST", "COMMAND"))
    parser.add_argument("--ihp", nargs=2, required=True, metavar=("LIST", "COMMAND"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare-only", action="store_true", help="compare the logs already in --out")
    args = parser.parse_args()

    started = time.time()
    try:
        with open(args.design) as handle:
            runs = json.load(handle)["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"compare_ihp: FAIL: no bench runs in {args.design}: {error}")
        return 1
    try:
        period = clk_period(args.design)
    except ValueError as error:
        print(f"compare_ihp: FAIL: {error}")
        return 1
    if args.runs:
        wanted = args.runs.split(",")
        runs = [run for run in runs if run.split()[0].replace("+test=", "") in wanted]
        if len(runs) != len(wanted):
            print(f"compare_ihp: FAIL: {args.runs} does not match the runs of {args.design}")
            return 1
    if not runs:
        print("compare_ihp: FAIL: no runs")
        return 1

    kits = {"sky130": args.sky, "ihp": args.ihp}
    if not args.compare_only:
        missing = [path for list_path, _ in kits.values() for path in missing_files(list_path)]
        if missing:
            print(f"compare_ihp: FAIL: missing {', '.join(missing)}")
            return 1
        jobs = [(command, run, period, os.path.join(args.out, f"{kit}_{log_name(run)}.log"))
                for run in runs for kit, (_, command) in kits.items()]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            list(pool.map(lambda job: simulate_run(*job), jobs))

    # COMPARISON
    rows = []
    failures = 0
    for run in runs:
        found = {kit: read_run(os.path.join(args.out, f"{kit}_{log_name(run)}.log"), period) for kit in kits}
        notes = []
        for kit, (lines, status, _, unreadable) in found.items():
            reason = unreadable or judge(lines, status)
            if reason:
                notes.append(f"{kit} {reason}")
        sky_lines, ihp_lines = found["sky130"][0], found["ihp"][0]
        if sky_lines is not None and ihp_lines is not None and sky_lines != ihp_lines:
            for index in range(max(len(sky_lines), len(ihp_lines))):
                sky_line = sky_lines[index] if index < len(sky_lines) else "(none)"
                ihp_line = ihp_lines[index] if index < len(ihp_lines) else "(none)"
                if sky_line != ihp_line:
                    notes.append(f"line {index + 1} differs: sky130 '{sky_line}', ihp '{ihp_line}'")
                    break
        figures = " ".join(line.split(None, 1)[1].replace(" ", "=") for line in sky_lines or []
                           if line.startswith("FIGURE "))
        seconds = "/".join(f"{found[kit][2]:.0f}" if found[kit][2] is not None else "-" for kit in kits)
        rows.append((run, "FAIL" if notes else "PASS", figures or "-", seconds, "; ".join(notes)))
        failures += bool(notes)

    report = [f"{'run':24} {'result':6} {'figures (sky130)':44} {'s (sky/ihp)':11} notes"]
    report += [f"{run:24} {result:6} {figures:44} {seconds:11} {notes}" for run, result, figures, seconds, notes in rows]
    verdict = "FAIL" if failures else "PASS"
    report.append(f"compare_ihp: {verdict}, {len(runs) - failures} of {len(runs)} runs pass on both kits "
                  f"with the same bench lines at clk {period} ns, in {time.time() - started:.0f} s")
    with open(os.path.join(args.out, "compare.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
