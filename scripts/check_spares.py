#!/usr/bin/env python3
"""Spare cells must make up a share of the instances, and a spare group must lie near every point of the rows."""

import argparse
import sys

import numpy

from layout_files import read_def, read_lef, row_boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--min-share", type=float, default=0.02)
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--step", type=float, default=5.0)
    parser.add_argument("--tie", default="sg13g2_tie")
    args = parser.parse_args()

    sites, macros = read_lef(args.lef)
    layout = read_def(args.def_file)
    by_name = {component["name"]: component for component in layout["components"]}

    # spare cells of the map, as placed in the layout
    groups = {}
    spares = 0
    with open(args.map) as spare_map:
        next(spare_map)
        for line in spare_map:
            words = line.split()
            if not words:
                continue
            group, name = words[0], words[1]
            component = by_name.get(name)
            if component is None or component["at"] is None:
                print(f"FAIL spares: {name} of {group} is not placed in the layout")
                return 1
            macro = macros[component["master"]]
            centre = (component["at"][0] + macro["width"] / 2, component["at"][1] + macro["height"] / 2)
            groups.setdefault(group, []).append(centre)
            if not component["master"].startswith(args.tie):
                spares += 1
    if not groups:
        print("FAIL spares: the map holds no group")
        return 1

    # share of the instances, fill and decap aside
    instances = sum(1 for component in layout["components"]
                    if macros[component["master"]]["class"] != "CORE SPACER")
    share = spares / instances
    share_ok = share >= args.min_share
    print(f"{'PASS' if share_ok else 'FAIL'} spares share: {spares} spare cells in {len(groups)} groups, "
          f"{100 * share:.2f}% of {instances} instances (at least {100 * args.min_share:.0f}%)")

    # distance from every point of the rows, on a fine grid with the row edges included
    anchors = numpy.array([numpy.mean(cells, axis=0) for cells in groups.values()])
    points = []
    for x0, y0, x1, y1 in row_boxes(layout, sites):
        xs = numpy.append(numpy.arange(x0, x1, args.step), x1)
        for y in (y0, y1):
            points.append(numpy.column_stack((xs, numpy.full(len(xs), y))))
    points = numpy.concatenate(points)
    farthest = 0.0
    where = (0.0, 0.0)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        nearest = numpy.sqrt(((chunk[:, None, :] - anchors[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        index = int(nearest.argmax())
        if nearest[index] > farthest:
            farthest = float(nearest[index])
            where = tuple(chunk[index])
    distance_ok = farthest <= args.reach
    print(f"{'PASS' if distance_ok else 'FAIL'} spares distance: farthest row point "
          f"({where[0]:.1f}, {where[1]:.1f}) um lies {farthest:.1f} um from a group (at most {args.reach:.0f} um)")
    return 0 if share_ok and distance_ok else 1


if __name__ == "__main__":
    sys.exit(main())
