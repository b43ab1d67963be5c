#!/usr/bin/env python3
# Macro placement of the block

import argparse
import collections
import os
import re
import sys

from def_reader import DefError, read_def, read_settings, setting

BANKS = 4
WAYS = 2
PARTS = ("line_lo", "line_hi", "tag", "valid")

# The flow's macro_role takes bank, way and part from the instance name with the same pattern
ROLE = re.compile(r"u_bank(\d)\W+u_way(\d)\W+u_(line_lo|line_hi|tag|valid)\W")


def find_macros(layout, masters, errors):
    """Return {(bank, way, part): [component]} of the placed macros"""
    macros = [component for component in layout.components if component.master in masters]
    expected = BANKS * WAYS * len(PARTS)
    if len(macros) != expected:
        errors.append(f"found {len(macros)} macros, expected {expected}")

    roles = collections.defaultdict(list)
    for macro in macros:
        found = ROLE.search(macro.name)
        if not found:
            errors.append(f"macro {macro.name} has no bank, way and part in its name")
            continue
        bank, way, part = int(found.group(1)), int(found.group(2)), found.group(3)
        if bank >= BANKS or way >= WAYS:
            errors.append(f"macro {macro.name} names bank {bank} way {way}, outside banks 0 to {BANKS - 1} "
                          f"and ways 0 to {WAYS - 1}")
            continue
        if macro.x is None:
            errors.append(f"macro {macro.name} is not placed")
            continue
        roles[(bank, way, part)].append(macro)

    # Ask every bank-way for its four parts
    for bank in range(BANKS):
        for way in range(WAYS):
            for part in PARTS:
                count = len(roles[(bank, way, part)])
                if count == 0:
                    errors.append(f"bank {bank} way {way} has no {part} macro")
                elif count > 1:
                    errors.append(f"bank {bank} way {way} has {count} {part} macros: "
                                  + " ".join(macro.name for macro in roles[(bank, way, part)]))
    return roles


def summarize(roles, layout):
    units = layout.units
    for way in range(WAYS):
        lines = [roles[(bank, way, part)][0] for bank in range(BANKS) for part in ("line_lo", "line_hi")]
        heights = sorted({(macro.y - layout.die[1]) / units for macro in lines})
        banks = sorted(range(BANKS), key=lambda bank: roles[(bank, way, "line_lo")][0].x)
        orients = " ".join(f"{part} {roles[(0, way, part)][0].orient}" for part in PARTS)
        print(f"macro_placement: way {way} line macros at y {' '.join(f'{y:.3f}' for y in heights)} um, "
              f"banks west to east {' '.join(str(bank) for bank in banks)}, bank 0 {orients}")


def write_placement(path, roles, layout, halo, def_file):
    units = layout.units
    with open(path, "w") as out:
        out.write("# Written by scripts/macro_placement.py (make macro_placement) from the final DEF of the flow\n")
        out.write(f"# Source {os.path.basename(def_file)}, lower-left corners of the placed macros from the die's "
                  f"lower-left corner, DEF orientations\n")
        out.write("instance,master,bank,way,part,x_um,y_um,orientation,halo_um\n")
        for bank in range(BANKS):
            for way in range(WAYS):
                for part in PARTS:
                    macro = roles[(bank, way, part)][0]
                    x = (macro.x - layout.die[0]) / units
                    y = (macro.y - layout.die[1]) / units
                    out.write(f"{macro.name},{macro.master},{bank},{way},{part},{x:.3f},{y:.3f},{macro.orient},{halo:.3f}\n")
    print(f"macro_placement: wrote {path}, {BANKS * WAYS * len(PARTS)} macros")


def main():
    parser = argparse.ArgumentParser(description="Placement of the 32 macros of a DEF by bank, way and part.")
    parser.add_argument("def_file")
    parser.add_argument("out_file", nargs="?", help="placement file, written only when every check passes")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    args = parser.parse_args()

    # Read the macro masters and halo from the flow settings
    print(f"macro_placement: reading {args.def_file}", flush=True)
    try:
        settings = read_settings(args.settings)
        masters = set(setting(settings, "macro_masters"))
        halo = float(setting(settings, "macro_halo")[0])
        layout = read_def(args.def_file)
    except (DefError, OSError, ValueError) as error:
        print(f"macro_placement: FAIL, cannot read the macros: {error}")
        return 1

    errors = []
    roles = find_macros(layout, masters, errors)
    if errors:
        for error in errors:
            print(f"macro_placement: FAIL, {error}")
        return 1
    summarize(roles, layout)
    print(f"macro_placement: PASS, {BANKS * WAYS * len(PARTS)} macros, every bank-way with its four parts")
    if args.out_file:
        write_placement(args.out_file, roles, layout, halo, args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
