"""Bench runs of the own checks: the file lists they read and one simulation a run."""

import os
import shlex
import subprocess
import time


def missing_files(list_path):
    if not os.path.isfile(list_path):
        return [list_path]
    with open(list_path) as handle:
        return [line.strip() for line in handle if line.strip() and not os.path.isfile(line.strip())]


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
