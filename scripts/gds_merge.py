#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout and merge in the layouts of the cells and SRAMs."""
import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = range(67, 73)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell or macro layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH ITS LEFS
    # The LEF paths are given whole, because the technology file counts them from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each cell of the DEF is replaced by its drawn layout, and one that no GDS holds stops the merge.
    used = {layout.cell(index).name for index in top.called_cells()}
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, merge)

    missing = sorted(name for name in used - drawn if not name.startswith("VIA_"))
    if missing:
        print(f"gds_merge: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}", file=sys.stderr)
        return 1

    # PINS
    # The top's pin shapes are copied from the pin datatype to the drawing one, or wires of a
    # parent layout and the drawn checks can stop short of them.
    copied = 0
    for layer in METAL_LAYERS:
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        top.shapes(drawing).insert(top.shapes(pins))
        copied += top.shapes(pins).size()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds_merge: {args.out} with top {top.name}, {len(used)} cells, {copied} pin shapes copied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
