#!/usr/bin/env python3
"""Make the RTL copies of the proof entries of the mutant table, and judge the proofs run on them."""

import argparse
import json
import os
import shutil
import sys
import time

from mutant_checks import PROOF_CHECKS, copy_rtl, read_table

UNCHANGED = "rtl"
RTL_STEP = ("rtl_net", "RTL against its netlist")

# The netlist step of each kind of entry: its folder, which make mutant-proofs
# reads from the entry's compare file, and its label.
NETLIST_STEPS = {
    "proof": ("nets", "unchanged netlist against this one"),
    "port proof": ("ports", "the same, SRAM ports by their clocks"),
}


def read_lists(paths):
    files = []
    for path in paths:
        with open(path) as handle:
            files.extend(line.strip() for line in handle if line.strip())
    return files


def copies(args):
    """Writes the unchanged copy and one copy for each proof entry, each with its rtl.f."""
    try:
        table = read_table(args.table)
        files = read_lists(args.lists)
    except (OSError, ValueError) as error:
        print(f"mutant_proofs: FAIL: {error}")
        return 1
    entries = [entry for entry in table if entry["check"] in PROOF_CHECKS]
    if not entries:
        print(f"mutant_proofs: FAIL: {args.table} holds no proof entry")
        return 1
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"mutant_proofs: FAIL: missing {missing[:3]}")
        return 1

    shutil.rmtree(args.out, ignore_errors=True)
    for name, entry in [(UNCHANGED, None)] + [(entry["name"], entry) for entry in entries]:
        folder = os.path.join(args.out, name)
        try:
            copied = copy_rtl(files, folder, entry)
        except (OSError, ValueError) as error:
            print(f"mutant_proofs: FAIL: {name}: {error}")
            return 1
        with open(os.path.join(folder, "rtl.f"), "w") as handle:
            handle.write("\n".join(copied) + "\n")
        if entry:
            with open(os.path.join(folder, "compare"), "w") as handle:
                handle.write(NETLIST_STEPS[entry["check"]][0] + "\n")
            print(f"{name}: {entry['file']}: {entry['from'].strip()}  ->  {entry['to'].strip()}")

    with open(os.path.join(args.out, "entries.txt"), "w") as handle:
        handle.write("\n".join(entry["name"] for entry in entries) + "\n")
    with open(os.path.join(args.out, "started"), "w") as handle:
        handle.write(f"{time.time()}\n")
    return 0


def field(report, path):
    value = report
    for key in path.split("."):
        value = value[key]
    return value


def verdict(folder, args):
    """Gives (verdict, seconds, reason) of one step, or (why there is none, None, "")."""
    path = os.path.join(folder, args.report)
    try:
        with open(path) as handle:
            report = json.load(handle)
        return (str(field(report, args.verdict_field)), float(field(report, args.time_field)),
                str(field(report, args.why_field) or ""))
    except (OSError, ValueError, KeyError, TypeError) as error:
        return f"no verdict ({type(error).__name__}: {error})", None, ""


def table(args):
    """Prints a row for each step and passes only when every step ends as required."""
    try:
        with open(os.path.join(args.out, "entries.txt")) as handle:
            names = [line.strip() for line in handle if line.strip()]
        with open(os.path.join(args.out, "started")) as handle:
            started = float(handle.read())
        netlist_steps = {}
        for name in names:
            with open(os.path.join(args.out, name, "compare")) as handle:
                folder = handle.read().strip()
            steps = [step for step in NETLIST_STEPS.values() if step[0] == folder]
            if not steps:
                raise ValueError(f"{name} names the netlist step {folder}, which no kind of entry has")
            netlist_steps[name] = steps[0]
    except (OSError, ValueError) as error:
        print(f"mutant_proofs: FAIL: the copies are not there: {error}")
        return 1
    if args.refused and args.refused not in names:
        print(f"mutant_proofs: FAIL: {args.refused} is not a proof entry of this run")
        return 1

    # The unchanged side has no netlist step of its own.
    steps = [(UNCHANGED, *RTL_STEP)] + [(name, *step) for name in names for step in (RTL_STEP, netlist_steps[name])]
    rows = []
    failed = []
    for name, folder, label in steps:
        required = "NOT-EQUIVALENT" if name == args.refused and folder != RTL_STEP[0] else "EQUIVALENT"
        result, seconds, reason = verdict(os.path.join(args.out, name, folder), args)
        ok = result == required
        if not ok:
            failed.append(f"{name} {label}: {result}")
        time_text = f"{seconds:7.1f} s" if seconds is not None else f"{'':>9}"
        rows.append(f"{name:<22} {label:<36} {time_text}  {'ok  ' if ok else 'FAIL'} {result}")
        if result != "EQUIVALENT" and reason:
            rows.append(f"{'':<22} {reason}")

    report = "\n".join(rows)
    with open(os.path.join(args.out, "proofs.txt"), "w") as handle:
        handle.write(report + "\n")
    print(report)
    elapsed = time.time() - started
    if failed:
        print(f"mutant_proofs: FAIL ({'; '.join(failed)}), in {elapsed:.0f} s")
        return 1
    if args.refused:
        print(f"mutant_proofs: PASS, {args.refused} is refused NOT-EQUIVALENT in the netlist step, "
              f"and every RTL step is EQUIVALENT, in {elapsed:.0f} s")
    else:
        print(f"mutant_proofs: PASS, {len(names)} of {len(names)} proof {'entry' if len(names) == 1 else 'entries'} "
              f"EQUIVALENT to the unchanged RTL, in {elapsed:.0f} s")
    return 0


def bad_table(args):
    """Writes a table that holds one entry of the mutant table, taken as a proof entry of the kind
    it names, or as a plain proof entry where it names a check of the bench or the gate duty."""
    try:
        entries = [entry for entry in read_table(args.table) if entry["name"] == args.name]
    except (OSError, ValueError) as error:
        print(f"mutant_proofs: FAIL: {error}")
        return 1
    if len(entries) != 1:
        print(f"mutant_proofs: FAIL: {args.table} has no entry {args.name}")
        return 1
    entry = {key: entries[0][key] for key in ("name", "draw", "file", "above", "from", "to")}
    entry["check"] = entries[0]["check"] if entries[0]["check"] in PROOF_CHECKS else "proof"
    os.makedirs(os.path.dirname(args.write) or ".", exist_ok=True)
    with open(args.write, "w") as handle:
        json.dump([entry], handle, indent=2)
        handle.write("\n")
    return 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("copies")
    command.add_argument("--table", required=True)
    command.add_argument("--lists", nargs="+", required=True, help="RTL file lists")
    command.add_argument("--out", required=True)
    command.set_defaults(run=copies)

    command = commands.add_parser("table")
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True, help="file name of a step's report in its folder")
    command.add_argument("--verdict-field", required=True, help="dotted path of the verdict in the report")
    command.add_argument("--time-field", required=True, help="dotted path of the wall time in the report")
    command.add_argument("--why-field", required=True, help="dotted path of the reason for the verdict")
    command.add_argument("--refused", help="the entry whose netlist step must end NOT-EQUIVALENT")
    command.set_defaults(run=table)

    command = commands.add_parser("bad-table")
    command.add_argument("--table", required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--write", required=True)
    command.set_defaults(run=bad_table)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
