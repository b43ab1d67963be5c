#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_map(lyt):
    """Return the LEF/DEF layer map of the platform's KLayout technology."""
    text = open(lyt).read()
    entries = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S).group(1)
    return db.LayerMap.from_string("\n".join(re.findall(r"'([^']*)'", entries)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the LEF files by full path. The reader takes a relative path from the DEF's
    # folder, and a LEF it cannot find leaves every macro a dummy without size or vias, which puts
    # the cells of flipped rows one row off.
    print(f"merge_gds: reading {arguments.def_file}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = layer_map(arguments.lyt)
    config.read_all_layers = True
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = True
    config.produce_pins = True
    config.produce_via_geometry = True
    config.produce_routing = True
    config.dbu = 0.00025
    layout = db.Layout()
    layout.dbu = 0.00025
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}
    allowed = re.compile(arguments.allow_empty)

    # Empty the cells that the LEF views gave, vias apart, so that the instances keep the placement
    # that the LEF sizes set and take the cells' own layouts (the macros stay empty)
    for name in used:
        cell = layout.cell(name)
        if re.search(r"_ASAP7_75t_(R|L|SL)$", name) or allowed.match(name):
            cell.clear()

    # Fill the cells from their own layouts
    for path in arguments.gds:
        print(f"merge_gds: merging {path}")
        layout.read(path)

    # Every used cell needs a layout, but those allowed to stay empty (macros without GDS)
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and not allowed.match(name):
            missing.append(name)
    if missing:
        print(f"merge_gds: {len(missing)} cells have no layout: {' '.join(missing[:10])}")
        sys.exit(1)

    # Keep only the design's own tree
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out} with {len(used)} cells under {top.name}")


if __name__ == "__main__":
    main()
