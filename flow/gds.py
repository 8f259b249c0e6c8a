#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's cell and SRAM layouts."""

import argparse
import pathlib
import tempfile

import klayout.db as db

# sky130 GDS layers: drawing 20, pin 16, label 5, cuts 44
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}
DRAWING, PIN, LABEL, CUT = 20, 16, 5, 44
BOUNDARY = (235, 4)


def layer_map():
    lines = []
    for name, number in METALS.items():
        lines.append(f"{name} NET,SPNET,VIA,FILL {number} {DRAWING}")
        lines.append(f"{name} PIN,LEFPIN {number} {PIN}")
        lines.append(f"NAME {name}/PIN {number} {LABEL}")
    for name, number in CUTS.items():
        lines.append(f"{name} VIA,NET,SPNET {number} {CUT}")
    lines.append(f"DIEAREA ALL {BOUNDARY[0]} {BOUNDARY[1]}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # LEF paths are given absolute, so nothing is looked up beside the DEF.
    with tempfile.NamedTemporaryFile("w", suffix=".map", delete=False) as handle:
        handle.write(layer_map())
        map_path = handle.name

    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.map_file = map_path
    config.macro_resolution_mode = 2
    config.macro_layout_files = [str(pathlib.Path(gds).resolve()) for gds in args.gds]
    config.produce_labels = True
    config.produce_lef_labels = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    pathlib.Path(map_path).unlink()

    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"{args.def_file}: no cell {args.top}")

    # Every macro must have come from a layout file, not stayed an empty ghost.
    cells = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in cells if cell.is_empty() or cell.is_ghost_cell())
    if empty:
        raise SystemExit(f"cells without a layout: {' '.join(empty[:20])}")

    # Pins of the top cell are drawn on the pin datatype alone. They are
    # copied to the drawing datatype so that the wires meet them in metal.
    copied = 0
    for number in METALS.values():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        shapes = top.shapes(pin)
        for shape in shapes.each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
            top.shapes(drawing).insert(shape)
            copied += 1

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    layout.write(args.output)
    print(f"{args.output}: {len(list(top.called_cells()))} cells, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
