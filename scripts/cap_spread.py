#!/usr/bin/env python3
"""Extracted against estimated load capacitance, net by net."""

import argparse
import math
import statistics
import sys

COLUMNS = ["net", "kind", "driver", "driver_cell", "limit_pf", "load_pf", "wire_pf", "check_pf", "loads"]
BANDS = [(0.0, 0.1), (0.1, 0.25), (0.25, 0.4), (0.4, 0.5)]
FLOORS = [0.25, 0.4]


def read_table(path):
    nets = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                row["load_pf"] = float(row["load_pf"])
                row["wire_pf"] = float(row["wire_pf"])
                row["limit_pf"] = None if row["limit_pf"] == "-" else float(row["limit_pf"])
                row["check_pf"] = None if row["check_pf"] == "-" else float(row["check_pf"])
            except ValueError as error:
                sys.exit(f"{path}:{number}: {error}")
            if row["net"] in nets:
                sys.exit(f"{path}:{number}: net {row['net']} twice")

            # The limit check and the net's own sum must read the same load.
            if row["check_pf"] is not None and abs(row["check_pf"] - row["load_pf"]) > 1e-5 + 1e-3 * row["load_pf"]:
                sys.exit(f"{path}:{number}: check load {row['check_pf']} against net load {row['load_pf']}")
            nets[row["net"]] = row
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def rank(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def spread(values):
    if not values:
        return "no nets"
    return (f"{len(values):6d} nets  median {statistics.median(values):.3f}  "
            f"p99 {rank(values, 0.99):.3f}  worst {max(values):.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--place", required=True, help="table of the placement estimate")
    parser.add_argument("--route", required=True, help="table of the routed extraction")
    parser.add_argument("--near", type=float, default=0.5, help="estimated load over limit counted as near")
    parser.add_argument("--nets", help="matched nets with their ratios, written as a table")
    arguments = parser.parse_args()

    place = read_table(arguments.place)
    route = read_table(arguments.route)

    # MATCHING
    counts = {"placement only": 0, "routed only": 0, "clock or no parasitics": 0, "no limit at driver": 0,
              "driver changed": 0, "loads changed": 0, "same driver and loads": 0}
    near_lost = {"driver changed": 0, "loads changed": 0}
    same = []
    changed_loads = []
    for name, before in place.items():
        after = route.get(name)
        if after is None:
            counts["placement only"] += 1
            continue
        if before["kind"] != "signal" or after["kind"] != "signal":
            counts["clock or no parasitics"] += 1
            continue
        if before["limit_pf"] is None or after["limit_pf"] is None or before["load_pf"] <= 0:
            counts["no limit at driver"] += 1
            continue
        near = before["load_pf"] > arguments.near * before["limit_pf"]
        if (before["driver"], before["driver_cell"]) != (after["driver"], after["driver_cell"]):
            counts["driver changed"] += 1
            near_lost["driver changed"] += near
            continue
        entry = (name, before, after, after["load_pf"] / before["load_pf"], near)
        if before["loads"] != after["loads"]:
            counts["loads changed"] += 1
            near_lost["loads changed"] += near
            changed_loads.append(entry)
            continue
        counts["same driver and loads"] += 1
        same.append(entry)
    counts["routed only"] = sum(1 for name in route if name not in place)

    lines = []
    lines.append(f"Placement estimate: {arguments.place} ({len(place)} nets)")
    lines.append(f"Routed extraction:  {arguments.route} ({len(route)} nets)")
    lines.append("")
    lines.append("Nets")
    for label, count in counts.items():
        lines.append(f"  {label:26s} {count:6d}")
    lines.append(f"  near the limit at placement, then driver changed {near_lost['driver changed']}, "
                 f"loads changed {near_lost['loads changed']}")
    if not same:
        sys.exit("no net kept its driver and loads")

    # RATIOS
    # Bands go by the estimated load as a fraction of the driver's limit.
    def fraction(entry):
        return entry[1]["load_pf"] / entry[1]["limit_pf"]

    floors = sorted(set(FLOORS + [arguments.near]))
    lines.append("")
    lines.append("Extracted over estimated load, nets with the same driver and loads")
    lines.append(f"  {'all':24s} {spread([entry[3] for entry in same])}")
    for low, high in BANDS:
        values = [entry[3] for entry in same if low <= fraction(entry) < high]
        lines.append(f"  {f'estimate {low:.0%} to {high:.0%}':24s} {spread(values)}")
    for floor in floors:
        values = [entry[3] for entry in same if fraction(entry) >= floor]
        lines.append(f"  {f'estimate above {floor:.0%}':24s} {spread(values)}")
    near = [entry for entry in same if entry[4]]
    wire = [entry[2]["wire_pf"] / entry[1]["wire_pf"] for entry in near if entry[1]["wire_pf"] > 0]
    lines.append(f"  {f'above {arguments.near:.0%}, wire alone':24s} {spread(wire)}")

    # LOADS AGAINST LIMITS
    lines.append("")
    lines.append("Largest load over limit")
    for label, table, kind in (("placement, signal nets", place, "signal"), ("routed, signal nets", route, "signal"),
                               ("routed, clock nets", route, "clock")):
        rows = [row for row in table.values() if row["kind"] == kind and row["limit_pf"]]
        if not rows:
            sys.exit(f"no {kind} net with a limit")
        worst = max(rows, key=lambda row: row["load_pf"] / row["limit_pf"])
        over = sum(1 for row in rows if row["load_pf"] > row["limit_pf"])
        lines.append(f"  {label:24s} {worst['load_pf'] / worst['limit_pf']:.3f} ({worst['net']}, "
                     f"{worst['driver_cell']}, {worst['load_pf'] * 1000:.2f} of {worst['limit_pf'] * 1000:.2f} fF), "
                     f"{over} of {len(rows)} over the limit")
    worst = max(same, key=lambda entry: entry[2]["load_pf"] / entry[2]["limit_pf"])
    lines.append(f"  {'routed, matched nets':24s} {worst[2]['load_pf'] / worst[2]['limit_pf']:.3f} ({worst[0]}, "
                 f"{worst[2]['driver_cell']}, estimate {fraction(worst):.3f})")

    # MARGIN
    # Repair to (1 - m) of the limit keeps a net whose load grows by r under
    # the limit when (1 - m) r <= 1.
    lines.append("")
    lines.append("Margin m with (1 - m) r = 1")
    for floor in floors:
        values = [entry[3] for entry in same if fraction(entry) >= floor]
        if not values:
            sys.exit(f"no matched net above {floor:.0%} of its limit")
        p99 = rank(values, 0.99)
        lines.append(f"  estimate above {floor:.0%}: {len(values)} nets, p99 r {p99:.3f} m {1 - 1 / p99:.1%}, "
                     f"worst r {max(values):.3f} m {1 - 1 / max(values):.1%}")

    print("\n".join(lines))

    if arguments.nets:
        with open(arguments.nets, "w") as table:
            table.write("net\tdriver_cell\tlimit_pf\testimate_pf\textracted_pf\tratio\n")
            for name, before, after, ratio, _ in sorted(same, key=lambda entry: -entry[3]):
                table.write(f"{name}\t{after['driver_cell']}\t{after['limit_pf']:.6f}\t"
                            f"{before['load_pf']:.6f}\t{after['load_pf']:.6f}\t{ratio:.4f}\n")


if __name__ == "__main__":
    main()
