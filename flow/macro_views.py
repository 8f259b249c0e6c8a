#!/usr/bin/env python3
"""Run-time copies of the sky130 SRAM views for the layout flow.

The Liberty copy replaces the 0.04 ns max_transition of the address and mask
pins, which no cell meets at ss and which stops repair, by 0.4 ns, and gives
the data, select and write-enable pins the same limit, which the timer would
not apply to an input. The views are characterized up to 0.04 ns only, so the
project holds every SRAM input to the macro's own default_max_transition (0.5
ns), well under the design's 1.5 ns. The flow repairs to 0.4 ns, since on the
first 12.0 ns layout a hold buffer's net into a top store data input read
0.501 ns extracted where the router estimated 0.45 ns or less. Sign-off lists
these pins as macro pins held to the SDC's limit.

The LEF copy gives every input pin an ANTENNAGATEAREA, because the kit's LEF
has none and nets into the macro could otherwise break the antenna rule while
the router's own check passes.

The standard-cell LEF copy drops the ANTENNAGATEAREA of the antenna diodes.
The kit gives the diode pin a gate area as large as its diffusion, so every
diode on a net lowered the ratios that the router checked, and sign-off, which
counts no gate there, found nets over the limit.
"""

import argparse
import pathlib
import re

GATE_AREA = "0.06"
INPUT_SLEW = 0.4


def copy_liberty(source, target):
    text = source.read_text()
    default = re.search(r"default_max_transition\s*:\s*([0-9.]+)\s*;", text)
    if default is None:
        raise SystemExit(f"{source}: no default_max_transition")
    if float(default.group(1)) < INPUT_SLEW:
        raise SystemExit(f"{source}: default_max_transition {default.group(1)} is below {INPUT_SLEW}")
    limit = f"{INPUT_SLEW}"
    out = []
    replaced = 0
    added = 0
    pending = False
    for line in text.splitlines(keepends=True):
        if re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            out.append(re.sub(r"0\.04", limit, line))
            replaced += 1
            continue
        group = re.match(r"\s*(bus|pin)\((\w+)", line)
        if group and not group.group(2).startswith(("din", "csb", "web")):
            pending = False
        elif group and not re.search(r"\[", line):
            pending = True
        out.append(line)
        if pending and re.match(r"\s*direction\s*:\s*input\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}max_transition       : {limit};\n")
            added += 1
            pending = False
    if replaced == 0:
        raise SystemExit(f"{source}: no 0.04 ns max_transition found")
    if added == 0:
        raise SystemExit(f"{source}: no data, select or write-enable input found")
    target.write_text(f"/* generated-by: flow/macro_views.py from {source.name} */\n" + "".join(out))
    return replaced + added


def copy_lef(source, target):
    lines = source.read_text().splitlines(keepends=True)
    out = []
    added = 0
    for line in lines:
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
    if added == 0:
        raise SystemExit(f"{source}: no input pin found")
    target.write_text(f"# generated-by: flow/macro_views.py from {source.name}\n" + "".join(out))
    return added


def copy_cell_lef(source, target):
    out = []
    dropped = 0
    antenna_cell = False
    for line in source.read_text().splitlines(keepends=True):
        if re.match(r"\s*MACRO\s", line):
            antenna_cell = False
        if re.match(r"\s*CLASS\s+CORE\s+ANTENNACELL\s*;", line):
            antenna_cell = True
        if antenna_cell and re.match(r"\s*ANTENNAGATEAREA\s", line):
            dropped += 1
            continue
        out.append(line)
    if dropped == 0:
        raise SystemExit(f"{source}: no gate area on an antenna cell found")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(f"# generated-by: flow/macro_views.py from {source.name}\n" + "".join(out))
    return dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, help="folder of sky130_sram_macros")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--cell-lef", required=True, help="standard-cell LEF of the kit")
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.macros:
        libs = sorted((kit / "lib").glob(f"{name}_TT_*.lib"))
        if len(libs) != 1:
            raise SystemExit(f"{name}: expected one typical Liberty, found {len(libs)}")
        limited = copy_liberty(libs[0], out / libs[0].name)
        added = copy_lef(kit / "lef" / f"{name}.lef", out / f"{name}.lef")
        print(f"{name}: {limited} input slew limits set, {added} input pins given a gate area")

    cell_lef = pathlib.Path(args.cell_lef)
    dropped = copy_cell_lef(cell_lef, out / "cells" / cell_lef.name)
    print(f"{cell_lef.name}: gate area dropped from {dropped} antenna cell pins")


if __name__ == "__main__":
    main()
