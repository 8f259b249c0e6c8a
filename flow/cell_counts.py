#!/usr/bin/env python3
"""Cell counts by unit from the synthesis report of cells by module."""

import re
import sys

MACRO = re.compile(r"^(sky130_sram_|RM_IHPSG13_)")
REGISTER = re.compile(r"(__|_)(s?e?df|sdf)[a-z]*_\d+$")
CLOCK_GATE = re.compile(r"(dlclkp|lgcp)_\d+$")


def read_report(path):
    units = {}
    unit = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            unit = header.group(1)
            if unit != "design hierarchy":
                units[unit] = {"cells": 0, "area": 0.0, "registers": 0, "gates": 0, "macros": 0}
            continue
        if unit is None or unit == "design hierarchy":
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or fields[1] == "-":
            continue
        count, area, cell = int(fields[0]), float(fields[1]), fields[2]
        if cell == "cells":
            continue
        row = units[unit]
        if MACRO.match(cell):
            row["macros"] += count
            continue
        row["cells"] += count
        row["area"] += area
        if REGISTER.search(cell):
            row["registers"] += count
        elif CLOCK_GATE.search(cell):
            row["gates"] += count
    return units


def main():
    units = read_report(sys.argv[1])
    print(f"{'unit':<16}{'cells':>8}{'area um2':>12}{'registers':>11}{'gates':>7}{'macros':>8}")
    total = {"cells": 0, "area": 0.0, "registers": 0, "gates": 0, "macros": 0}
    for name, row in units.items():
        print(f"{name:<16}{row['cells']:>8}{row['area']:>12.0f}{row['registers']:>11}{row['gates']:>7}{row['macros']:>8}")
        for key in total:
            total[key] += row[key]
    print(f"{'total':<16}{total['cells']:>8}{total['area']:>12.0f}{total['registers']:>11}{total['gates']:>7}{total['macros']:>8}")


if __name__ == "__main__":
    main()
