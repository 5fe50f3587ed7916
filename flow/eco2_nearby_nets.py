#!/usr/bin/env python3
"""Nets of a routed DEF whose wires or vias on the lowest layers lie over any of the given boxes.

The ECO's route lets these nets move, since their wires cover the pins of the cells placed under them; every
other net keeps its wires.
"""

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--boxes", required=True, help="x0 y0 x1 y1 in database units, one box a line")
    parser.add_argument("--layers", default="Metal1,Metal2")
    parser.add_argument("--vias", default="Via1", help="via names that contain this text count")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    bin_size = 20000
    bins = defaultdict(list)
    for line in open(arguments.boxes):
        if not line.strip():
            continue
        box = tuple(int(float(value)) for value in line.split())
        for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
            for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                bins[(bx, by)].append(box)

    def hits(x0, y0, x1, y1):
        if x0 > x1:
            x0, x1 = x1, x0
        if y0 > y1:
            y0, y1 = y1, y0
        for bx in range(x0 // bin_size, x1 // bin_size + 1):
            for by in range(y0 // bin_size, y1 // bin_size + 1):
                for box in bins.get((bx, by), ()):
                    if x1 >= box[0] and x0 <= box[2] and y1 >= box[1] and y0 <= box[3]:
                        return True
        return False

    layers = set(arguments.layers.split(","))
    found = set()
    in_nets = False
    net = None
    statement = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

    def finish(text):
        name = text.split()[1]
        parts = re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", text)
        for part in parts[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            x = y = None
            points = []
            for match in point.finditer(part):
                px, py = match.groups()
                x = int(px) if px != "*" else x
                y = int(py) if py != "*" else y
                points.append((x, y))
            if layer in layers:
                for (ax, ay), (bx_, by_) in zip(points, points[1:]):
                    if hits(ax, ay, bx_, by_):
                        return name
                if len(points) == 1 and hits(points[0][0], points[0][1], points[0][0], points[0][1]):
                    return name
            tail = part[part.rfind(")") + 1:].split() if ")" in part else []
            if tail and arguments.vias in tail[0] and points:
                if hits(points[-1][0], points[-1][1], points[-1][0], points[-1][1]):
                    return name
        return None

    for line in open(arguments.def_file):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            text = " ".join(statement)
            statement = []
            if text.startswith("-"):
                name = finish(text)
                if name is not None:
                    found.add(name)

    with open(arguments.out, "w") as out:
        for name in sorted(found):
            out.write(name + "\n")
    print("nearby nets: %d" % len(found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
