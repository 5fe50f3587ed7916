#!/usr/bin/env python3
"""Groups the workload's per-instance power by class and by unit, with the clock gates' coverage and open shares
and the repair and hold buffers by the nets they drive."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from gate_sim import Netlist

MACRO = re.compile(r"^RM_IHPSG13_")
FLIP_FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PHYSICAL = re.compile(r"^sg13g2_(tie|fill|decap|antenna)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PORTS = ["clk", "ring_clk"]
NET = re.compile(r"\\\S+|[^\s{},]+")
POWER_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")

# Instance name prefixes that the router gives, and the class of a buffer or inverter that carries one. Port
# buffers (input, output), the inverters of gate remapping (remap), the cells that ECO 2 copied from its synthesis
# (eco2_cell) and the inverters in the test points' branches (observe_inverter) count with the other buffers. The
# branch buffers at the macros (clkbranch) are clock tree buffers.
LAYOUT_PREFIXES = {
    "rebuffer": "repair", "fanout": "repair", "load_slew": "repair", "max_cap": "repair",
    "hold": "hold",
    "input": "other", "output": "other", "remap": "other", "eco": "other",
    "clkbuf": "clock tree", "clkbuf_leaf": "clock tree", "clkload": "clock tree", "clkbranch": "clock tree",
    "spare": "spare", "FILLER": "physical", "DECAP": "physical", "ANTENNA": "physical",
    "observe_inverter": "other",
}
LAYOUT_NAME = re.compile(r"^([A-Za-z]+(?:_[a-z]+)?)_?\d")

CLASSES = ["macros", "flip-flops", "clock gates", "clock tree buffers and inverters", "repair buffers",
           "hold buffers", "other buffers and inverters", "other logic", "spare, tie, fill and decap cells"]
UNITS = [(f"g_lane[{lane}]", f"g_lane[{lane}].") for lane in range(4)] + [
    ("u_engine", "u_engine."), ("u_aligner", "u_aligner."), ("u_config_cdc", "u_config_cdc."),
    ("u_ring_node", "u_ring_node."), ("u_mbist", "u_mbist."), ("spare_*", "spare_")]
UNIT_NAMES = [unit for unit, _ in UNITS] + ["clock tree", "top-level logic", "the rest"]
NET_CLASSES = ["scan_en tree", "resets", "clock", "data", "other"]
SUM_TOLERANCE = 0.001


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_power(path):
    """Per-instance internal, switching, leakage and total power in watts, by instance."""
    power = {}
    for line in Path(path).read_text().splitlines():
        match = POWER_ROW.match(line)
        if not match:
            continue
        try:
            values = [float(value) for value in match.group(1, 2, 3, 4)]
        except ValueError:
            continue
        power[plain(match.group(5))] = values
    if not power:
        raise Failure(f"no instance rows in {path}")
    return power


def read_total(path):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "Total" and len(words) >= 5:
            return float(words[4])
    raise Failure(f"no Total line in {path}")


def read_window(path):
    values = dict(line.split(maxsplit=1) for line in Path(path).read_text().splitlines() if line.strip())
    try:
        return int(values["start_ps"]), int(values["end_ps"]), int(values["cycles"]), values["rule"]
    except (KeyError, ValueError):
        raise Failure(f"{path} gives no start_ps, end_ps, cycles and rule")


def rising_edges(path, scope, nets):
    """Counts rising edges of the given nets of one scope in a dump, after its initial values."""
    scope = scope.split("/")
    ids = {}
    stack = []
    with open(path, "rb") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == b"$scope":
                stack.append(plain(words[2].decode()))
            elif words[0] == b"$upscope":
                stack.pop()
            elif words[0] == b"$var" and stack == scope and plain(words[4].decode()) in nets:
                ids[plain(words[4].decode())] = words[3]
            elif words[0] == b"$enddefinitions":
                break
        else:
            raise Failure(f"{path} ends inside its definitions")
        missing = sorted(set(nets) - set(ids))
        if missing:
            raise Failure(f"{path} has no net {missing[0]} in scope {'.'.join(scope)}")

        # initial values
        for line in handle:
            if line.startswith(b"$dumpvars"):
                break
        for line in handle:
            if line.startswith(b"$end"):
                break

        patterns = {net: b"\n1" + code + b"\n" for net, code in ids.items()}
        counts = Counter()
        overlap = max(len(pattern) for pattern in patterns.values())
        tail = b"\n"
        while True:
            chunk = handle.read(1 << 26)
            if not chunk:
                for net, pattern in patterns.items():
                    counts[net] += tail.count(pattern)
                break
            text = tail + chunk
            for net, pattern in patterns.items():
                counts[net] += text.count(pattern)
            # a match inside the overlap is counted again in the next chunk, so take it off here
            tail = text[-overlap:]
            for net, pattern in patterns.items():
                counts[net] -= tail.count(pattern)
    return counts


def connectivity(netlist):
    drivers = {}
    loads = defaultdict(list)
    for name, instance in netlist.instances.items():
        for pin, connection in instance["pins"].items():
            for net in NET.findall(connection):
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def output_net(instance):
    for pin in ("X", "Y", "GCLK"):
        if pin in instance["pins"]:
            return instance["pins"][pin]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="folder with the design, instance, cell and activity tables")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--instances", help="instance table in place of the folder's own")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        report = breakdown(arguments)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1
    Path(arguments.report).write_text(report)
    print(report)
    return 0


def breakdown(arguments):
    folder = Path(arguments.power)
    power = read_power(arguments.instances or folder / "instances.txt")
    total = read_total(folder / "design.txt")
    masters = dict(line.split("\t") for line in (folder / "cells.tsv").read_text().splitlines())
    masters = {plain(name): master for name, master in masters.items()}
    activity = {}
    for line in (folder / "activity.tsv").read_text().splitlines():
        pin, density, _, origin = line.split("\t")
        activity[plain(pin)] = (float(density), origin)
    start, end, cycles, rule = read_window(arguments.window)

    # connectivity of the final netlist, which must be the layout's
    netlist = Netlist(arguments.netlist)
    cells = {plain(name): instance for name, instance in netlist.instances.items()}
    absent = sorted(set(cells) - set(masters))
    if absent:
        raise Failure(f"{len(absent)} netlist instances not in the layout, first {absent[0]}")
    drivers, loads = connectivity(netlist)

    # clock nets, from the clock ports through repeaters and clock gates
    clock_nets = set(CLOCK_PORTS)
    pending = list(CLOCK_PORTS)
    while pending:
        for name, pin in loads.get(pending.pop(), []):
            master = netlist.instances[name]["master"]
            if REPEATER.match(master) or (master in CLOCK_GATES and pin == "CLK"):
                net = output_net(netlist.instances[name])
                if net not in clock_nets:
                    clock_nets.add(net)
                    pending.append(net)

    # classes
    classes = {}
    prefixes = Counter()
    for name, master in masters.items():
        layout = LAYOUT_NAME.match(name)
        prefix = layout.group(1) if layout and "." not in name and "$" not in name else None
        if prefix:
            prefixes[prefix, bool(REPEATER.match(master))] += 1
        if MACRO.match(master):
            classes[name] = "macros"
        elif name.startswith("spare_") or PHYSICAL.match(master):
            classes[name] = "spare, tie, fill and decap cells"
        elif FLIP_FLOP.match(master):
            classes[name] = "flip-flops"
        elif master in CLOCK_GATES:
            classes[name] = "clock gates"
        elif REPEATER.match(master):
            on_clock = output_net(cells[name]) in clock_nets if name in cells else False
            if LAYOUT_PREFIXES.get(prefix) == "clock tree" and on_clock:
                classes[name] = "clock tree buffers and inverters"
            elif prefix is None or LAYOUT_PREFIXES.get(prefix) == "other":
                classes[name] = "other buffers and inverters"
            elif LAYOUT_PREFIXES.get(prefix) in ("repair", "hold"):
                classes[name] = f"{LAYOUT_PREFIXES[prefix]} buffers"
            else:
                raise Failure(f"buffer {name} carries the prefix {prefix}, which no class takes")
        else:
            classes[name] = "other logic"

    def milliwatts(names):
        return sum(power.get(name, [0.0] * 4)[3] for name in names) * 1e3

    members = defaultdict(list)
    for name, cls in classes.items():
        members[cls].append(name)

    # the class sums against the design total, and every instance once
    summed = sum(milliwatts(members[cls]) for cls in CLASSES) / 1e3
    if abs(summed - total) > SUM_TOLERANCE * total:
        raise Failure(f"class sums {summed * 1e3:.3f} mW against the design total {total * 1e3:.3f} mW, "
                      f"{abs(summed - total) / total * 100:.2f}% apart")
    missing = sorted(set(masters) - set(power))
    if missing:
        raise Failure(f"{len(missing)} of {len(masters)} instances without power, first {missing[0]}")
    extra = sorted(set(power) - set(masters))
    if extra:
        raise Failure(f"{len(extra)} power rows of no instance, first {extra[0]}")
    lines = [f"workload window from {rule}: {cycles} clk cycles from {start / 1000:.3f} to {end / 1000:.3f} ns, "
             f"typical corner, {len(masters)} instances", ""]
    lines += ["power by class"]
    rows = [[cls, len(members[cls]), f"{milliwatts(members[cls]):.3f}"] for cls in CLASSES]
    rows.append(["total", len(masters), f"{summed * 1e3:.3f}"])
    lines += table(["class", "cells", "mW"], rows)
    lines += [f"design total {total * 1e3:.3f} mW, class sums {abs(summed - total) / total * 100:.4f}% apart", ""]

    lines += ["macros"]
    rows = [[name, masters[name], f"{milliwatts([name]):.3f}"] for name in sorted(members["macros"])]
    lines += table(["instance", "master", "mW"], rows) + [""]

    lines += ["instance name prefixes of the layout"]
    rows = [[prefix, "buffers and inverters" if repeater else "other cells", count,
             LAYOUT_PREFIXES.get(prefix, "none")] for (prefix, repeater), count in sorted(prefixes.items())]
    lines += table(["prefix", "kind", "cells", "role"], rows) + [""]

    # units
    def unit_of(name):
        for unit, prefix in UNITS:
            if name.startswith(prefix):
                return unit
        if classes[name] == "clock tree buffers and inverters":
            return "clock tree"
        if "." in name or "$" in name:
            return "top-level logic"
        return "the rest"

    units = defaultdict(list)
    for name in masters:
        units[unit_of(name)].append(name)
    lines += ["power by unit"]
    rows = []
    for unit in UNIT_NAMES:
        flops = [name for name in units[unit] if classes[name] == "flip-flops"
                 or (unit == "spare_*" and FLIP_FLOP.match(masters[name]))]
        rows.append([unit, len(units[unit]), f"{milliwatts(units[unit]):.3f}", len(flops),
                     f"{milliwatts(flops):.3f}"])
    rows.append(["total", len(masters), f"{summed * 1e3:.3f}", "", ""])
    lines += table(["unit", "cells", "mW", "flip-flops", "flip-flop mW"], rows)
    lines += ["the rest holds the synthesized logic without a unit name, the layout's buffers and the physical cells", ""]

    # clock gates and the flip-flops behind them
    gates = sorted(name for name in cells if cells[name]["master"] in CLOCK_GATES)
    all_flops = {name for name in cells if FLIP_FLOP.match(cells[name]["master"])}
    behind = {}
    for gate in gates:
        found = set()
        pending = [output_net(cells[gate])]
        while pending:
            for name, pin in loads.get(pending.pop(), []):
                master = netlist.instances[name]["master"]
                if REPEATER.match(master) or (master in CLOCK_GATES and pin == "CLK"):
                    pending.append(output_net(netlist.instances[name]))
                elif FLIP_FLOP.match(master) and pin == "CLK":
                    found.add(plain(name))
        behind[gate] = found
    gated = set().union(*behind.values()) if behind else set()
    spare_flops = {name for name in all_flops if name.startswith("spare_")}
    edges = rising_edges(arguments.vcd, arguments.scope,
                         {"clk", *(plain(cells[gate]["pins"]["GCLK"]) for gate in gates)})
    if edges["clk"] != cycles:
        raise Failure(f"the dump holds {edges['clk']} rising edges of clk, the window {cycles}")

    lines += ["clock gating"]
    rows = [["all", len(all_flops), len(gated & all_flops), f"{share(len(gated & all_flops), len(all_flops))}"],
            ["functional", len(all_flops - spare_flops), len(gated - spare_flops),
             f"{share(len(gated - spare_flops), len(all_flops - spare_flops))}"],
            ["spare", len(spare_flops), len(gated & spare_flops), f"{share(len(gated & spare_flops), len(spare_flops))}"]]
    lines += table(["flip-flops", "count", "behind a clock gate", "share"], rows) + [""]
    rows = []
    for gate in gates:
        rises = edges[plain(cells[gate]["pins"]["GCLK"])]
        rows.append([gate, cells[gate]["master"], len(behind[gate]), rises, share(rises, cycles)])
    lines += table(["clock gate", "master", "flip-flops", "GCLK rising edges", "open share"], rows)
    lines += [f"against {edges['clk']} rising edges of clk in the window", ""]

    # observe logic: the observe banks, their clock gates and every cell whose outputs reach only them
    observe_flops = {name for name in cells if ".observe[" in name and FLIP_FLOP.match(cells[name]["master"])}
    observe_gates = {name for name in gates if ".u_gate_observe." in name}
    cone = set()
    pending = [net for name in observe_flops for net in NET.findall(cells[name]["pins"]["D"])]
    while pending:
        net = pending.pop()
        driver = drivers.get(net)
        if driver is None or plain(driver) in cone:
            continue
        master = netlist.instances[driver]["master"]
        if MACRO.match(master) or FLIP_FLOP.match(master) or master in CLOCK_GATES:
            continue
        cone.add(plain(driver))
        for pin, connection in netlist.instances[driver]["pins"].items():
            if pin not in OUTPUT_PINS:
                pending.extend(NET.findall(connection))
    changed = True
    while changed:
        changed = False
        for name in sorted(cone):
            for name_load, pin in loads.get(output_net(cells[name]) or "", []):
                load = plain(name_load)
                if not (load in cone or (load in observe_flops and pin == "D")):
                    cone.discard(name)
                    changed = True
                    break
            else:
                if output_net(cells[name]) is None:
                    cone.discard(name)
                    changed = True
    observe = observe_flops | observe_gates | cone
    lines += ["observe logic"]
    rows = [["observe flip-flops", len(observe_flops), f"{milliwatts(observe_flops):.3f}"],
            ["observe clock gates", len(observe_gates), f"{milliwatts(observe_gates):.3f}"],
            ["cells reaching only the observe flip-flops", len(cone), f"{milliwatts(cone):.3f}"],
            ["total", len(observe), f"{milliwatts(observe):.3f}"]]
    lines += table(["part", "cells", "mW"], rows)
    lines += ["these cells are counted in their classes above too", ""]

    # repair and hold buffers by the net they drive
    def final_loads(net):
        found = []
        pending = [net]
        while pending:
            for name, pin in loads.get(pending.pop(), []):
                if REPEATER.match(netlist.instances[name]["master"]):
                    pending.append(output_net(netlist.instances[name]))
                else:
                    found.append((name, pin))
        return found

    def net_class(net):
        if net in clock_nets:
            return "clock"
        root = net
        while root in drivers and REPEATER.match(netlist.instances[drivers[root]]["master"]):
            root = netlist.instances[drivers[root]]["pins"]["A"]
        if root == "scan_en":
            return "scan_en tree"
        pins = {pin for _, pin in final_loads(net)}
        if pins and pins <= RESET_PINS:
            return "resets"
        if root == "test_mode" or (root in drivers and masters[plain(drivers[root])].startswith("sg13g2_tie")) \
                or (pins and pins <= SCAN_PINS):
            return "other"
        return "data"

    tally = defaultdict(lambda: [0, 0, 0, 0.0])
    for kind in ("repair", "hold"):
        for name in members[f"{kind} buffers"]:
            instance = cells[name]
            pin = "X" if "X" in instance["pins"] else "Y"
            density, origin = activity.get(f"{name}/{pin}", (None, None))
            if density is None:
                raise Failure(f"no activity on {name}/{pin}")
            entry = tally[kind, net_class(output_net(instance))]
            entry[0] += 1
            entry[1 if density > 0 else 2] += 1
            entry[3] += milliwatts([name])
    lines += ["repair and hold buffers by the net they drive"]
    rows = []
    for net_kind in NET_CLASSES + ["total"]:
        row = [net_kind]
        for kind in ("repair", "hold"):
            picked = [value for (k, n), value in tally.items() if k == kind and net_kind in (n, "total")]
            row += [sum(v[0] for v in picked), sum(v[1] for v in picked), sum(v[2] for v in picked),
                    f"{sum(v[3] for v in picked):.3f}"]
        rows.append(row)
    lines += table(["net", "repair", "switching", "static", "mW", "hold", "switching", "static", "mW"], rows)
    lines += ["switching means at least one transition on the buffer's output in the window", ""]
    return "\n".join(lines)


def share(part, whole):
    return f"{part / whole * 100:.2f}%" if whole else "n/a"


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers, *rows]) for column in range(len(headers))]
    lines = []
    for row in [headers, *rows]:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


if __name__ == "__main__":
    sys.exit(main())
