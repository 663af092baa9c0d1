#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# GDS of the routed DEF with the cell layouts
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
ROUTING_LAYERS = (67, 68, 69, 70, 71, 72)  # li1, met1 to met5


def fail(message):
    sys.exit(f"merge_gds: {message}")


def technology_copy(platform_lyt, def_path, lefs, out_dir):
    """Write a run-time copy of the kit's .lyt whose LEFs count from the DEF's folder."""
    text = platform_lyt.read_text()
    relative = [os.path.relpath(Path(lef).resolve(), def_path.parent.resolve()) for lef in lefs]
    files = "".join(f"<lef-files>{path}</lef-files>" for path in relative)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", files, text, count=1, flags=re.S)
    if count != 1:
        fail(f"no <lef-files> entry in {platform_lyt}")
    text = re.sub(r"<base-path>.*?</base-path>", "<base-path/>", text, count=1)
    out = out_dir / "merge.lyt"
    out.write_text(text)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--lyt", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR", "")) / "sky130hd.lyt")
    args = parser.parse_args()

    for path in [args.def_path, args.lyt, *map(Path, args.lef), *map(Path, args.gds)]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # Routed design from the DEF
    lyt = technology_copy(args.lyt, args.def_path, args.lef, args.out.parent)
    technology = db.Technology()
    technology.load(str(lyt))
    layout = db.Layout()
    layout.read(str(args.def_path), technology.load_layout_options)
    top = layout.top_cell()
    if top is None:
        fail("the DEF gives no single top cell")
    abstracts = {cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")}

    # Cell layouts replace the LEF abstracts of the same name
    provided = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        provided.update(cell.name for cell in library.each_cell())
    missing = sorted(abstracts - provided)
    if missing:
        fail(f"no layout for {len(missing)} cells, such as {missing[:3]}")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, options)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Top-level pins are drawn on the pin datatype only, where wires that
    # end on them would stop short in the decks, so they are copied to metal.
    copied = 0
    for layer_number in ROUTING_LAYERS:
        pin = layout.find_layer(layer_number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(layer_number, DRAWING_DATATYPE)
        shapes = top.shapes(pin)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawing).insert(shape)
            copied += 1

    layout.write(str(args.out))
    print(f"merge_gds: {args.out} with top {top.name}, {len(abstracts)} cell layouts, "
          f"{copied} pin shapes copied to metal")


if __name__ == "__main__":
    main()
