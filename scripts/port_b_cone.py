#!/usr/bin/env python3
"""Counts the nets and cells that drive the functional port-B pins of the two-port macros in a netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^[ \t]*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
NET = re.compile(r"\\\S+|[^\s{},]+")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dlh|dll|slgcp|lgcp)")
TIE = re.compile(r"sg13g2_tie")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
TWO_PORT = "RM_IHPSG13_2P_"
PINS = ["B_DIN", "B_WEN", "B_MEN", "B_REN", "B_ADDR"]


def read_netlist(path):
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    with open(path) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: NET.findall(connection) for pin, connection in CONNECTION.findall(body)}
        instances[name] = {"master": master, "pins": pins}
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return instances, drivers, loads


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit(name):
    """The RTL instance path of a cell, up to its last level, as far as synthesis kept it in the name."""
    parts = plain(name).split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--pins", nargs="+", default=PINS, help="macro pins whose cones are counted")
    arguments = parser.parse_args()

    instances, drivers, loads = read_netlist(arguments.netlist)
    macros = sorted(name for name, instance in instances.items() if instance["master"].startswith(TWO_PORT))
    if not macros:
        print(f"FAIL port-B cone: no {TWO_PORT}* instance in {arguments.netlist}")
        return 1

    # pin nets of every macro
    pin_nets = set()
    target_pins = set()
    for macro in macros:
        for pin in arguments.pins:
            nets = instances[macro]["pins"].get(pin)
            if not nets:
                print(f"FAIL port-B cone: {plain(macro)} has no pin {pin}")
                return 1
            pin_nets.update(nets)
            target_pins.add((macro, pin))

    # fan-in back to registers, ports and ties
    nets = set()
    cells = set()
    registers = set()
    ports = set()
    pending = list(pin_nets)
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = drivers.get(net)
        if driver is None:
            ports.add(net)
            continue
        master = instances[driver]["master"]
        if SEQUENTIAL.match(master):
            registers.add(driver)
            continue
        cells.add(driver)
        for pin, inputs in instances[driver]["pins"].items():
            if pin not in OUTPUT_PINS:
                pending.extend(inputs)

    # Nets and cells that reach nothing but these pins: no register captures them and no port shows them,
    # so only a functional run can find their faults.
    hidden_nets = set()
    hidden_cells = set()
    changed = True
    while changed:
        changed = False
        for net in nets - hidden_nets:
            if net in ports:
                continue
            reached = loads.get(net, [])
            if reached and all((name, pin) in target_pins or name in hidden_cells for name, pin in reached):
                hidden_nets.add(net)
                changed = True
        for cell in cells - hidden_cells:
            outputs = [net for pin, pins in instances[cell]["pins"].items() if pin in OUTPUT_PINS for net in pins]
            if outputs and all(net in hidden_nets for net in outputs):
                hidden_cells.add(cell)
                changed = True

    def kinds(group):
        count = Counter()
        for cell in group:
            master = instances[cell]["master"]
            count["ties" if TIE.match(master) else "buffers, inverters, delay cells" if REPEATER.match(master)
                  else "logic gates"] += 1
        return count

    print(f"netlist {arguments.netlist}")
    print(f"macros {len(macros)}, pins {' '.join(arguments.pins)}, pin nets {len(pin_nets)}")
    print(f"nets in the fan-in cones {len(nets)}, reaching only these pins {len(hidden_nets)}")
    print(f"cells in the fan-in cones {len(cells)}, reaching only these pins {len(hidden_cells)}")
    all_kinds = kinds(cells)
    hidden_kinds = kinds(hidden_cells)
    for kind in sorted(all_kinds):
        print(f"  {kind} {all_kinds[kind]}, reaching only these pins {hidden_kinds[kind]}")
    print(f"registers at the start of the cones {len(registers)}, ports {len(ports)}")
    for name, count in sorted(Counter(unit(register) for register in registers).items()):
        print(f"  {name} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
