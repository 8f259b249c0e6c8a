#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from cell_breakdown import APART, BUFFER, INVERTER, Classifier, read_table, rst_table  # noqa: E402

UNITS = ["u_apb", "u_win", "u_ctl", "u_vlc", "u_bpl", "u_pred", "u_scan"]
TOP = "top level"
SPARES = "spares"
ROWS = UNITS + [TOP, SPARES]
OPEN = object()

CAUSES = ["synthesis", "setup repair", "hold repair", "ports", "clock tree", "spares", "other"]
CAUSE_OF_KIND = {
    "logic from synthesis": "synthesis",
    "flip-flops": "synthesis",
    "scan flip-flops": "synthesis",
    "clock gates, RTL": "synthesis",
    "clock gates, synthesis": "synthesis",
    "tie cells": "synthesis",
    "logic rebuilt by setup repair": "setup repair",
    "setup repair buffers": "setup repair",
    "electrical repair buffers": "setup repair",
    "hold buffers": "hold repair",
    "clock tree buffers": "clock tree",
    "port buffers": "ports",
    "scan-out buffers": "ports",
    "antenna diodes": "other",
    "antenna loads and repeaters": "other",
}

# The spare clusters and the spare clock tree below clk_spare_gate.
SPARE = re.compile(r"^spare_|clk_spare")
# The pclk tree is built by name outside the tree builder, and the kinds of
# the cell breakdown do not know it.
PCLK_TREE = re.compile(r"^pclk_tree_")


# A dump folder names the layout folder it was made from, so that the dumps
# of another folder of the same name are never taken.
def stage_tables(layout, dumps, stages):
    source = f"{dumps}/source"
    if not os.path.isfile(source):
        sys.exit(f"cell table: {dumps} does not name its layout folder")
    with open(source) as named:
        folder = named.read().strip()
    if folder != os.path.realpath(layout):
        sys.exit(f"cell table: the dumps in {dumps} are of {folder}, not {os.path.realpath(layout)}")
    tables = {}
    for stage in stages:
        database = f"{layout}/{stage}.odb"
        dump = f"{dumps}/{stage}.tsv"
        if not os.path.isfile(database):
            sys.exit(f"cell table: no database {database}")
        if not os.path.isfile(dump):
            sys.exit(f"cell table: no dump {dump} of {database}")
        if os.path.getmtime(dump) < os.path.getmtime(database):
            sys.exit(f"cell table: {dump} is older than {database}")
        tables[stage] = read_table(dump)
        if not {"loads", "drivers"} <= set(next(iter(tables[stage].values()))):
            sys.exit(f"cell table: {dump} has no connections")
    return tables


def kind_of(classifier, row):
    if SPARE.search(row["name"]) and row["type"] not in ("CORE_WELLTAP", "CORE_SPACER", "BLOCK"):
        return "spares"
    kind = classifier.kind(row)
    if kind == "unclassified" and PCLK_TREE.search(row["name"]):
        return "clock tree buffers"
    return kind


# UNITS
# A cell of synthesis carries its unit in its name, and one without a unit
# belongs to the top level. A cell that the layout added takes the unit that
# most of its loads belong to, followed through other added cells, and on a
# tie the unit of its driver. A cell whose loads lead to no unit (an output
# port buffer, an antenna diode) takes the unit of its drivers in the same
# way, and failing both it belongs to the top level. Ports vote for nothing.
class Units:
    def __init__(self, table, synthesis, spare):
        self.table = table
        self.synthesis = synthesis
        self.spare = spare
        self.forward = {}
        self.backward = {}

    def own(self, name):
        if name in self.spare:
            return SPARES
        prefix = name.split(".", 1)[0]
        if "." in name and prefix in UNITS:
            return prefix
        if name in self.synthesis:
            return TOP
        return None

    def connected(self, name, field):
        value = self.table[name][field]
        return [other for other in value.split(" ") if other and not other.startswith("port:")] if value != "-" else []

    def follow(self, name, field, memory):
        if self.own(name) is not None:
            return self.own(name)
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if not expanded:
                if current in memory:
                    continue
                # An open cell votes for nothing, so that a loop through
                # added cells ends.
                memory[current] = OPEN
                stack.append((current, True))
                stack.extend((other, False) for other in self.connected(current, field)
                             if self.own(other) is None and other not in memory)
                continue
            votes = collections.Counter()
            for other in self.connected(current, field):
                unit = self.own(other) or memory.get(other)
                if unit and unit is not OPEN:
                    votes[unit] += 1
            memory[current] = self.choose(current, votes, field == "loads")
        return memory[name] if memory[name] is not OPEN else None

    def choose(self, name, votes, forward):
        if not votes:
            return None
        most = max(votes.values())
        tied = [unit for unit in ROWS if votes[unit] == most]
        if len(tied) > 1 and forward:
            driver = self.follow(name, "drivers", self.backward)
            if driver in tied:
                return driver
        return tied[0]

    def unit(self, name):
        return self.own(name) or self.follow(name, "loads", self.forward) \
            or self.follow(name, "drivers", self.backward) or TOP


# GROUPS
# Every cell, and the buffers and inverters among them, delay cells included.
GROUPS = ["cells", "buffers and inverters"]


def groups_of(master):
    if BUFFER.search(master) or INVERTER.search(master):
        return GROUPS
    return GROUPS[:1]


def count(layout, dumps, stages):
    tables = stage_tables(layout, dumps, stages)
    classifier = Classifier(stages, tables)
    table = tables[stages[-1]]
    kinds = {name: kind_of(classifier, row) for name, row in table.items()}
    unclassified = sorted(name for name, kind in kinds.items()
                          if kind not in CAUSE_OF_KIND and kind not in APART and kind != "spares")
    if unclassified:
        patterns = collections.Counter(re.sub(r"\d+", "N", name) for name in unclassified)
        listed = ", ".join(f"{pattern} {number}" for pattern, number in patterns.most_common(10))
        sys.exit(f"cell table: {len(unclassified)} unclassified cells in {layout}/{stages[-1]}: {listed}")

    spare = {name for name, kind in kinds.items() if kind == "spares"}
    units = Units(table, classifier.synthesis, spare)
    counts = {group: collections.Counter() for group in GROUPS}
    for name, row in tables[stages[0]].items():
        if classifier.kind(row) not in APART:
            for group in groups_of(row["master"]):
                counts[group][units.own(name), "netlist"] += 1
    apart = collections.Counter()
    cells = []
    for name in sorted(table):
        kind = kinds[name]
        if kind in APART:
            apart[kind] += 1
            continue
        cause = "spares" if kind == "spares" else CAUSE_OF_KIND[kind]
        unit = units.unit(name)
        for group in groups_of(table[name]["master"]):
            counts[group][unit, cause] += 1
        cells.append((name, table[name]["master"], kind, cause, unit))
    return counts, apart, cells


# The netlist column counts the cells of the floorplan database, which is the
# synthesized netlist, and stays out of the total.
def grid(counts):
    rows = []
    for unit in ROWS:
        values = [counts[unit, cause] for cause in CAUSES]
        rows.append([unit, counts[unit, "netlist"]] + values + [sum(values)])
    rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, len(CAUSES) + 3)])
    return rows


def signed(value):
    return f"{value:+d}" if value else "0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="build folder of the layout")
    parser.add_argument("--layout-dumps", required=True)
    parser.add_argument("--reference", required=True, help="build folder of the reference")
    parser.add_argument("--reference-dumps", required=True)
    parser.add_argument("--cells", help="write the unit and cause of every placed cell of the layout here")
    parser.add_argument("stages", nargs="+", help="stages in flow order, from the floorplan to the one tabled")
    arguments = parser.parse_args()

    stage = arguments.stages[-1]
    reference, reference_apart, _ = count(arguments.reference, arguments.reference_dumps, arguments.stages)
    layout, layout_apart, cells = count(arguments.layout, arguments.layout_dumps, arguments.stages)
    header = ["unit", "netlist"] + CAUSES + ["total"]

    for group in GROUPS:
        for title, by_group, apart, folder in (("Reference", reference, reference_apart, arguments.reference),
                                               ("Layout", layout, layout_apart, arguments.layout)):
            counts = by_group[group]
            total = sum(value for (unit, cause), value in counts.items() if cause in CAUSES)
            spares = sum(value for (unit, cause), value in counts.items() if cause == "spares")
            aside = f" ({', '.join(f'{kind} {apart[kind]}' for kind in APART)} apart)" if group == GROUPS[0] else ""
            print(f"{title}, {group}: ``{folder}/{stage}.odb``, {total} placed, {total - spares} without spares{aside}\n")
            print(rst_table(header, grid(counts)))
            print()

        print(f"Difference in {group}, layout less reference, at {stage}\n")
        rows = [[row[0]] + [signed(value - base) for value, base in zip(row[1:], base_row[1:])]
                for row, base_row in zip(grid(layout[group]), grid(reference[group]))]
        print(rst_table(header, rows))
        print()

    if arguments.cells:
        with open(arguments.cells, "w") as output:
            for row in cells:
                print("\t".join(row), file=output)


if __name__ == "__main__":
    main()
