#!/usr/bin/env python3
"""Compare a metal-only edit's DEF with its base: what held and what moved."""

import argparse
import re
import sys

from def_text import read_sections, net_entries, net_name, via_names

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def split_net(entry):
    text = " ".join(line.strip() for line in entry)
    head, _, wiring = text.partition("+ ROUTED")
    pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])))
    return pins, wiring.strip()


def wire_figures(wiring):
    """Layers, vias and wire length (um) of a net's regular wiring."""
    layers = set()
    vias = set()
    length = 0
    for part in re.split(r"\bNEW\b", wiring.rstrip(" ;")):
        words = part.split()
        if not words:
            continue
        layers.add(words[0])
        if "RECT" not in words and words[-1] != ")":
            vias.add(words[-1])
        points = POINT.findall(part.split(" RECT ")[0])
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else x
                y = previous[1] if y == "*" else y
                length += abs(int(x) - int(previous[0])) + abs(int(y) - int(previous[1]))
            previous = (x, y)
    return layers, vias, length / 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--edited", required=True, help="nets the edit may change, one a line")
    args = parser.parse_args()

    with open(args.edited) as handle:
        edited = {line.strip() for line in handle if line.strip()}
    base = read_sections(args.base)
    edit = read_sections(args.edit)
    failures = []

    # SECTIONS BESIDE THE NETS
    print("| section | entries | edit |")
    print("|---|---|---|")
    for name in sorted(set(base) | set(edit)):
        if name == "NETS":
            continue
        if name not in base or name not in edit:
            failures.append(f"section {name} is in one file only")
            continue
        if name == "VIAS":
            old, new = via_names(base[name]), via_names(edit[name])
            changed = [via for via in old if old[via] != new.get(via)]
            added = sorted(set(new) - set(old))
            verdict = "same" if not changed and not added else f"{len(added)} added"
            if changed:
                failures.append(f"vias changed: {' '.join(changed)}")
                verdict = "changed"
        else:
            verdict = "same" if base[name] == edit[name] else "changed"
            if verdict == "changed":
                failures.append(f"section {name} changed")
        entries = len(base[name]) if name == "HEAD" else len(net_entries(base[name]))
        print(f"| {name} | {entries} | {verdict} |")

    # NETS
    old_nets = {net_name(entry): split_net(entry) for entry in net_entries(base["NETS"])}
    new_nets = {net_name(entry): split_net(entry) for entry in net_entries(edit["NETS"])}
    removed = sorted(set(old_nets) - set(new_nets))
    if removed:
        failures.append(f"nets removed: {' '.join(removed[:10])}")
    moved = sorted(name for name in new_nets if old_nets.get(name) != new_nets[name])
    held = len(new_nets) - len(moved)
    print()
    print(f"nets: {len(old_nets)} in the base, {len(new_nets)} in the edit, {held} held, {len(moved)} changed")
    print()
    print("| net | pins | wires | layers before | layers after | vias after | length um before | after |")
    print("|---|---|---|---|---|---|---|---|")
    touched = set()
    for name in moved:
        old_pins, old_wiring = old_nets.get(name, ((), ""))
        new_pins, new_wiring = new_nets[name]
        old_layers, _, old_length = wire_figures(old_wiring)
        new_layers, new_vias, new_length = wire_figures(new_wiring)
        touched |= old_layers | new_layers
        pins = "same" if old_pins == new_pins else f"{len(old_pins)} to {len(new_pins)}, changed"
        wires = "same" if old_wiring == new_wiring else "rerouted"
        print(f"| {name} | {pins} | {wires} | {' '.join(sorted(old_layers)) or '-'} | "
              f"{' '.join(sorted(new_layers)) or '-'} | {' '.join(sorted(new_vias)) or '-'} | "
              f"{old_length:.2f} | {new_length:.2f} |")
        if name not in edited:
            failures.append(f"net {name} changed, but is not an edited net")
    unmoved = sorted(edited - set(moved))
    if unmoved:
        failures.append(f"edited nets left as they were: {' '.join(unmoved)}")
    print()
    print(f"layers touched: {' '.join(sorted(touched)) or 'none'}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print("PASS: only the edited nets changed")


if __name__ == "__main__":
    main()
