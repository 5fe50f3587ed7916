#!/usr/bin/env python3
"""Decap cells must cover a share of the row area that the functional cells leave free."""

import argparse
import fnmatch
import sys

from layout_files import read_def, read_lef, row_boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--decap", default="sg13g2_decap_*")
    parser.add_argument("--min-share", type=float, default=0.60)
    args = parser.parse_args()

    sites, macros = read_lef(args.lef)
    layout = read_def(args.def_file)
    row_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in row_boxes(layout, sites))
    used = 0.0
    decap = 0.0
    for component in layout["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            sys.exit(f"FAIL decap: no LEF macro {component['master']}")
        if macro["class"].startswith("BLOCK"):
            continue
        area = macro["width"] * macro["height"]
        if fnmatch.fnmatch(component["master"], args.decap):
            decap += area
        elif macro["class"] != "CORE SPACER":
            used += area
    free = row_area - used
    if row_area <= 0 or free <= 0:
        sys.exit(f"FAIL decap: no free row area (rows {row_area:.0f} um2, cells {used:.0f} um2)")
    share = decap / free
    verdict = "PASS" if share >= args.min_share else "FAIL"
    print(f"{verdict} decap: {decap:.0f} um2 of {free:.0f} um2 free row area, {100 * share:.1f}% "
          f"(at least {100 * args.min_share:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
