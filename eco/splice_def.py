#!/usr/bin/env python3
"""Put the edited nets of the scratch route into the base DEF."""

import argparse
import re
import sys

from def_text import read_sections, net_entries, net_name, via_names


def route_violations(report, nets):
    """Count the router's markers that name an edited net."""
    count = 0
    with open(report) as handle:
        for line in handle:
            if "srcs:" in line:
                names = re.findall(r"net:(\S+)", line)
                if any(name in nets for name in names):
                    count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--route", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="edited nets, one a line")
    parser.add_argument("--drc", required=True, help="the router's marker report")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        edited = [line.strip() for line in handle if line.strip()]
    if not edited:
        sys.exit("splice: no edited nets")

    markers = route_violations(args.drc, set(edited))
    if markers:
        sys.exit(f"splice: the router left {markers} markers on the edited nets")

    base = read_sections(args.base)
    route = read_sections(args.route)

    routed = {}
    for entry in net_entries(route["NETS"]):
        name = net_name(entry)
        if name in edited:
            routed[name] = entry
    missing = [name for name in edited if name not in routed]
    if missing:
        sys.exit(f"splice: not in the scratch DEF: {' '.join(missing)}")
    # A net left with one pin, such as a tie net whose last load was taken,
    # has no wires.
    unrouted = [name for name, entry in routed.items()
                if "+ ROUTED" not in "".join(entry) and len(re.findall(r"\( \S+ \S+ \)", " ".join(entry).split(" + ")[0])) > 1]
    if unrouted:
        sys.exit(f"splice: no wires in the scratch DEF for {' '.join(unrouted)}")

    # Vias that the router made for the edited nets go into the VIAS section.
    base_vias = via_names(base.get("VIAS", []))
    route_vias = via_names(route.get("VIAS", []))
    used = set()
    for entry in routed.values():
        used.update(re.findall(r"\) (\S+)(?= |$)", " ".join(line.strip() for line in entry)))
    new_vias = sorted(name for name in used if name in route_vias and name not in base_vias)

    # NETS
    lines = []
    replaced = set()
    for entry in net_entries(base["NETS"]):
        name = net_name(entry)
        if name in routed:
            lines.extend(routed[name])
            replaced.add(name)
        else:
            lines.extend(entry)
    added = [name for name in edited if name not in replaced]
    for name in added:
        lines.extend(routed[name])
    count = len(net_entries(base["NETS"])) + len(added)

    with open(args.base) as source, open(args.output, "w") as target:
        section = None
        for line in source:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if section is None and word == "NETS":
                target.write(f"NETS {count} ;\n")
                target.writelines(lines)
                section = "NETS"
                continue
            if section == "NETS":
                if line.startswith("END NETS"):
                    target.write(line)
                    section = None
                continue
            if section is None and word == "VIAS" and new_vias:
                vias = via_names(base["VIAS"])
                target.write(f"VIAS {len(vias) + len(new_vias)} ;\n")
                section = "VIAS"
                continue
            if section == "VIAS" and line.startswith("END VIAS"):
                for name in new_vias:
                    target.writelines(route_vias[name])
                section = None
            target.write(line)

    print(f"spliced {len(replaced)} nets, added {len(added)}, new vias {len(new_vias)}, "
          f"router markers on them {markers}")


if __name__ == "__main__":
    main()
