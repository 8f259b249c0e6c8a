#!/usr/bin/env python3
"""Clock power of the base and of the spare flop trial at each grade, from
sign-off's power runs."""

import argparse
import csv
import json
import os
import re
import sys

FIGURES = ("clock_power_mw", "sequential_power_mw", "power_mw")


class RunError(Exception):
    pass


def read_run(folder, cells):
    """Period, figures and the power of some instances (W) of one power run."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise RunError(f"{path}: {error}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise RunError(f"{path}: no power check")
    if power.get("status") != "pass":
        raise RunError(f"{path}: the power check is {power.get('status')}")
    figures = {}
    for name in FIGURES:
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise RunError(f"{path}: no {name}")
        figures[name] = value
    period = None
    for item in power.get("items", []):
        match = re.search(r"runs clk at ([\d.]+) ns", item.get("text", ""))
        if item.get("name") == "period/clk" and match:
            period = float(match.group(1))
    if period is None:
        raise RunError(f"{path}: no clk period in the power check")

    instances = {}
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["instance"] in cells:
                    instances[row["instance"]] = float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        raise RunError(f"{path}: {error}")
    missing = [name for name in cells if name not in instances]
    if missing:
        raise RunError(f"{path}: no row for {' '.join(missing)}")
    return period, figures, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="the edit's spare_flop.txt")
    parser.add_argument("--runs", nargs=2, action="append", required=True, metavar=("BASE", "TRIAL"),
                        help="power run folders of the base and the trial at one grade")
    args = parser.parse_args()

    try:
        with open(args.record) as handle:
            record = {line.split()[0]: line.split()[1:] for line in handle if line.strip()}
        flop, leaf_driver = record["flop"][0], record["leaf"][1]
    except (OSError, KeyError, IndexError) as error:
        print(f"power_table: FAIL: {args.record}: {error!r}")
        return 1
    cells = (flop, leaf_driver)

    rows = []
    try:
        for base_folder, trial_folder in args.runs:
            base_period, base, base_cells = read_run(base_folder, cells)
            trial_period, trial, trial_cells = read_run(trial_folder, cells)
            if base_period != trial_period:
                raise RunError(f"{base_folder} runs clk at {base_period} ns, {trial_folder} at {trial_period} ns")
            rows.append((base_period, base, trial, base_cells, trial_cells))
    except RunError as error:
        print(f"power_table: FAIL: {error}")
        return 1

    print(f"Taken flop {flop}, clk leaf driver {leaf_driver}. Power in mW, changes and cells in uW.")
    print()
    head = ("clk ns", "clock base", "clock trial", "change", "sequential change", "total change",
            "flop base", "flop trial", "driver base", "driver trial")
    print(" | ".join(head))
    for period, base, trial, base_cells, trial_cells in rows:
        values = [f"{period:.2f}", f"{base['clock_power_mw']:.4f}", f"{trial['clock_power_mw']:.4f}"]
        values += [f"{(trial[name] - base[name]) * 1000:+.2f}" for name in FIGURES]
        values += [f"{base_cells[flop] * 1e6:.3f}", f"{trial_cells[flop] * 1e6:.3f}",
                   f"{base_cells[leaf_driver] * 1e6:.3f}", f"{trial_cells[leaf_driver] * 1e6:.3f}"]
        print(" | ".join(values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
