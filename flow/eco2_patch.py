#!/usr/bin/env python3
"""Functional patch of ECO 2: the cones of the changed endpoints, from the patched synthesis to the routed layout.

Both netlists are evaluated over the same boundary (ports, register and macro outputs). An endpoint (a register,
clock gate or macro input, or an output port) is changed when its function differs: first over random vectors,
then exactly over every assignment of its support where the support is small. The cones of the changed endpoints
are written as a Tcl description for the layout stage: cells and nets to create, pins to reconnect, and the old
cone cells that may be swept once nothing reads them.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

CONSTANT = re.compile(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$")


def expand_constant(text):
    width, base, digits = CONSTANT.match(text).groups()
    width = int(width)
    digits = digits.replace("_", "")
    if base == "b":
        value = int(digits, 2)
    elif base == "h":
        value = int(digits, 16)
    else:
        value = int(digits)
    return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]


# liberty: pin directions, clock pins, functions, sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in open(path):
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match and depth == 1:
                cell = {"inputs": set(), "outputs": set(), "clocks": set(), "functions": {}, "sequential": False,
                        "buses": {}}
                cells[match.group(1)] = cell
            match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match and cell is not None and pin is None:
                pin = match.group(2)
                pin_depth = depth
            if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                cell["sequential"] = True
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)', stripped)
                if match:
                    if match.group(1) == "output":
                        cell["outputs"].add(pin)
                    else:
                        cell["inputs"].add(pin)
                if re.match(r'clock\s*:\s*"?true', stripped):
                    cell["clocks"].add(pin)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match:
                    cell["functions"][pin] = match.group(1)
                match = re.match(r"bus_type\s*:\s*\"?(\w+)", stripped)
                if match:
                    cell["buses"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 0:
                cell = None
    return cells


def function_to_python(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text).strip()


# structural netlist
def tokens(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    pattern = re.compile(r"\s+|\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|.")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.isspace():
            continue
        yield token


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.parse(list(tokens(open(path).read())))

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def parse(self, items):
        position = 0

        def expression(index):
            token = items[index]
            if token == "{":
                result = []
                index += 1
                while items[index] != "}":
                    if items[index] == ",":
                        index += 1
                        continue
                    part, index = expression(index)
                    result.extend(part)
                return result, index + 1
            if CONSTANT.match(token):
                return expand_constant(token), index + 1
            name = self.name(token)
            index += 1
            if index < len(items) and items[index] == "[":
                if items[index + 2] == ":":
                    high, low = int(items[index + 1]), int(items[index + 3])
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index + 5
                return ["%s[%s]" % (name, items[index + 1])], index + 3
            return self.bits(name), index

        while position < len(items):
            token = items[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if items[position] == "[":
                    width = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                while items[position] != ";":
                    if items[position] != ",":
                        name = self.name(items[position])
                        if width is not None:
                            self.widths[name] = width
                        if token != "wire":
                            self.ports[name] = token
                    position += 1
                position += 1
            elif token == "assign":
                left, position = expression(position + 1)
                right, position = expression(position + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position += 1
            elif token in ("module", "endmodule"):
                position += 1
                if token == "module":
                    while items[position] != ";":
                        position += 1
                    position += 1
            elif token in self.library or re.match(r"[A-Za-z_\\]", token) and position + 2 < len(items) \
                    and items[position + 2] == "(":
                master = token
                name = self.name(items[position + 1])
                position += 3
                pins = {}
                while items[position] != ")":
                    if items[position] == ",":
                        position += 1
                        continue
                    assert items[position] == ".", (name, items[position:position + 5])
                    pin = items[position + 1]
                    position += 3
                    if items[position] == ")":
                        pins[pin] = []
                        position += 1
                        continue
                    value, position = expression(position)
                    pins[pin] = value
                    position += 1
                position += 2
                self.instances[name] = (master, pins)
            else:
                position += 1

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def pin_bits(self, name):
        """(pin bit name, net) pairs of an instance; a bus pin's bits are named PIN[i], MSB first."""
        master, pins = self.instances[name]
        for pin, nets in pins.items():
            if len(nets) == 1 and pin not in self.library[master]["buses"]:
                yield pin, self.resolve(nets[0])
            else:
                top = len(nets) - 1
                for offset, net in enumerate(nets):
                    yield "%s[%d]" % (pin, top - offset), self.resolve(net)

    def build(self):
        """drivers and loads of each net bit, and the boundary key of each net that a cone stops at"""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            for bit in self.bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[self.resolve(bit)].append(("port", bit))
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            for pin, net in self.pin_bits(name):
                base = pin.split("[")[0]
                if base in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_boundary_cell(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        return cell["sequential"] or not cell["functions"]

    def key(self, net):
        """boundary key of a net, or None where a combinational cell drives it"""
        if net.startswith("1'b"):
            return "const:" + net[-1]
        driver = self.driver.get(net)
        if driver is None:
            return "undriven:" + net
        name, pin = driver
        if name == "port":
            return "port:" + pin
        if self.is_boundary_cell(name):
            return "cell:%s:%s" % (name, pin)
        return None

    def cone(self, net, skip_buffers=False):
        """combinational cells of a net's fan-in cone and the boundary keys it stops at"""
        cells = []
        support = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.key(net)
            if key is not None:
                support.add(key)
                continue
            name, pin = self.driver[net]
            if name not in cells:
                cells.append(name)
            master, pins = self.instances[name]
            cell = self.library[master]
            for input_pin, input_net in self.pin_bits(name):
                if input_pin.split("[")[0] in cell["inputs"]:
                    stack.append(input_net)
        return cells, support


def evaluate(netlist, nets, values, mask):
    """value of each net as a bit vector; values holds the boundary keys' vectors"""
    result = {}
    order = []

    def visit(net):
        stack = [(net, False)]
        while stack:
            net, ready = stack.pop()
            if net in result:
                continue
            key = netlist.key(net)
            if key is not None:
                if key.startswith("const:"):
                    result[net] = mask if key.endswith("1") else 0
                else:
                    result[net] = values[key]
                continue
            name, pin = netlist.driver[net]
            master = netlist.instances[name][0]
            cell = netlist.library[master]
            inputs = {p: n for p, n in netlist.pin_bits(name) if p.split("[")[0] in cell["inputs"]}
            if ready:
                v = {p: result[n] for p, n in inputs.items()}
                result[net] = eval(netlist.functions[(master, pin)], {}, {"v": v}) & mask
                continue
            stack.append((net, True))
            for input_net in inputs.values():
                if input_net not in result:
                    stack.append((input_net, False))

    for net in nets:
        visit(net)
    return result


def endpoints(netlist):
    """input pins of registers, clock gates and macros (clock pins aside) and output ports, with their nets"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.library[master]
        if not netlist.is_boundary_cell(name):
            continue
        for pin, net in netlist.pin_bits(name):
            base = pin.split("[")[0]
            if base in cell["inputs"] and base not in cell["clocks"] and base not in ("SCD", "SCE"):
                found[(name, pin)] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            for bit in netlist.bits(name):
                found[("port", bit)] = netlist.resolve(bit)
    return found


def odb_name(name):
    """an escaped identifier keeps its brackets as text, which the database writes with backslashes"""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="final netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=64)
    parser.add_argument("--exact-support", type=int, default=20)
    parser.add_argument("--flop", default="sg13g2_sdfrbpq_1", help="scan flip-flop for a new register")
    parser.add_argument("--near", default=r"u_mbist|u_collar|u_macro/.*BIST", help="endpoints compared exactly")
    parser.add_argument("--skip-port", default="scan_out", help="output ports that layout inserts")
    parser.add_argument("--changed-units", default=r"u_mbist\.", help="instances whose undecided endpoints are copied")
    parser.add_argument("--layout-only", default=r"^spare_", help="cells that only the layout has")
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    functions = {}
    for master, cell in library.items():
        for pin, text in cell["functions"].items():
            if pin in cell["outputs"]:
                functions[(master, pin)] = compile(function_to_python(text), master, "eval")
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    for netlist in (old, new):
        netlist.functions = functions
        netlist.build()

    def skipped(endpoint):
        return endpoint[0] == "port" and re.match(arguments.skip_port + r"\b", endpoint[1])

    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    report = open(arguments.report, "w")
    failures = []

    # same boundary values on both sides, by key
    keys = set()
    for netlist in (old, new):
        for net in netlist.driver:
            key = netlist.key(net)
            if key is not None:
                keys.add(key)
    # one evaluation over wide random vectors
    generator = random.Random(2)
    width = 64 * arguments.rounds
    mask = (1 << width) - 1
    common = [endpoint for endpoint in new_endpoints if endpoint in old_endpoints and not skipped(endpoint)]
    values = {key: generator.getrandbits(width) for key in sorted(keys)}
    random_values = values
    old_values = evaluate(old, [old_endpoints[e] for e in common], values, mask)
    new_values = evaluate(new, [new_endpoints[e] for e in common], values, mask)
    changed = {e for e in common if old_values[old_endpoints[e]] != new_values[new_endpoints[e]]}

    # exact comparison of the endpoints near the change
    near = re.compile(arguments.near)
    exact = 0
    random_only = 0
    undecided_copied = 0
    for endpoint in common:
        if endpoint in changed:
            continue
        _, old_support = old.cone(old_endpoints[endpoint])
        _, new_support = new.cone(new_endpoints[endpoint])
        support = sorted((old_support | new_support) - {"const:0", "const:1"})
        if not near.search(endpoint[0] + "/" + endpoint[1]):
            continue
        if len(support) > arguments.exact_support:
            # A register of a unit that the RTL change touches is copied unless it is proved unchanged.
            if re.match(arguments.changed_units, endpoint[0]):
                changed.add(endpoint)
                undecided_copied += 1
            else:
                random_only += 1
            continue
        size = 1 << len(support)
        full = (1 << size) - 1
        values = {}
        for index, key in enumerate(support):
            block = 1 << index
            pattern = 0
            for start in range(block, size, 2 * block):
                pattern |= ((1 << block) - 1) << start
            values[key] = pattern
        old_value = evaluate(old, [old_endpoints[endpoint]], values, full)[old_endpoints[endpoint]]
        new_value = evaluate(new, [new_endpoints[endpoint]], values, full)[new_endpoints[endpoint]]
        exact += 1
        if old_value != new_value:
            changed.add(endpoint)
    added_endpoints = [endpoint for endpoint in new_endpoints if endpoint not in old_endpoints and not skipped(endpoint)]

    # A new register's reset comes from the reset net of an old register of its unit with the same function, so
    # that the reset tree takes no new cone.
    reset_like = {}
    for endpoint in list(added_endpoints):
        name, pin = endpoint
        if pin != "RESET_B" or name not in new.instances:
            continue
        unit = name.split(".")[0] + "."
        candidates = [(other, old_endpoints[(other, "RESET_B")]) for other in sorted(old.instances)
                      if other.startswith(unit) and (other, "RESET_B") in old_endpoints]
        target = evaluate(new, [new_endpoints[endpoint]], random_values, mask)[new_endpoints[endpoint]]
        old_reset = evaluate(old, [net for _, net in candidates], random_values, mask)
        for other, net in candidates:
            if old_reset[net] == target:
                reset_like[name] = other
                added_endpoints.remove(endpoint)
                break
        else:
            failures.append("no register of %s has the reset of %s" % (unit, name))
    new_cells = {name for name in new.instances if new.is_boundary_cell(name) and name not in old.instances}
    old_cells = {name for name in old.instances if old.is_boundary_cell(name) and name not in new.instances
                 and not re.search(arguments.layout_only, name)}
    for endpoint in added_endpoints:
        if endpoint[0] not in new_cells:
            failures.append("endpoint %s/%s only in the patched netlist" % endpoint)
    changed |= set(added_endpoints)

    # cones to copy
    copied = []
    nets = {}
    connections = []
    reconnect = []
    for endpoint in sorted(changed):
        cells, support = new.cone(new_endpoints[endpoint])
        for cell in cells:
            if cell not in copied:
                copied.append(cell)
    copied_set = set(copied)

    def reference(net):
        """how the layout finds a net of the patched netlist"""
        key = new.key(net)
        if key is None:
            nets.setdefault(net, "eco2_net_%d" % len(nets))
            return ["new", nets[net]]
        kind, _, rest = key.partition(":")
        if kind == "const":
            return ["const", rest]
        if kind == "port":
            return ["port", rest]
        if kind == "cell":
            name, pin = rest.rsplit(":", 1)
            if name in new_cells:
                nets.setdefault(net, "eco2_net_%d" % len(nets))
                return ["new", nets[net]]
            return ["old", odb_name(name), pin]
        failures.append("net %s has no driver" % net)
        return ["const", "0"]

    cell_names = {}
    for index, cell in enumerate(copied):
        cell_names[cell] = "eco2_cell_%d" % index
    for cell in copied:
        master = new.instances[cell][0]
        for pin, net in new.pin_bits(cell):
            connections.append([cell_names[cell], pin, reference(net)])
    flops = []
    for cell in sorted(new_cells):
        master = new.instances[cell][0]
        if not library[master]["sequential"]:
            failures.append("new cell %s (%s) is not a register" % (cell, master))
            continue
        clock = None
        for pin, net in new.pin_bits(cell):
            if pin in library[master]["clocks"]:
                clock = reference(net)
            elif pin.split("[")[0] in library[master]["outputs"]:
                connections.append([odb_name(cell), pin, reference(net)])
        flops.append([odb_name(cell), arguments.flop, clock, odb_name(reset_like.get(cell, ""))])
    for endpoint in sorted(changed):
        name, pin = endpoint
        if name == "port":
            reconnect.append(["port", pin, reference(new_endpoints[endpoint])])
        else:
            reconnect.append([odb_name(name), pin, reference(new_endpoints[endpoint])])

    # old cone cells that the change may leave unread
    sweep = []
    for endpoint in sorted(changed):
        if endpoint in old_endpoints:
            cells, _ = old.cone(old_endpoints[endpoint])
            for cell in cells:
                if odb_name(cell) not in sweep:
                    sweep.append(odb_name(cell))
    removed_flops = [odb_name(name) for name in sorted(old_cells)
                     if library[old.instances[name][0]]["sequential"]]

    def tcl_list(items):
        def one(item):
            if isinstance(item, list):
                return "{" + " ".join(one(part) for part in item) + "}"
            return "{%s}" % item
        return "\n".join("    " + one(item) for item in items)

    with open(arguments.tcl, "w") as out:
        out.write("# generated by flow/eco2_patch.py from %s and %s\n" % (arguments.old, arguments.new))
        out.write("set eco_cells {\n%s\n}\n" % tcl_list([[cell_names[c], new.instances[c][0]] for c in copied]))
        out.write("set eco_flops {\n%s\n}\n" % tcl_list(flops))
        out.write("set eco_nets {\n%s\n}\n" % tcl_list(sorted(nets.values(), key=lambda n: int(n.split("_")[-1]))))
        out.write("set eco_connections {\n%s\n}\n" % tcl_list(connections))
        out.write("set eco_reconnect {\n%s\n}\n" % tcl_list(reconnect))
        out.write("set eco_sweep {\n%s\n}\n" % tcl_list(sweep))
        out.write("set eco_removed_flops {\n%s\n}\n" % tcl_list(removed_flops))

    report.write("endpoints compared %d over %d random vectors, %d of them near the change also exactly, %d near it "
                 "by the random vectors alone, %d in a changed unit copied undecided; changed %d, added %d\n"
                 % (len(common), width, exact, random_only, undecided_copied, len(changed), len(added_endpoints)))
    by_instance = defaultdict(list)
    for name, pin in sorted(changed):
        by_instance[name].append(pin)
    for name, pins in sorted(by_instance.items()):
        master = new.instances[name][0] if name in new.instances else "port"
        report.write("changed %s (%s): %s\n" % (name, master, " ".join(pins)))
    report.write("new registers %d: %s\n" % (len(flops), " ".join(f[0] for f in flops)))
    report.write("registers removed %d: %s\n" % (len(removed_flops), " ".join(removed_flops)))
    masters = defaultdict(int)
    for cell in copied:
        masters[new.instances[cell][0]] += 1
    report.write("cells copied %d: %s\n" % (len(copied), " ".join("%s %d" % item for item in sorted(masters.items()))))
    report.write("nets created %d, pins reconnected %d, sweep candidates %d\n" % (len(nets), len(reconnect), len(sweep)))
    for failure in failures:
        report.write("FAIL %s\n" % failure)
    report.close()
    print(open(arguments.report).read(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
