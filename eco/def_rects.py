#!/usr/bin/env python3
"""List the RECT patches of the regular wiring of a DEF, one a line:
net, layer and the box in database units."""

import argparse
import re
import sys

from def_text import read_sections, net_entries, net_name

PATCH = re.compile(r"(?:ROUTED|NEW) (\S+) [^(]*?\( (\S+) (\S+)(?: \S+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    count = 0
    with open(args.output, "w") as handle:
        for entry in net_entries(read_sections(args.def_file)["NETS"]):
            name = net_name(entry)
            for line in entry:
                if " RECT " not in line:
                    continue
                match = PATCH.search(line)
                if not match or "*" in match.group(2, 3):
                    sys.exit(f"def_rects: cannot read the patch of {name}: {line.strip()}")
                layer, x, y = match.group(1), int(match.group(2)), int(match.group(3))
                dx1, dy1, dx2, dy2 = (int(value) for value in match.group(4, 5, 6, 7))
                handle.write(f"{name} {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}\n")
                count += 1
    print(f"{count} patches")


if __name__ == "__main__":
    main()
