"""Spare flip-flops clocked from their group's clock gate, with the enable tied low."""

import argparse
import re
import sys

from layout_files import read_def

BUFFER = re.compile(r"sg13g2_buf_\d+$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"spare_(\d+)_flop_\d+$")


def lef_outputs(paths):
    """Output pin names of every cell in the LEF files."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def netlist_graph(path):
    """Cells by instance and pins by instance, from a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    pins = {}
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            ports.add(name.strip())
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[name][pin] = net.lstrip("\\").strip()
    return cells, pins, ports


def def_graph(path):
    """Cells by instance and pins by instance, from the DEF's components and nets."""
    layout = read_def(path)
    cells = {component["name"]: component["master"] for component in layout["components"]}
    places = {component["name"]: component["at"] for component in layout["components"]}
    pins = {name: {} for name in cells}
    ports = set()
    text = open(path).read()
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not section:
        raise SystemExit("FAIL spare clock: no NETS section in " + path)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1].replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                ports.add(net)
            elif instance in pins:
                pins[instance][pin] = net
    return cells, pins, ports, places


def trace(source_net, drivers, cells, pins, ports, allow):
    """Walks from a net up through cells that match allow; returns the port name or (instance, pin) reached."""
    net = source_net
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return ("port", net) if net in ports else ("open", net)
        instance, pin = driver
        if not allow.match(cells[instance]):
            return (instance, pin)
        inputs = [value for name, value in pins[instance].items() if name == "A"]
        if len(inputs) != 1:
            return (instance, pin)
        net = inputs[0]
    return ("loop", net)


def check(label, cells, pins, ports, outputs, places, reach):
    drivers = {}
    for instance, connections in pins.items():
        for pin, net in connections.items():
            if pin in outputs.get(cells[instance], ()):
                drivers[net] = (instance, pin)
    failures = []
    flops = sorted(name for name in cells if FLOP.match(name))
    groups = sorted({FLOP.match(name).group(1) for name in flops})
    if not flops:
        failures.append("no spare flip-flops")
    for flop in flops:
        group = FLOP.match(flop).group(1)
        clock = pins[flop].get("CLK")
        reached = trace(clock, drivers, cells, pins, ports, BUFFER) if clock else ("open", None)
        gate = "spare_%s_clock_gate" % group
        if reached != (gate, "GCLK"):
            failures.append("%s clocked from %s, not from %s/GCLK" % (flop, "/".join(map(str, reached)), gate))
    for group in groups:
        gate = "spare_%s_clock_gate" % group
        if gate not in cells or not GATE.match(cells[gate]):
            failures.append("group spare_%s has no clock gate" % group)
            continue
        enable = pins[gate].get("GATE")
        driver = drivers.get(enable)
        if driver is None or cells[driver[0]] != "sg13g2_tielo":
            failures.append("%s enable %s not tied low" % (gate, enable))
        test_enable = trace(pins[gate].get("SCE"), drivers, cells, pins, ports, BUFFER)
        if test_enable != ("port", "test_mode"):
            failures.append("%s test enable from %s, not test_mode" % (gate, "/".join(map(str, test_enable))))
        root = trace(pins[gate].get("CLK"), drivers, cells, pins, ports, BUFFER)
        if root != ("port", "clk"):
            failures.append("%s clock from %s, not clk" % (gate, "/".join(map(str, root))))
        if places is not None:
            members = [name for name in flops if FLOP.match(name).group(1) == group]
            for member in members:
                if places.get(gate) is None or places.get(member) is None:
                    failures.append("%s or %s not placed" % (gate, member))
                    continue
                distance = abs(places[gate][0] - places[member][0]) + abs(places[gate][1] - places[member][1])
                if distance > reach:
                    failures.append("%s lies %.1f um from %s (at most %.1f um)" % (gate, distance, member, reach))
    for failure in failures[:10]:
        print("FAIL spare clock (%s): %s" % (label, failure))
    if len(failures) > 10:
        print("FAIL spare clock (%s): %d more" % (label, len(failures) - 10))
    return len(flops), len(groups), failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="largest gate to flip-flop distance, um")
    parser.add_argument("--free-clock", metavar="FLOP",
                        help="bad case: clock this spare flip-flop from the gate's own clock net")
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    net_cells, net_pins, net_ports = netlist_graph(args.netlist)
    def_cells, def_pins, def_ports, places = def_graph(args.layout)
    if args.free_clock:
        group = FLOP.match(args.free_clock).group(1)
        for pins in (net_pins, def_pins):
            pins[args.free_clock]["CLK"] = pins["spare_%s_clock_gate" % group]["CLK"]

    flops, groups, netlist_failures = check("netlist", net_cells, net_pins, net_ports, outputs, None, args.reach)
    def_flops, def_groups, def_failures = check("def", def_cells, def_pins, def_ports, outputs, places, args.reach)
    if netlist_failures or def_failures or (flops, groups) != (def_flops, def_groups):
        if (flops, groups) != (def_flops, def_groups):
            print("FAIL spare clock: netlist has %d flip-flops in %d groups, DEF %d in %d"
                  % (flops, groups, def_flops, def_groups))
        sys.exit(1)
    print("PASS spare clock: %d spare flip-flops in %d groups, each clocked from its group's gate with the enable "
          "tied low, in the netlist and the DEF" % (flops, groups))


if __name__ == "__main__":
    main()
