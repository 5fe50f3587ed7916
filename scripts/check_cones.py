#!/usr/bin/env python3
"""Counts the nets and cells that reach nothing but functional macro input pins, by macro kind and pin class."""

import argparse
import sys
import time
from collections import Counter, defaultdict

from macro_cones import TIED_CLASSES, Design, Failure

PORT_GROUPS = [("two-port port B", "two-port", "B_"), ("two-port port A", "two-port", "A_"),
               ("single-port", "single-port", "")]


def hidden_cone(design):
    """Nets and cells of the pins' fan-in that no register, port or other input sees."""
    targets = {(pin.macro, pin.pin_class) for pin in design.pins}
    nets, cells, _ = design.fan_in([pin.net for pin in design.pins])
    hidden_nets = set()
    hidden_cells = set()
    changed = True
    while changed:
        changed = False
        for net in nets - hidden_nets:
            if net in design.port_nets:
                continue
            loads = design.loads.get(net, [])
            if loads and all(load in targets or load[0] in hidden_cells for load in loads):
                hidden_nets.add(net)
                changed = True
        for cell in cells - hidden_cells:
            outputs = design.outputs(cell)
            if outputs and all(net in hidden_nets for net in outputs):
                hidden_cells.add(cell)
                changed = True
    return hidden_nets, hidden_cells


def reached_classes(design, hidden_nets, hidden_cells):
    """For each hidden net, the macro kinds and pin classes that it reaches."""
    kind_of = {pin.macro: pin.kind for pin in design.pins}
    reached = {}

    def visit(net):
        if net not in reached:
            found = set()
            for name, pin in design.loads.get(net, []):
                if name in hidden_cells:
                    for output in design.outputs(name):
                        found |= visit(output)
                elif name in kind_of:
                    found.add((kind_of[name], pin))
            reached[net] = frozenset(found)
        return reached[net]

    for net in hidden_nets:
        visit(net)
    return reached


def label(classes):
    kinds = sorted({kind for kind, _ in classes})
    return " + ".join(f"{kind} {'/'.join(sorted(pin for k, pin in classes if k == kind))}" for kind in kinds)


def count(design, path, started):
    hidden_nets, hidden_cells = hidden_cone(design)
    reached = reached_classes(design, hidden_nets, hidden_cells)

    # each hidden cell and net by the pins it reaches
    rows = defaultdict(Counter)
    ties = defaultdict(Counter)
    for cell in hidden_cells:
        classes = frozenset().union(*(reached[net] for net in design.outputs(cell)))
        role = design.role(cell)
        if role == "tie":
            ties[classes]["cells"] += 1
        else:
            rows[classes]["cells"] += 1
            rows[classes]["repeaters" if role == "repeater" else "gates"] += 1
    for net in hidden_nets:
        driver = design.driver(net)
        tied = driver is not None and design.role(driver[0]) == "tie"
        (ties if tied else rows)[reached[net]]["nets"] += 1

    # pins on constants, with or without a tie cell
    tied_pins = Counter((pin.kind, pin.pin_class) for pin in design.pins if design.is_tied(pin))

    kinds = Counter(next(pin.kind for pin in design.pins if pin.macro == macro) for macro in design.macros)
    print(f"netlist {path}")
    print(f"macros {kinds['two-port']} two-port, {kinds['single-port']} single-port; functional input pins "
          f"{len(design.pins)}, {sum(tied_pins.values())} of them on constants")

    print("hidden cells and nets, by the pins they reach")
    print(f"  {'pins':40} {'cells':>6} {'nets':>6} {'buffers':>8} {'gates':>6}")
    for classes in sorted(rows, key=label):
        row = rows[classes]
        print(f"  {label(classes):40} {row['cells']:6} {row['nets']:6} {row['repeaters']:8} {row['gates']:6}")
    hidden = sum(row["cells"] for row in rows.values())
    print(f"  {'total':40} {hidden:6} {sum(row['nets'] for row in rows.values()):6} "
          f"{sum(row['repeaters'] for row in rows.values()):8} {sum(row['gates'] for row in rows.values()):6}")

    # the specification's rows
    for title, kind, prefix in PORT_GROUPS:
        inside = [classes for classes in rows
                  if classes and all(k == kind and pin.startswith(prefix) for k, pin in classes)]
        tie_cells = sum(row["cells"] for classes, row in ties.items()
                        if classes and all(k == kind and pin.startswith(prefix) for k, pin in classes))
        print(f"{title}: {sum(rows[classes]['cells'] for classes in inside)} hidden cells, "
              f"{sum(rows[classes]['nets'] for classes in inside)} hidden nets, {tie_cells} ties")
    grouped = [classes for classes in rows
               if not any(all(k == kind and pin.startswith(prefix) for k, pin in classes)
                          for _, kind, prefix in PORT_GROUPS)]
    if grouped:
        print(f"across several ports: {sum(rows[classes]['cells'] for classes in grouped)} hidden cells")

    expected = sum(ties[classes]["cells"] for classes in ties if classes <= TIED_CLASSES)
    others = {classes: row for classes, row in ties.items() if not classes <= TIED_CLASSES}
    tied = ", ".join(f"{kind} {pin} {tied_pins[(kind, pin)]}" for kind, pin in sorted(TIED_CLASSES))
    print(f"ties: {expected} cells at the tied pins ({tied} pins on constants)")
    for classes, row in sorted(others.items(), key=lambda item: label(item[0])):
        print(f"  other ties: {row['cells']} at {label(classes)}")
    untied = sorted((kind, pin) for kind, pin in tied_pins if (kind, pin) not in TIED_CLASSES)
    for kind, pin in untied:
        print(f"  {kind} {pin}: {tied_pins[(kind, pin)]} pins on constants, which the specification does not tie")

    seconds = time.monotonic() - started
    other_ties = sum(row["cells"] for row in others.values())
    if hidden or other_ties or untied:
        print(f"FAIL cones: {path}: {hidden} hidden cells besides {expected} ties, {other_ties} other ties "
              f"({seconds:.1f} s)")
        return False
    print(f"PASS cones: {path}: no hidden cell besides {expected} ties ({seconds:.1f} s)")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the cells' simulation models")
    parser.add_argument("--top", default="gusty_ceq")
    arguments = parser.parse_args()

    passed = True
    for path in arguments.netlists:
        started = time.monotonic()
        try:
            design = Design(path, arguments.models, arguments.top)
        except (OSError, Failure) as error:
            print(f"FAIL cones: {path}: {error}")
            passed = False
            continue
        passed &= count(design, path, started)
        print()
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
