#!/usr/bin/env python3
"""Apply each listed mutant to a copy of the RTL and show the testbench or the gate duty check failing at its named check."""

import argparse
import json
import os
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from bench_runs import clk_period, missing_files, simulate
from gate_duty import judge_run, read_binds, read_record

KEYS = {"name", "draw", "file", "from", "to", "runs", "error"}
PROOF_KEYS = {"name", "draw", "check", "file", "from", "to"}
PROOF_CHECKS = ("proof", "port proof")
CHECKS = ("bench", "gate duty") + PROOF_CHECKS


def read_table(path):
    with open(path) as handle:
        table = json.load(handle)
    names = set()
    for entry in table:
        keys = set(entry) - {"above"}
        if entry.get("check") in PROOF_CHECKS:
            if keys != PROOF_KEYS:
                raise ValueError(f"{path}: proof entry {entry.get('name')} has keys {sorted(entry)}, not "
                                 f"{sorted(PROOF_KEYS)} and perhaps above")
        elif keys - {"check"} != KEYS:
            raise ValueError(f"{path}: entry {entry.get('name')} has keys {sorted(entry)}, not {sorted(KEYS)} "
                             f"and perhaps check and above")
        entry.setdefault("check", "bench")
        entry.setdefault("above", [])
        if entry["check"] not in CHECKS:
            raise ValueError(f"{path}: {entry['name']} names the check {entry['check']}, not one of {CHECKS}")
        if entry["name"] in names or not re.match(r"^[a-z0-9_]+$", entry["name"]) or entry["name"] == "rtl":
            raise ValueError(f"{path}: name {entry['name']} is repeated, reserved or not a plain word")
        if not isinstance(entry["above"], list) or not all(isinstance(line, str) for line in entry["above"]):
            raise ValueError(f"{path}: {entry['name']} gives above as other than a list of lines")
        if entry["check"] not in PROOF_CHECKS:
            if not entry["runs"]:
                raise ValueError(f"{path}: {entry['name']} names no run")
            re.compile(entry["error"])
        names.add(entry["name"])
    if not table:
        raise ValueError(f"{path} lists no mutant")
    return table


def copy_rtl(files, folder, entry):
    """Copies the RTL into folder, with the mutant's one line changed if there is one.

    A line that the file holds more than once is told apart by the lines
    given as above, which must stand right over it.
    """
    copied = []
    for path in files:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        copied.append(target)
    if entry is None:
        return copied
    target = os.path.join(folder, entry["file"])
    if entry["file"] not in files:
        raise ValueError(f"{entry['file']} is not in the RTL lists")
    with open(target) as handle:
        lines = handle.read().split("\n")
    above = entry.get("above", [])
    places = [number for number, line in enumerate(lines)
              if line == entry["from"] and number >= len(above) and lines[number - len(above):number] == above]
    if len(places) != 1:
        raise ValueError(f"{entry['file']} holds the line to change {len(places)} times, not once")
    lines[places[0]] = entry["to"]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return copied


def judge(log_path, status, error):
    """Gives (passed, first error line, whether a line matches the named check)."""
    try:
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as reason:
        return None, f"unreadable log: {reason}", False
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    passed = status == 0 and verdicts == ["BENCH PASS"]
    first = next((line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line), "")
    named = next((line for line in lines if re.search(error, line)), "") if error else ""
    return passed, named or first, bool(named)


def judge_duty(log_path, status, duty, run, error):
    """The same for a run of the gate duty check, where every line that fails it must match error."""
    try:
        _, problems, rises, _ = judge_run(log_path, status, duty["binds"], duty["scope"], duty["record"], run,
                                          duty["tolerance"])
    except OSError as reason:
        return None, f"unreadable log: {reason}", False
    lines = problems + rises
    if not lines:
        return True, "", False
    other = next((line for line in lines if not error or not re.search(error, line)), "")
    return False, other or lines[0], not other


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="the mutants, each with its line change, runs and named check")
    parser.add_argument("--lists", nargs="+", required=True, help="RTL file lists")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="files after the RTL in each simulation list")
    parser.add_argument("--design", nargs="+", required=True, help="design files whose clk periods the runs take")
    parser.add_argument("--sim", required=True, help="simulator command line, with {list} for the file list")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--duty-probe", help="the probe of the gate duty check, with its bind statements")
    parser.add_argument("--duty-record", help="the duty record that the gate duty check holds a run to")
    parser.add_argument("--duty-tolerance", type=float, help="the rise over the duty record that still passes")
    parser.add_argument("--duty-scope", default="", help="hierarchical path of the DUT in the probe's lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    # Proof entries are left to make mutant-proofs.
    try:
        table = read_table(args.table)
        proofs = [entry for entry in table if entry["check"] in PROOF_CHECKS]
        table = [entry for entry in table if entry["check"] not in PROOF_CHECKS]
        periods = [clk_period(path) for path in args.design]
        files = []
        for path in args.lists:
            with open(path) as handle:
                files.extend(line.strip() for line in handle if line.strip())
    except (OSError, ValueError) as error:
        print(f"mutant_checks: FAIL: {error}")
        return 1
    missing = [path for path in files + args.models + [args.bench] if not os.path.isfile(path)]
    if missing or "{list}" not in args.sim:
        print(f"mutant_checks: FAIL: missing {missing[:3]}" if missing else "mutant_checks: FAIL: no {list} in --sim")
        return 1

    # GATE DUTY
    duty = None
    if any(entry["check"] == "gate duty" for entry in table):
        if not args.duty_probe or not args.duty_record or args.duty_tolerance is None:
            print("mutant_checks: FAIL: a mutant names the gate duty check, which needs its probe, record and tolerance")
            return 1
        binds, reason = read_binds(args.duty_probe)
        if reason:
            print(f"mutant_checks: FAIL: gate duty: {reason}")
            return 1
        try:
            record = read_record(args.duty_record)
        except ValueError as error:
            print(f"mutant_checks: FAIL: gate duty: {error}")
            return 1
        duty = dict(binds=binds, record=record, tolerance=args.duty_tolerance, scope=args.duty_scope)

    # COPIES
    shutil.rmtree(args.out, ignore_errors=True)
    copies = {"rtl": None}
    copies.update((entry["name"], entry) for entry in table)
    lists = {}
    for name, entry in copies.items():
        folder = os.path.join(args.out, name)
        try:
            copied = copy_rtl(files, folder, entry)
        except (OSError, ValueError) as error:
            print(f"mutant_checks: FAIL: {name}: {error}")
            return 1
        lists[name, "bench"] = os.path.join(folder, "list.f")
        with open(lists[name, "bench"], "w") as handle:
            handle.write("\n".join([args.bench] + copied + args.models) + "\n")
        if duty:
            lists[name, "gate duty"] = os.path.join(folder, "duty.f")
            with open(lists[name, "gate duty"], "w") as handle:
                handle.write("\n".join([args.bench] + copied + args.models + [args.duty_probe]) + "\n")
        if any(missing_files(path) for key, path in lists.items() if key[0] == name):
            print(f"mutant_checks: FAIL: {name}: the list names missing files")
            return 1

    # RUNS
    # The unchanged RTL takes every run that a mutant names, with each check
    # named for it, so a run that fails for another reason is seen.
    runs = sorted({(entry["check"], run) for entry in table for run in entry["runs"]})
    jobs = [("rtl", check, run, period) for check, run in runs for period in periods]
    jobs += [(entry["name"], entry["check"], run, period) for entry in table for run in entry["runs"]
             for period in periods]

    def one(job):
        name, check, run, period = job
        label = re.sub(r"[^A-Za-z0-9]+", "_", run).strip("_") + f"_{period}ns"
        if check == "gate duty":
            label += "_duty"
        log_path = os.path.join(args.out, name, label + ".log")
        command = args.sim.replace("{list}", lists[name, check])
        status, seconds = simulate(command, f"{run} +period_ns={period}", log_path)
        return job, log_path, status, seconds

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, jobs))

    # VERDICTS
    failed = []
    rows = []
    for (name, check, run, period), log_path, status, seconds in results:
        entry = copies[name]
        error = entry["error"] if entry else ""
        if check == "gate duty":
            passed, first, named = judge_duty(log_path, status, duty, f"{run} +period_ns={period}", error)
        else:
            passed, first, named = judge(log_path, status, error)
        if entry is None:
            ok = passed is True
            outcome = "passes" if ok else f"does not pass: {first or 'no BENCH PASS'}"
        else:
            ok = passed is False and named
            if passed is None:
                outcome = first
            elif passed:
                outcome = "survives: the run passes"
            elif not named:
                outcome = f"fails, but not at the named check: {first}"
            else:
                outcome = "caught at the named check"
        label = run + (" (duty)" if check == "gate duty" else "")
        if not ok:
            failed.append(f"{name} {label} at {period} ns")
        rows.append(f"{name:<22} {label:<23} {period:>6} ns  {seconds:5.1f} s  {'ok  ' if ok else 'FAIL'} {outcome}")
        if entry is not None and ok:
            rows.append(f"{'':<22} {'':<23} {'':>9}  {'':>7}       {first}")

    report = "\n".join(rows)
    with open(os.path.join(args.out, "mutants.txt"), "w") as handle:
        handle.write(report + "\n")
    print(report)
    elapsed = time.time() - started
    if failed:
        print(f"mutant_checks: FAIL ({'; '.join(failed)}), in {elapsed:.0f} s")
        return 1
    print(f"mutant_checks: PASS, {len(table)} of {len(table)} mutants fail at their named checks at "
          f"{' and '.join(str(period) for period in periods)} ns, and the RTL passes those runs, in {elapsed:.0f} s"
          + (f", with {len(proofs)} proof {'entry' if len(proofs) == 1 else 'entries'} left to make mutant-proofs"
             if proofs else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
