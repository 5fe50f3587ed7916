"""Functional macro input pins of a flat netlist, their fan-in cones and the test points that observe them."""

import re
from collections import defaultdict

from scan_description import CONSTANT, Failure, Netlist, read_cells

KINDS = {"RM_IHPSG13_2P_": "two-port", "RM_IHPSG13_1P_": "single-port"}
PIN_CLASSES = {
    "two-port": ["A_ADDR", "A_MEN", "A_REN", "A_WEN", "A_DIN", "B_ADDR", "B_MEN", "B_WEN", "B_REN", "B_DIN"],
    "single-port": ["A_ADDR", "A_MEN", "A_WEN", "A_REN", "A_DIN"],
}
# pins that the memory wrappers tie, and so no test point observes
TIED_CLASSES = {("two-port", "A_WEN"), ("two-port", "A_DIN"), ("two-port", "B_REN")}
OBSERVE = re.compile(r"^(.+)\.observe\[(\d+)\]")
COMBINATIONAL = {"repeater", "logic", "tie"}


def macro_kind(master):
    for prefix, kind in KINDS.items():
        if master.startswith(prefix):
            return kind
    return None


class Pin:
    def __init__(self, macro, kind, pin_class, bit, net):
        self.macro = macro
        self.kind = kind
        self.pin_class = pin_class
        self.bit = bit
        self.net = net

    @property
    def name(self):
        return f"{self.macro}/{self.pin_class}" + (f"[{self.bit}]" if self.bit is not None else "")


class Design:
    def __init__(self, netlist_path, models, top):
        self.cells = read_cells(models)
        self.netlist = Netlist(netlist_path, top, self.cells)
        if self.netlist.unknown:
            master, names = sorted(self.netlist.unknown.items())[0]
            raise Failure(f"{len(names)} cells of unknown master {master} in {netlist_path}, such as {names[0]}")

        # nets seen at a port, directly or through an assignment
        self.port_nets = set(self.netlist.ports)
        for target, source in self.netlist.aliases.items():
            if target in self.netlist.ports:
                self.port_nets.add(source)
        self.loads = defaultdict(list)
        for net, loads in self.netlist.loads.items():
            self.loads[self.resolve(net)].extend(loads)

        self.pins = []
        for name, (master, connections) in sorted(self.netlist.instances.items()):
            kind = macro_kind(master)
            if kind is None:
                continue
            for pin_class in PIN_CLASSES[kind]:
                nets = connections.get(pin_class)
                if not nets:
                    raise Failure(f"macro {name} has no connection on {pin_class}")
                for index, net in enumerate(nets):
                    bit = len(nets) - 1 - index if len(nets) > 1 else None
                    self.pins.append(Pin(name, kind, pin_class, bit, self.resolve(net)))
        if not self.pins:
            raise Failure(f"{netlist_path} holds no {' or '.join(prefix + '*' for prefix in KINDS)} macro")
        self.macros = sorted({pin.macro for pin in self.pins})
        self.pin_keys = {(pin.macro, pin.pin_class) for pin in self.pins}

    def master(self, name):
        return self.netlist.instances[name][0]

    def role(self, name):
        master = self.master(name)
        if macro_kind(master):
            return "macro"
        return self.cells[master].role

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) > 1:
            raise Failure(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def inputs(self, name):
        master, connections = self.netlist.instances[name]
        cell = self.cells[master]
        return [(pin, self.resolve(net)) for pin in cell.inputs for net in connections.get(pin, [])]

    def outputs(self, name):
        master, connections = self.netlist.instances[name]
        cell = self.cells[master]
        return [self.resolve(net) for pin in cell.outputs for net in connections.get(pin, [])]

    def fan_in(self, nets):
        """Nets and combinational cells behind the given nets, up to registers, macros, ports and constants.

        Returns the nets, the cells, and for each net the sources it reaches: registers as ('register', name),
        ports as ('port', net) and constants as ('constant', value)."""
        cone_nets = set()
        cone_cells = set()
        sources = set()
        pending = [self.resolve(net) for net in nets]
        while pending:
            net = pending.pop()
            if net in cone_nets:
                continue
            cone_nets.add(net)
            if CONSTANT.match(net):
                sources.add(("constant", net))
                continue
            driver = self.driver(net)
            if driver is None:
                sources.add(("port", net))
                continue
            name, _ = driver
            if self.role(name) not in COMBINATIONAL:
                sources.add(("register", name))
                continue
            cone_cells.add(name)
            pending.extend(net for _, net in self.inputs(name))
        return cone_nets, cone_cells, sources

    def constant_value(self, net):
        """The constant on a net, through repeaters, or None."""
        inverted = False
        for _ in range(64):
            if CONSTANT.match(net):
                value = net.split("'")[1][1:]
                return str(int(value, 2 if net.split("'")[1][0] in "bB" else 10) ^ inverted)
            driver = self.driver(net)
            if driver is None:
                return None
            name, _ = driver
            cell = self.cells.get(self.master(name))
            if cell is None or cell.role not in ("tie", "repeater"):
                return None
            if cell.role == "tie":
                return str(int(cell.value.split("'")[1][1:], 2) ^ inverted)
            inverted ^= cell.inverting
            net = self.inputs(name)[0][1]
        return None

    def is_tied(self, pin):
        return self.constant_value(pin.net) is not None


class TestPoints:
    """The observe flip-flops found by name, and the cells whose outputs reach only their data inputs."""

    def __init__(self, design):
        self.design = design
        netlist = design.netlist
        self.flops = {}
        for name, (master, connections) in netlist.instances.items():
            match = OBSERVE.match(name)
            if match and design.role(name) == "flip-flop" and "D" in connections:
                self.flops[name] = (match.group(1), int(match.group(2)))
        if not self.flops:
            raise Failure("no observe flip-flop in the netlist")

        # test point cells, from the flip-flops' data inputs backward
        data_pins = {(name, "D") for name in self.flops}
        self.cells = set()
        changed = True
        while changed:
            changed = False
            pending = [design.resolve(netlist.instances[name][1]["D"][0]) for name in self.flops]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = design.driver(net)
                if driver is None:
                    continue
                name, _ = driver
                if name not in self.cells:
                    if design.role(name) not in ("repeater", "logic") or net in design.port_nets:
                        continue
                    loads = [load for output in design.outputs(name) for load in design.loads.get(output, [])]
                    if not loads or not all(load in data_pins or load[0] in self.cells for load in loads):
                        continue
                    if any(output in design.port_nets for output in design.outputs(name)):
                        continue
                    self.cells.add(name)
                    changed = True
                pending.extend(net for _, net in design.inputs(name))

        # The groups that each test point cell feeds, and the inputs that come from outside the test points.
        # Synthesis may share one tree between two groups whose pins sit on the same nets.
        self.groups_of = defaultdict(set)
        for name, group in self.flops.items():
            pending = [design.resolve(netlist.instances[name][1]["D"][0])]
            seen = set()
            while pending:
                driver = design.driver(pending.pop())
                if driver and driver[0] in self.cells and driver[0] not in seen:
                    seen.add(driver[0])
                    self.groups_of[driver[0]].add(group)
                    pending.extend(net for _, net in design.inputs(driver[0]))
        self.leaves = []
        for name in sorted(self.cells):
            for pin, net in design.inputs(name):
                driver = design.driver(net)
                if not (driver and driver[0] in self.cells):
                    self.leaves.append((name, pin, net, frozenset(self.groups_of[name])))
        for name, group in sorted(self.flops.items()):
            net = design.resolve(netlist.instances[name][1]["D"][0])
            driver = design.driver(net)
            if not (driver and driver[0] in self.cells):
                self.leaves.append((name, "D", net, frozenset([group])))
        self.groups = sorted(set(self.flops.values()))

    def entry(self, name):
        """The first gate of the test points that an input reaches, past their buffers and inverters. An
        exclusive-or made of an and-or-invert takes each input and its complement, which is one test point."""
        seen = set()
        while name in self.cells and self.design.role(name) == "repeater" and name not in seen:
            seen.add(name)
            loads = [load for net in self.design.outputs(name) for load in self.design.loads.get(net, [])]
            if len(loads) != 1:
                break
            name = loads[0][0]
        return name
