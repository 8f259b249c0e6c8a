"""Bench runs of the own checks: the file lists they read and one simulation a run."""

import json
import os
import shlex
import subprocess
import time


def missing_files(list_path):
    if not os.path.isfile(list_path):
        return [list_path]
    with open(list_path) as handle:
        return [line.strip() for line in handle if line.strip() and not os.path.isfile(line.strip())]


def clk_period(design_path):
    """The clk period of a design file in ns. Raises ValueError with the reason."""
    try:
        with open(design_path) as handle:
            clocks = json.load(handle)["clocks"]
        periods = [float(clock["period_ns"]) for clock in clocks if clock.get("port") == "clk"]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise ValueError(f"no clocks in {design_path}: {error}")
    if len(periods) != 1 or not periods[0] > 0:
        raise ValueError(f"{design_path} gives {len(periods)} clk periods {periods}, not one positive period")
    return periods[0]


def simulate(command, plusargs, log_path):
    """Runs one bench run into its log, and gives its status and seconds."""
    started = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(command) + plusargs.split(), stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"cannot run {command.split()[0]}: {error}\n")
            status = 127
    return status, time.time() - started
