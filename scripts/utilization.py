# Utilization outside the macros

import argparse
import math
import os
import sys

from def_reader import DefError, cell_flavour, matches_any, read_def, read_lef, read_placement_blockages, read_settings, setting

TARGET = 0.63
ASPECT = 2.0
ROTATED = ("E", "W", "FE", "FW")


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def lef_paths(platform, macros):
    lef_dir = os.path.join(platform, "lef")
    paths = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    paths += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    paths += [os.path.join(lef_dir, f"{macro}.lef") for macro in sorted(macros)]
    return paths


def measure(args):
    # Read the halo and the masters to leave out
    settings = read_settings(args.settings)
    macros = set(setting(settings, "macro_masters"))
    taps = setting(settings, "tap_master")
    fillers = setting(settings, "filler_cells")
    site_name = setting(settings, "site_name")[0]
    try:
        halo = float(setting(settings, "macro_halo")[0])
    except ValueError:
        raise DefError("macro_halo in the flow settings is not a number")

    # Read the kit's views in place
    if "FLOW_HOME" not in os.environ:
        raise DefError("FLOW_HOME is not set, so the platform's LEFs cannot be found")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    print(f"utilization: reading LEFs from {platform}/lef", flush=True)
    sizes, sites = read_lef(lef_paths(platform, macros))
    if site_name not in sites:
        raise DefError(f"no SITE {site_name} in the LEFs")

    print(f"utilization: reading {args.def_file}", flush=True)
    layout = read_def(args.def_file)
    units = float(layout.units)
    site_width, site_height = (round(value * units) for value in sites[site_name])

    # Find the core from the rows
    if not layout.rows:
        raise DefError("no ROW statements, so the core area is unknown")
    row_boxes = [row.box(site_width, site_height) for row in layout.rows]
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))

    # Add up the cell areas by kind
    area = {"logic": 0.0, "tap": 0.0, "filler or decap": 0.0}
    count = {kind: 0 for kind in area}
    keepouts = []
    missing = set()
    for component in layout.components:
        if component.master not in sizes:
            missing.add(component.master)
            continue
        width, height, kind = sizes[component.master]
        if component.master in macros or (kind or "").startswith("BLOCK"):
            if component.x is None:
                raise DefError(f"macro {component.name} is not placed")
            if component.orient in ROTATED:
                width, height = height, width
            box = (component.x - halo * units, component.y - halo * units,
                   component.x + (width + halo) * units, component.y + (height + halo) * units)
            keepouts.append((max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])))
            continue
        if not cell_flavour(component.master):
            raise DefError(f"{component.master} is neither a macro nor an ASAP7 standard cell")
        if matches_any(component.master, taps) or kind == "CORE WELLTAP":
            group = "tap"
        elif matches_any(component.master, fillers) or kind == "CORE SPACER":
            group = "filler or decap"
        else:
            group = "logic"
        area[group] += width * height
        count[group] += 1
    if missing:
        raise DefError(f"no LEF SIZE for {' '.join(sorted(missing)[:10])}")

    # Add the hard placement blockages, which keep the channels, the spine and the row ends free of cells
    blockages = read_placement_blockages(args.def_file)
    for box in blockages:
        keepouts.append((max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])))
    if count["logic"] == 0:
        raise DefError("no standard cells in the DEF")
    return layout, units, core, keepouts, area, count, halo, len(blockages)


def main():
    parser = argparse.ArgumentParser(description="Standard cell area over the core area outside the macros and their halos.")
    parser.add_argument("def_file", nargs="?", default="build/flow/final.def")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    args = parser.parse_args()

    try:
        layout, units, core, keepouts, area, count, halo, blockage_count = measure(args)
    except (DefError, OSError) as error:
        print(f"utilization: FAIL, cannot measure: {error}")
        return 1

    # Subtract the macros grown by their halos
    square = units * units
    die_width = (layout.die[2] - layout.die[0]) / units
    die_height = (layout.die[3] - layout.die[1]) / units
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / square
    keepout_area = union_area(keepouts) / square
    free_area = core_area - keepout_area
    if free_area <= 0:
        print(f"utilization: FAIL, cannot measure: the macros and halos cover the whole core ({keepout_area:.1f} um2)")
        return 1
    share = area["logic"] / free_area

    # Size the outline at the target and 2:1
    outline_area = area["logic"] / TARGET + keepout_area
    outline_width = math.sqrt(outline_area * ASPECT)
    outline_height = outline_width / ASPECT

    print(f"utilization: outline {die_width:.3f} x {die_height:.3f} um, die area {die_width * die_height:.1f} um2")
    print(f"utilization: core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um from the rows, {core_area:.1f} um2")
    print(f"utilization: {len(keepouts) - blockage_count} macro outlines grown by the {halo:g} um halo and {blockage_count} hard "
          f"placement blockages (channels, spine, row ends) cover {keepout_area:.1f} um2 of the core "
          f"(their union, so overlaps count once); {free_area:.1f} um2 left")
    print(f"utilization: standard cells {count['logic']}, {area['logic']:.1f} um2 (LEF SIZE); "
          f"not counted as logic: {count['tap']} taps {area['tap']:.1f} um2, {count['filler or decap']} fillers and decaps "
          f"{area['filler or decap']:.1f} um2 (physical only; the floorplan sizes the outline without them too)")
    print(f"utilization: {100.0 * share:.2f}% of the area outside the macros and halos, the specification's target is "
          f"{100.0 * TARGET:.0f}% ({100.0 * (share - TARGET):+.2f} points)")
    print(f"utilization: {100.0 * TARGET:.0f}% at {ASPECT:g}:1 for this cell area would give an outline of "
          f"{outline_width:.3f} x {outline_height:.3f} um, {outline_area:.1f} um2 (same macro and halo area)")
    print(f"utilization: PASS, measured (the target is reported, not enforced)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
