#!/usr/bin/env python3
# ==============================================================================
# stream_gds.py
# Final DEF merged with the cell layouts into GDS
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

FLAVOURS   = ("R", "L", "SL")
TECH_LEF   = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS  = [f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
MACRO_LEFS = ["lef/fakeram_256x64.lef", "lef/fakeram7_256x32.lef"]
CELL_GDS   = [f"gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in FLAVOURS]

# The SRAMs have no layout, so their cells stay empty black boxes. Their LEF
# pins are not streamed: the supply rails stand 24 nm from the signal pins,
# which the M4 spacing rule rejects once they are read as metal.
ABSTRACTS  = {"fakeram_256x64", "fakeram7_256x32"}

PIN_DATATYPE = 251


def read_def(def_file):
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF streamed from elsewhere then loses its vias with a warning only.
    config.lef_files = [os.path.join(PLATFORM, path) for path in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def merge_cells(layout, placed):
    merged = set()
    for path in CELL_GDS:
        library = db.Layout()
        library.read(os.path.join(PLATFORM, path))
        for name in sorted(placed - merged - ABSTRACTS):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            merged.add(name)
    return merged


def draw_pins(layout, cell):
    drawn = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE or not re.match(r"M\d\.PIN$", info.name):
            continue
        drawing = layout.layer(db.LayerInfo(info.layer, 0, info.name.split(".")[0]))
        for shape in cell.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(drawing).insert(shape)
                drawn += 1
    return drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream: {len(tops)} top cells from {arguments.def_file}")
    top = tops[0]

    placed = {layout.cell(index).name for index in top.called_cells()}
    library_cells = {name for name in placed if re.search(r"_ASAP7_75t_(R|L|SL)$", name)}
    merged = merge_cells(layout, library_cells)
    missing = sorted(library_cells - merged)
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    if not ABSTRACTS & placed:
        sys.exit("stream: no SRAM macro in the DEF")

    # The top's pin shapes come on the pin datatype alone, so they are drawn
    # as metal as well, for the wires that end on them.
    pins = draw_pins(layout, top)
    for name in ABSTRACTS & placed:
        layout.cell(name).clear()

    layout.write(arguments.gds_file)
    print(f"stream: {arguments.gds_file} with top cell {top.name}, {len(merged)} cells from the "
          f"library layouts, {len(ABSTRACTS & placed)} empty SRAM cells, {pins} pin shapes drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
