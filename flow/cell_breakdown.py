#!/usr/bin/env python3

import argparse
import collections
import re
import sys

KINDS = [
    "logic from synthesis",
    "logic rebuilt by setup repair",
    "flip-flops",
    "scan flip-flops",
    "scan-out buffers",
    "clock gates, RTL",
    "clock gates, synthesis",
    "clock tree buffers",
    "port buffers",
    "tie cells",
    "electrical repair buffers",
    "setup repair buffers",
    "hold buffers",
    "antenna diodes",
    "antenna loads and repeaters",
    "unclassified",
]
APART = ["taps", "fill", "macros"]

FLOP = re.compile(r"__e?df[a-z]+_\d+$")
SCAN_FLOP = re.compile(r"__s(e?df|df)[a-z]+_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
TIE = re.compile(r"__conb_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s|bufbuf)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
STRENGTH = re.compile(r"_(\d+)$")
NUMBER = re.compile(r"(\d+)$")

TOOL_NAMES = [
    (re.compile(r"^(TAP_|PHY_)"), "taps"),
    (re.compile(r"^FILLER_"), "fill"),
    (re.compile(r"^ANTENNA_"), "antenna diodes"),
    (re.compile(r"^(antload|antbuf)\d+$"), "antenna loads and repeaters"),
    (re.compile(r"^(clkbuf_|clkload\d|clk_delay_\d+$)"), "clock tree buffers"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^scan_out_buffer_\d+$"), "scan-out buffers"),
    (re.compile(r"^remap\d+$"), "logic rebuilt by setup repair"),
    (re.compile(r"^rebuffer\d+$"), "rebuffer"),
    (re.compile(r"^(load_slew|max_cap)\d+$"), "split load"),
]


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["name", "master", "type"]:
            sys.exit(f"{path}: not a cell table")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows[fields[0]] = dict(zip(header, fields))
    if not rows:
        sys.exit(f"{path}: no cells")
    return rows


def stage_label(stage):
    return stage.split("_")[0] + "_" + stage.split("_")[1] if stage[0].isdigit() else stage


class Classifier:
    def __init__(self, stages, tables):
        self.synthesis = set(tables[stages[0]])
        self.birth = {}
        for stage in stages:
            for name in tables[stage]:
                self.birth.setdefault(name, stage)

        # The resizer names a buffer by the way it was made, not by the
        # command. Setup repair splits loads under the name load_slew too,
        # and timing-driven placement repairs slew, load and fan-out under
        # the name rebuffer. A split-load buffer counts as setup repair when
        # its number follows the first rebuilt cone of its stage.
        self.first_remap = {}
        for name, stage in self.birth.items():
            if name.startswith("remap"):
                number = int(NUMBER.search(name).group(1))
                self.first_remap[stage] = min(number, self.first_remap.get(stage, number))

    def kind(self, row):
        name, master, cell_type = row["name"], row["master"], row["type"]
        if cell_type == "BLOCK":
            return "macros"
        if cell_type == "CORE_WELLTAP":
            return "taps"
        if cell_type == "CORE_SPACER":
            return "fill"
        if cell_type == "CORE_ANTENNACELL":
            return "antenna diodes"
        if CLOCK_GATE.search(master):
            return "clock gates, RTL" if name.endswith(".u_cell") else "clock gates, synthesis"
        if TIE.search(master):
            return "tie cells"
        for pattern, kind in TOOL_NAMES:
            if not pattern.search(name):
                continue
            stage = self.birth[name]
            if kind == "rebuffer":
                return "electrical repair buffers" if "place_global" in stage else "setup repair buffers"
            if kind == "split load":
                first = self.first_remap.get(stage)
                if first is not None and int(NUMBER.search(name).group(1)) > first:
                    return "setup repair buffers"
                return "electrical repair buffers"
            return kind
        if name in self.synthesis:
            if SCAN_FLOP.search(master):
                return "scan flip-flops"
            if FLOP.search(master):
                return "flip-flops"
            return "logic from synthesis"
        return "unclassified"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        cells = []
        for column, (cell, width) in enumerate(zip(row, widths)):
            number = isinstance(cell, (int, float)) or re.fullmatch(r"[+-]?[0-9.]+", str(cell))
            cells.append(str(cell).rjust(width) if column and number else str(cell).ljust(width))
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signed(value):
    return f"{value:+d}" if value else "."


def breakdown(stages, tables, classifier):
    counts = {}
    for stage in stages:
        counts[stage] = collections.Counter(classifier.kind(row) for row in tables[stage].values())
    labels = [stage_label(stage) for stage in stages]

    rows = []
    for kind in KINDS + APART:
        rows.append([kind] + [counts[stage][kind] for stage in stages])
    rows.insert(len(KINDS), ["standard cells"] + [sum(counts[stage][kind] for kind in KINDS) for stage in stages])
    print("Cells by kind in each stage database\n")
    print(rst_table(["kind"] + labels, rows))

    rows = []
    for kind in KINDS + APART:
        changes = [counts[stage][kind] - counts[previous][kind] for previous, stage in zip(stages, stages[1:])]
        rows.append([kind] + [signed(change) for change in changes])
    added, removed, resized = [], [], []
    for previous, stage in zip(stages, stages[1:]):
        before, after = tables[previous], tables[stage]
        added.append(sum(1 for name in after if name not in before))
        removed.append(sum(1 for name in before if name not in after))
        resized.append(sum(1 for name, row in after.items() if name in before and before[name]["master"] != row["master"]
                           and classifier.kind(before[name]) == classifier.kind(row)))
    rows.append(["cells added"] + added)
    rows.append(["cells removed"] + removed)
    rows.append(["cells resized"] + resized)
    print("\nChange that each stage made, by kind\n")
    print(rst_table(["kind"] + labels[1:], rows))

    unclassified = [name for name, row in tables[stages[-1]].items() if classifier.kind(row) == "unclassified"]
    if unclassified:
        print(f"\nunclassified in {stages[-1]}: {len(unclassified)}, first {', '.join(sorted(unclassified)[:10])}")


# IDLE CELLS
def loads(row):
    if row["loads"] == "-":
        return 0, []
    count, _, names = row["loads"].partition(":")
    return int(count), [] if names in ("", "*") else names.split(",")


def strength(master):
    return int(STRENGTH.search(master).group(1))


def distance(first, second):
    return abs(float(first["x"]) - float(second["x"])) + abs(float(first["y"]) - float(second["y"]))


# A hold buffer can go while every worst hold path that runs through it
# keeps the margin after the delays of the buffers taken from it. Buffers go
# shortest delay first.
def spare_hold_buffers(table, kind, hold_margin):
    timed = {name: row for name, row in table.items()
             if kind[name] == "hold buffers" and row["hold"] != "-" and row["delay"] != "-"}
    spare = {name: float(row["hold"]) - hold_margin for name, row in timed.items()}
    owners = collections.defaultdict(list)
    for name, row in timed.items():
        for other in row["path"].split(","):
            if other in timed:
                owners[other].append(name)
    idle = []
    for delay, name in sorted((float(row["delay"]), name) for name, row in timed.items()):
        if all(spare[owner] >= delay for owner in owners[name]):
            for owner in owners[name]:
                spare[owner] -= delay
            idle.append(name)
    return timed, idle


def idle_cells(stages, tables, classifier, hold_margin, spare_file, upsized_file):
    stage = stages[-1]
    upsized_names = []
    table = tables[stage]
    kind = {name: classifier.kind(row) for name, row in table.items()}
    found = {}

    def add(finding, name):
        found.setdefault(finding, collections.Counter())
        if name is not None:
            found[finding][kind[name]] += 1

    repeaters = {name for name, row in table.items()
                 if (BUFFER.search(row["master"]) or INVERTER.search(row["master"]))
                 and kind[name] != "clock tree buffers" and row["driver"] != "-"}

    # Outputs that reach nothing
    add("outputs reach nothing, antenna cells aside", None)
    add("antenna loads and repeaters with an open output", None)
    add("tie cells with no load", None)
    for name, row in table.items():
        if kind[name] in APART or kind[name] == "antenna diodes" or row["loads"] != "0:":
            continue
        if kind[name] == "antenna loads and repeaters":
            add("antenna loads and repeaters with an open output", name)
        elif kind[name] == "tie cells":
            add("tie cells with no load", name)
        else:
            add("outputs reach nothing, antenna cells aside", name)

    # Repeaters in series
    for label in ("buffer into one buffer, within 20 um", "buffer into one buffer, farther",
                  "inverter into one inverter, within 20 um", "inverter into one inverter, farther"):
        add(label, None)
    for name in repeaters:
        row = table[name]
        count, names = loads(row)
        if count != 1 or names[0] not in repeaters:
            continue
        load = table[names[0]]
        near = "within 20 um" if distance(row, load) <= 20 else "farther"
        if BUFFER.search(row["master"]) and BUFFER.search(load["master"]):
            add(f"buffer into one buffer, {near}", name)
        elif INVERTER.search(row["master"]) and INVERTER.search(load["master"]):
            add(f"inverter into one inverter, {near}", name)

    # Buffers in series
    # The driver feeds the buffer alone and the buffer feeds one load, so the
    # buffer shields nothing. It still may mend slew on a long wire.
    series = "buffer in series, one load before and after"
    upsized = "the same, driver sized up after the buffer went in"
    add(series, None)
    add(upsized, None)
    for name in repeaters:
        row = table[name]
        driver = table.get(row["driver"])
        if not BUFFER.search(row["master"]) or kind[name] == "hold buffers" or driver is None:
            continue
        if kind[row["driver"]] in APART or driver["loads"] != f"1:{name}" or loads(row)[0] != 1:
            continue
        add(series, name)
        then = tables[classifier.birth[name]].get(row["driver"])
        if then is not None and STRENGTH.search(then["master"]) and STRENGTH.search(driver["master"]) \
                and strength(then["master"]) < strength(driver["master"]):
            add(upsized, name)
            upsized_names.append(name)

    # Hold buffers that their slack would let go
    timed, spare = spare_hold_buffers(table, kind, hold_margin)
    hold_count = sum(1 for name in table if kind[name] == "hold buffers")
    if len(timed) != hold_count:
        sys.exit(f"{stage}: {hold_count - len(timed)} of {hold_count} hold buffers have no slack in the table")
    let_go = f"hold buffers that slack would let go, margin {hold_margin} ns"
    add(let_go, None)
    for name in spare:
        add(let_go, name)
    if spare_file:
        with open(spare_file, "w") as output:
            print("\n".join(sorted(spare)), file=output)
    if upsized_file:
        with open(upsized_file, "w") as output:
            print("\n".join(sorted(upsized_names)), file=output)

    # Scan-out paths
    paths = []
    for name, row in table.items():
        _, names = loads(row)
        for port in names:
            if not port.startswith("port:scan_out"):
                continue
            chain = []
            current = name
            while current in repeaters:
                chain.append(table[current]["master"].split("__")[-1])
                current = table[current]["driver"]
            paths.append([port[5:], current, " ".join(reversed(chain))])

    print(f"\nCells that may serve no function in {stage}\n")
    rows = []
    for finding, kinds in found.items():
        detail = ", ".join(f"{kind_name} {count}" for kind_name, count in kinds.most_common())
        rows.append([finding, sum(kinds.values()), detail or "-"])
    print(rst_table(["finding", "cells", "by kind"], rows))
    print(f"\n{len(timed)} hold buffers, timed on the stage's own SPEF at both corners.")

    print(f"\nScan-out paths in {stage}\n")
    print(rst_table(["port", "driver", "buffers and inverters"], sorted(paths)))

    ranked = sorted(timed.values(), key=lambda row: float(row["hold"]) - float(row["delay"]), reverse=True)
    print("\nHold buffers with the most slack to spare\n")
    print(rst_table(["buffer", "master", "hold slack", "delay", "setup slack"],
                    [[row["name"], row["master"].split("__")[-1], f"{float(row['hold']):.3f}",
                      f"{float(row['delay']):.3f}", row["setup"] if row["setup"] == "-" else f"{float(row['setup']):.3f}"]
                     for row in ranked[:10]]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of the stage tables")
    parser.add_argument("--idle", action="store_true", help="look for idle cells in the last stage")
    parser.add_argument("--hold-margin", type=float, default=0.05)
    parser.add_argument("--kinds", help="write the kind of each cell of the last stage here")
    parser.add_argument("--spare", help="write the hold buffers that slack would let go here")
    parser.add_argument("--upsized", help="write the series buffers behind a driver sized up later here")
    parser.add_argument("stages", nargs="+")
    arguments = parser.parse_args()

    tables = {stage: read_table(f"{arguments.tables}/{stage}.tsv") for stage in arguments.stages}
    classifier = Classifier(arguments.stages, tables)
    breakdown(arguments.stages, tables, classifier)

    last = arguments.stages[-1]
    if arguments.kinds:
        with open(arguments.kinds, "w") as output:
            for name, row in sorted(tables[last].items()):
                print(f"{name}\t{row['master']}\t{classifier.kind(row)}\t{classifier.birth[name]}", file=output)
    if arguments.idle:
        idle_cells(arguments.stages, tables, classifier, arguments.hold_margin, arguments.spare, arguments.upsized)


if __name__ == "__main__":
    main()
