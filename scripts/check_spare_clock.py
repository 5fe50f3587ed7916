"""Spare flip-flops clocked through a spare clock gate whose enable is tied low."""

import argparse
import re
import sys

from layout_files import read_def

BUFFER = re.compile(r"sg13g2_buf_\d+$")
REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"spare_(\d+)_flop_\d+$")
SPARE_GATE = re.compile(r"spare_clock_gate_\d+$")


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
    return cells, pins, ports


def inverters_on(source_net, drivers, cells, pins):
    """Inverters on the way up from a net through buffers and inverters."""
    net = source_net
    count = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None or not REPEATER.match(cells[driver[0]]):
            return count
        if cells[driver[0]].startswith("sg13g2_inv_"):
            count += 1
        net = pins[driver[0]].get("A")
    return count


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


def check(label, cells, pins, ports, outputs):
    drivers = {}
    for instance, connections in pins.items():
        for pin, net in connections.items():
            if pin in outputs.get(cells[instance], ()):
                drivers[net] = (instance, pin)
    failures = []
    flops = sorted(name for name in cells if FLOP.match(name))
    gates = set()
    if not flops:
        failures.append("no spare flip-flops")
    for flop in flops:
        clock = pins[flop].get("CLK")
        reached = trace(clock, drivers, cells, pins, ports, BUFFER) if clock else ("open", None)
        if reached[1] != "GCLK" or not SPARE_GATE.match(reached[0]):
            failures.append("%s clocked from %s, not from a spare clock gate" % (flop, "/".join(map(str, reached))))
        else:
            gates.add(reached[0])
    for gate in sorted(gates):
        if not GATE.match(cells[gate]):
            failures.append("%s is a %s, not a clock gate" % (gate, cells[gate]))
            continue
        enable = pins[gate].get("GATE")
        driver = drivers.get(enable)
        if driver is None or cells[driver[0]] != "sg13g2_tielo":
            failures.append("%s enable %s not tied low" % (gate, enable))
        # the test_mode tree may hold inverter pairs, which the repairs build where its fanout grew
        test_enable = trace(pins[gate].get("SCE"), drivers, cells, pins, ports, REPEATER)
        inversions = inverters_on(pins[gate].get("SCE"), drivers, cells, pins)
        if test_enable != ("port", "test_mode") or inversions % 2:
            failures.append("%s test enable from %s through %d inverters, not test_mode" %
                            (gate, "/".join(map(str, test_enable)), inversions))
        root = trace(pins[gate].get("CLK"), drivers, cells, pins, ports, BUFFER)
        if root != ("port", "clk"):
            failures.append("%s clock from %s, not clk" % (gate, "/".join(map(str, root))))
    for failure in failures[:10]:
        print("FAIL spare clock (%s): %s" % (label, failure))
    if len(failures) > 10:
        print("FAIL spare clock (%s): %d more" % (label, len(failures) - 10))
    return len(flops), len(gates), failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--free-clock", metavar="FLOP",
                        help="bad case: clock this spare flip-flop from the gate's own clock net")
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    net_cells, net_pins, net_ports = netlist_graph(args.netlist)
    def_cells, def_pins, def_ports = def_graph(args.layout)
    if args.free_clock:
        for pins in (net_pins, def_pins):
            gate = next(name for name in pins if SPARE_GATE.match(name))
            pins[args.free_clock]["CLK"] = pins[gate]["CLK"]

    flops, groups, netlist_failures = check("netlist", net_cells, net_pins, net_ports, outputs)
    def_flops, def_groups, def_failures = check("def", def_cells, def_pins, def_ports, outputs)
    if netlist_failures or def_failures or (flops, groups) != (def_flops, def_groups):
        if (flops, groups) != (def_flops, def_groups):
            print("FAIL spare clock: netlist has %d flip-flops behind %d gates, DEF %d behind %d"
                  % (flops, groups, def_flops, def_groups))
        sys.exit(1)
    print("PASS spare clock: %d spare flip-flops behind %d spare clock gates, each gate with its enable tied low, its "
          "test enable on test_mode and its clock from clk, in the netlist and the DEF" % (flops, groups))


if __name__ == "__main__":
    main()
