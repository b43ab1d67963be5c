# SLVT share of the standard cells

import argparse
import os
import sys

from def_reader import DefError, cell_flavour, matches_any, read_def, read_settings, setting

LIMIT = 0.28


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells on SLVT masters, against the specification's 28%.")
    parser.add_argument("def_file", nargs="?", default="build/flow/final.def")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    # Read the excluded masters from the flow settings
    print(f"slvt_share: reading {args.def_file}", flush=True)
    try:
        settings = read_settings(args.settings)
        macros = set(setting(settings, "macro_masters"))
        taps = setting(settings, "tap_master")
        fillers = setting(settings, "filler_cells")
        layout = read_def(args.def_file)
    except DefError as error:
        print(f"slvt_share: FAIL, cannot measure: {error}")
        return 1

    # Sort the components
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    excluded = {"macro": 0, "tap": 0, "filler or decap": 0}
    unknown = set()
    for component in layout.components:
        if component.master in macros:
            excluded["macro"] += 1
        elif matches_any(component.master, taps):
            excluded["tap"] += 1
        elif matches_any(component.master, fillers):
            excluded["filler or decap"] += 1
        elif cell_flavour(component.master):
            counts[cell_flavour(component.master)[1]] += 1
        else:
            unknown.add(component.master)
    if unknown:
        print(f"slvt_share: FAIL, cannot measure: masters of no known flavour: {' '.join(sorted(unknown)[:10])}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("slvt_share: FAIL, cannot measure: no standard cells in the DEF")
        return 1

    # Report the flavours
    print(f"slvt_share: {len(layout.components)} components; left out "
          + ", ".join(f"{count} {kind}" for kind, count in excluded.items())
          + f" (macros: {' '.join(sorted(macros))}; taps: {' '.join(taps)}; fillers and decaps: {' '.join(fillers)}, any flavour)")
    for flavour, count in counts.items():
        print(f"  {flavour:5} {count:8d}  {100.0 * count / total:6.2f}%")
    print(f"  {'all':5} {total:8d}")
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}, SLVT share {100.0 * share:.2f}% of {total} standard cells, "
          f"the specification's limit is {100.0 * args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
