#!/usr/bin/env python3
"""Write rtl/puffin_scan_tables.v from the scan table file."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# order code on the head_order port, and the table that serves it
ORDERS = (
    (0, "intra_zigzag"),
    (1, "intra_vertical"),
    (2, "intra_horizontal"),
    (3, "inter_8x8"),
)


def read_scans(path):
    scans = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            name, values = text[0], text[1:]
            if name in scans:
                sys.exit("%s:%d: scan %s given twice" % (path, number, name))
            try:
                scans[name] = [int(value) for value in values]
            except ValueError:
                sys.exit("%s:%d: scan %s holds a value that is not a number" % (path, number, name))
    for _, name in ORDERS:
        if name not in scans:
            sys.exit("%s: scan %s is missing" % (path, name))
        if sorted(scans[name]) != list(range(64)):
            sys.exit("%s: scan %s is not an order of the 64 positions" % (path, name))
    return scans


def write_rtl(scans, path, source):
    lines = [
        "// Scan orders as raster indices, written by scripts/gen_scan_rtl.py from %s." % source,
        "module puffin_scan_tables (",
        "    input  wire [1:0] order,",
        "    input  wire [5:0] position,",
        "    output reg  [5:0] index",
        ");",
        "",
        "    always @(*) begin",
        "        case ({order, position})",
    ]
    for code, name in ORDERS:
        for position, index in enumerate(scans[name]):
            lines.append("            8'd%d: index = 6'd%d;" % (code * 64 + position, index))
    lines += [
        "        endcase",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scans", default=os.path.join(ROOT, "tables", "scans.tbl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "rtl", "puffin_scan_tables.v"))
    args = parser.parse_args()
    source = os.path.relpath(args.scans, ROOT)
    write_rtl(read_scans(args.scans), args.out, source)


if __name__ == "__main__":
    main()
