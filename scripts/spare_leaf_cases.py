#!/usr/bin/env python3
"""Bad inputs of the spare report's leaf rule, made from the dump of any
layout: one spare flop of each kind loses every free-running leaf within the
limit, whose drivers are fed from the gated clock of a functional gate."""

import argparse
import sys

import spare_report
from spare_report import CLOCK_GATE, SPARE_GATE, Layout, ReportError, clock_leaves


def gated_clocks(layout):
    """GCLK net of the first functional gate of each clock, by name."""
    found = {}
    for name in sorted(layout.cells):
        if name == SPARE_GATE or not CLOCK_GATE.search(layout.master(name)):
            continue
        port, _, inversions = layout.clock_trace(layout.net(name, "CLK"))
        net = layout.net(name, "GCLK")
        if port is not None and not inversions % 2 and net != "-":
            found.setdefault(port, net)
    return found


def patched(path, drivers, net):
    """The dump with the input of every listed leaf driver moved to net."""
    lines = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin" and fields[1] in drivers and fields[3] == "INPUT":
                fields[4] = net
                line = "\t".join(fields) + "\n"
            lines.append(line)
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder for the patched dumps and cases.txt")
    args = parser.parse_args()

    try:
        layout = Layout(args.dump)
        plan, clusters = spare_report.read_plan(args.plan)
        chains = spare_report.read_chains(args.chains)
        *_, found = spare_report.check(layout, plan, clusters, chains, "*.stage1[$]*", 200.0,
                                           args.limit)
    except (OSError, ReportError) as error:
        sys.exit(f"spare leaf cases: {error}")
    rows = [row for row in found["rows"] if row["free"]]
    if not rows:
        sys.exit("spare leaf cases: no spare flop has a free-running leaf")
    gates = gated_clocks(layout)
    leaves = clock_leaves(layout)

    # The flop to damage of each kind: the clk flop behind the spare gate
    # and the one clocked from the start whose leaf is farthest, and the
    # first pclk flop.
    def source(row):
        return layout.clock_source(layout.net(row["flop"], "CLK"))[1]
    picks = {}
    for kind, test in (("clk_gated_tree", lambda row: row["clock"] == "clk" and source(row) is not None),
                       ("clk_from_start", lambda row: row["clock"] == "clk" and source(row) is None),
                       ("pclk", lambda row: row["clock"] == "pclk")):
        chosen = [row for row in rows if test(row)]
        if chosen:
            picks[kind] = max(chosen, key=lambda row: row["free"]["distance"]) if kind != "pclk" else chosen[0]

    worst = max(rows, key=lambda row: row["free"]["distance"])
    cases = [("base", "dump", args.limit, 0, "spare_report: PASS"),
             ("tight", "dump", round(worst["free"]["distance"] - 0.5, 1), 1,
              f"leaves: {worst['flop']} is {worst['free']['distance']:.1f} um")]
    for kind, row in picks.items():
        clock = row["clock"]
        if clock not in gates:
            sys.exit(f"spare leaf cases: no functional gate on {clock}")
        x, y = row["at"]
        drivers = {info["driver"] for net, info in leaves.items()
                   if info["port"] == clock and not info["gates"]
                   and any(inst != row["flop"] and abs(px - x) + abs(py - y) <= args.limit
                           for (inst, _), (px, py) in zip(info["pins"], info["points"]))}
        with open(f"{args.out}/{kind}.txt", "w") as out:
            out.write(patched(args.dump, drivers, gates[clock]))
        cases.append((kind, kind, args.limit, 1, f"leaves: {row['flop']} "))
        print(f"spare leaf cases: {kind}: {row['flop']} of cluster {row['cluster']} loses {len(drivers)} "
              f"free-running {clock} leaves, their drivers fed from {gates[clock]}")
    for kind in ("clk_gated_tree", "clk_from_start", "pclk"):
        if kind not in picks:
            print(f"spare leaf cases: {kind}: no such spare flop, no case")

    with open(f"{args.out}/cases.txt", "w") as out:
        for case in cases:
            out.write("|".join(str(field) for field in case) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
