#!/usr/bin/env python3
"""List the placed cell pairs whose NPC shapes come closer than npc.2 allows."""

import argparse
import sys

import klayout.db as db

NPC = (95, 20)
SPACING_UM = 0.27


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells-gds", required=True)
    parser.add_argument("--placement", required=True)
    arguments = parser.parse_args()

    library = db.Layout()
    library.read(arguments.cells_gds)
    npc = library.find_layer(*NPC)
    if npc is None:
        sys.exit("npc_check: no NPC layer in " + arguments.cells_gds)
    dbu = library.dbu

    shapes = {}
    placed = []
    with open(arguments.placement) as placement:
        for line in placement:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 7:
                sys.exit("npc_check: unreadable line: " + line.strip())
            name, master, x, y, orient, width, height = fields
            if master not in shapes:
                cell = library.cell(master)
                shapes[master] = db.Region(cell.begin_shapes_rec(npc)).merged() if cell else db.Region()
            placed.append((name, master, float(x), float(y), orient, float(width), float(height)))

    # ORIENTATIONS
    # The location is the lower left corner of the placed cell, so every
    # mirror or rotation is followed by a shift back into the cell's box.
    def transform(orient, width, height):
        w = int(round(width / dbu))
        h = int(round(height / dbu))
        table = {
            "R0": db.Trans(db.Trans.R0, 0, 0),
            "MY": db.Trans(db.Trans.M90, w, 0),
            "MX": db.Trans(db.Trans.M0, 0, h),
            "R180": db.Trans(db.Trans.R180, w, h),
        }
        if orient not in table:
            sys.exit("npc_check: orientation " + orient + " not handled")
        return table[orient]

    layer = db.Region()
    boxes = []
    for name, master, x, y, orient, width, height in placed:
        region = shapes[master]
        if region.is_empty():
            continue
        shift = db.Trans(int(round(x / dbu)), int(round(y / dbu)))
        layer.insert(region.transformed(shift * transform(orient, width, height)))
        boxes.append((db.Box(int(round(x / dbu)), int(round(y / dbu)),
                             int(round((x + width) / dbu)), int(round((y + height) / dbu))), name))
    layer.merge()

    # MARKERS
    # Each marker is put between the cells whose boxes hold its two edges.
    markers = layer.space_check(int(round(SPACING_UM / dbu)))
    pairs = set()
    for marker in markers.each():
        owners = []
        for edge in (marker.first, marker.second):
            middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
            for box, name in boxes:
                if box.contains(middle) and name not in owners:
                    owners.append(name)
        where = "%.3f %.3f" % (marker.bbox().center().x * dbu, marker.bbox().center().y * dbu)
        pairs.add((" ".join(sorted(owners)) or "-", where))
    for owners, where in sorted(pairs):
        print("npc " + where + " " + owners)
    print("npc_check: %d cells, %d markers" % (len(placed), markers.count()), file=sys.stderr)


if __name__ == "__main__":
    main()
