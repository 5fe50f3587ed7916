#!/usr/bin/env python3
"""Capacitance of the nets on the worst setup paths with fill, without and with the fill, from the fill timing's
parasitics at one corner."""

import argparse
import os
import re
import sys

STATES = ("without", "with")
NUMBER = r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?"
PATH_LINE = re.compile(rf"^path ({NUMBER}) (\S+) (\S+)$")
NET_LINE = re.compile(r"^net (\S+)$")
SPEF_ESCAPE = re.compile(r"\\(.)")


def fail(message):
    print(f"FAIL fill nets: {message}")
    sys.exit(1)


def read_paths(path):
    """Paths as (slack, start, end, nets) in the order that the timing session wrote them."""
    if not os.path.isfile(path):
        fail(f"no path list {path}")
    paths = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            match = PATH_LINE.match(line)
            if match:
                paths.append((float(match.group(1)), match.group(2), match.group(3), []))
                continue
            match = NET_LINE.match(line)
            if match and paths:
                paths[-1][3].append(match.group(1))
                continue
            fail(f"unparsed line {path}:{number}: {line[:100]}")
    if not paths:
        fail(f"no paths in {path}")
    return paths


def read_spef(path, wanted):
    """Total and coupling capacitance in fF of the wanted nets, from their D_NET sections."""
    if not os.path.isfile(path):
        fail(f"no parasitics {path}")
    unit = None
    names = {}
    figures = {}
    net = None
    in_caps = False
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = SPEF_ESCAPE.sub(r"\1", fields[1])
                elif fields:
                    in_map = False
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
            elif line.startswith("*D_NET"):
                _, index, total = line.split()
                name = names.get(index, index)
                net = name if name in wanted else None
                in_caps = False
                if net:
                    figures[net] = [float(total) * unit, 0.0]
            elif net is None:
                continue
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith(("*RES", "*END")):
                in_caps = False
                if line.startswith("*END"):
                    net = None
            elif in_caps:
                fields = line.split()
                if len(fields) == 4:
                    figures[net][1] += float(fields[3]) * unit
    if unit is None:
        fail(f"no *C_UNIT in {path}")
    missing = sorted(set(wanted) - set(figures))
    if missing:
        fail(f"{len(missing)} nets without parasitics in {path}, such as {missing[0]}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--nets", type=int, default=25, help="nets listed, most growth first")
    parser.add_argument("--detail", help="file for every net of every path")
    args = parser.parse_args()

    paths = {state: read_paths(os.path.join(args.folder, f"paths_{state}.txt")) for state in STATES}
    if len(paths["without"]) != len(paths["with"]):
        fail(f"{len(paths['with'])} paths with fill, {len(paths['without'])} without")
    for before, after in zip(paths["without"], paths["with"]):
        if before[1:3] != after[1:3]:
            fail(f"path {after[1]} to {after[2]} with fill, {before[1]} to {before[2]} without")

    wanted = {net for state in STATES for path in paths[state] for net in path[3]}
    spef = {state: read_spef(os.path.join(args.folder, f"{state}_{args.corner}.spef"), wanted) for state in STATES}

    # each path's slack and the capacitance of its nets added up
    print(f"{'path':>4} {'slack':>8} {'with':>8} {'delta':>8} {'nets':>4} {'total fF':>9} {'with':>8} "
          f"{'coupling fF':>11} {'with':>8}  start to end")
    growth = {}
    for number, (before, after) in enumerate(zip(paths["without"], paths["with"]), 1):
        nets = list(dict.fromkeys(after[3] + before[3]))
        sums = {state: [sum(spef[state][net][index] for net in nets) for index in (0, 1)] for state in STATES}
        print(f"{number:>4} {before[0]:>8.4f} {after[0]:>8.4f} {after[0] - before[0]:>+8.4f} {len(nets):>4} "
              f"{sums['without'][0]:>9.1f} {sums['with'][0]:>8.1f} {sums['without'][1]:>11.1f} {sums['with'][1]:>8.1f}  "
              f"{after[1]} to {after[2]}")
        for net in nets:
            growth.setdefault(net, []).append(number)

    # the nets that gained most
    print()
    print(f"{'total fF':>9} {'with':>8} {'delta':>8} {'coupling fF':>11} {'with':>8} {'delta':>8}  {'paths':<12} net")
    ranked = sorted(growth, key=lambda net: spef["without"][net][0] - spef["with"][net][0])
    for net in ranked[:args.nets]:
        old, new = spef["without"][net], spef["with"][net]
        on_paths = ",".join(str(number) for number in growth[net])
        print(f"{old[0]:>9.2f} {new[0]:>8.2f} {new[0] - old[0]:>+8.2f} {old[1]:>11.2f} {new[1]:>8.2f} "
              f"{new[1] - old[1]:>+8.2f}  {on_paths:<12} {net}")
    if args.detail:
        with open(args.detail, "w") as detail:
            detail.write(f"{'path':>4} {'total fF':>9} {'with':>8} {'coupling fF':>11} {'with':>8}  net\n")
            for number, (before, after) in enumerate(zip(paths["without"], paths["with"]), 1):
                for net in dict.fromkeys(after[3] + before[3]):
                    old, new = spef["without"][net], spef["with"][net]
                    detail.write(f"{number:>4} {old[0]:>9.2f} {new[0]:>8.2f} {old[1]:>11.2f} {new[1]:>8.2f}  {net}\n")
    totals = {state: [sum(spef[state][net][index] for net in growth) for index in (0, 1)] for state in STATES}
    without, with_fill = totals["without"], totals["with"]
    print(f"{len(growth)} nets on the {len(paths['with'])} paths: total {without[0]:.1f} fF without fill, "
          f"{with_fill[0]:.1f} fF with ({with_fill[0] - without[0]:+.1f}); coupling {without[1]:.1f} fF without, "
          f"{with_fill[1]:.1f} fF with ({with_fill[1] - without[1]:+.1f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
