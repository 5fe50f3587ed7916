#!/usr/bin/env python3
"""Writes a copy of a netlist with the test points' inputs cut, or with one test point moved onto a net that its
group already observes."""

import argparse
import re
import sys
from pathlib import Path

from gate_sim import Netlist as TextNetlist
from macro_cones import Design, Failure, TestPoints
from scan_description import SIMPLE_NAME


def text_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name}"


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


def write_edits(source, edits, path):
    """Moves each (instance, pin) to its new net in a copy of the netlist text."""
    netlist = TextNetlist(source)
    text = netlist.text
    by_instance = {}
    for (name, pin), net in edits.items():
        by_instance.setdefault(name, []).append((pin, net))
    changes = []
    for name, moves in by_instance.items():
        instance = netlist.instances.get(text_name(name))
        if instance is None:
            raise Failure(f"instance {name} not found in the netlist text")
        start, end = instance["span"]
        block = text[start:end]
        for pin, net in moves:
            block, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net_text(net)})", block)
            if count != 1:
                raise Failure(f"{name} has no single pin {pin}")
        changes.append((start, end, block))
    for start, end, block in sorted(changes, reverse=True):
        text = text[:start] + block + text[end:]
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="gusty_ceq")
    parser.add_argument("--twin", action="store_true",
                        help="instead of cutting, move one input of the first group with two pin nets onto the "
                        "other's net")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.models, arguments.top)
        test_points = TestPoints(design)
    except (OSError, Failure) as error:
        print(f"FAIL test point edit: {error}")
        return 1
    pin_nets = {pin.net for pin in design.pins}

    edits = {}
    if arguments.twin:
        # two test points of one group on different macro pin nets, each with its own gate
        by_groups = {}
        for name, pin, net, groups in test_points.leaves:
            if net in pin_nets:
                by_groups.setdefault(groups, []).append((name, pin, net, test_points.entry(name)))
        for groups, leaves in sorted(by_groups.items(), key=lambda item: sorted(item[0])):
            kept = min(net for _, _, net, _ in leaves)
            gates = {entry for _, _, net, entry in leaves if net == kept}
            moved = sorted(leaf for leaf in leaves if leaf[2] != kept and leaf[3] not in gates)
            if moved:
                name, pin, net, _ = moved[0]
                edits[(name, pin)] = kept
                group = ", ".join(f"{wrapper}.observe[{bit}]" for wrapper, bit in sorted(groups))
                print(f"{group}: pin {pin} of {name} moved from {net} to {kept}, which the group already observes")
                break
        if not edits:
            print("FAIL test point edit: no group observes two macro pin nets")
            return 1
    else:
        for name, pin, net, _ in test_points.leaves:
            edits[(name, pin)] = "1'b0"
        on_pins = sum(net in pin_nets for _, _, net, _ in test_points.leaves)
        print(f"{len(edits)} test point inputs of {len(test_points.flops)} observe flip-flops tied low, "
              f"{on_pins} of them on macro pin nets")

    try:
        write_edits(arguments.netlist, edits, arguments.out)
    except (OSError, ValueError, Failure) as error:
        print(f"FAIL test point edit: {error}")
        return 1
    print(f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
