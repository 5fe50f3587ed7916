#!/usr/bin/env python3
"""Prints the abstract's pins by edge, bus by bus, as a reStructuredText table."""
import argparse
import re
import sys
from collections import defaultdict


def read_pins(path):
    size = None
    pins = defaultdict(list)
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name].append((layer, tuple(float(word) for word in words[1:5])))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    if size is None or not pins:
        sys.exit(f"pin_table: no outline or no pins in {path}")
    return size, pins


def edge_of(box, size):
    distances = {"west": box[0], "east": size[0] - box[2], "south": box[1], "north": size[1] - box[3]}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    arguments = parser.parse_args()
    size, pins = read_pins(arguments.lef)

    groups = {}
    for name, shapes in pins.items():
        bus = re.sub(r"\[\d+\]$", "", name)
        for layer, box in shapes:
            edge = edge_of(box, size)
            along = (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])
            key = (edge, bus, layer)
            entry = groups.setdefault(key, {"shapes": 0, "low": along[0], "high": along[1]})
            entry["shapes"] += 1
            entry["low"] = min(entry["low"], along[0])
            entry["high"] = max(entry["high"], along[1])

    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Edge\n     - Port\n     - Pins\n     - Layer\n     - Position along the edge (um)")
    for (edge, bus, layer), entry in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        print(f"   * - {edge}\n     - ``{bus}``\n     - {entry['shapes']}\n     - {layer}\n"
              f"     - {entry['low']:.2f} to {entry['high']:.2f}")


if __name__ == "__main__":
    main()
