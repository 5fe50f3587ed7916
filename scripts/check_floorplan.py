#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.01
MANUFACTURING_GRID = 5
ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SETTINGS = [
    "tech_lef", "cell_lef", "sram_dir", "macro_masters", "single_port_master", "two_port_master",
    "die_area", "core_area", "utilization", "outline_aspect", "east_strip_min", "macro_halo", "macro_gap", "applied_pattern",
    "accumulator_real_pattern", "accumulator_imag_pattern", "lane_pattern", "pin_edges",
    "signal_layers", "max_routing_layer", "scan_masters", "scan_chain_count", "ring_chain",
    "synchronizer_pattern", "supply_pins_per_edge",
]


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f"puts -nonewline \"{name}\\x1f[set {name}]\\x1e\"\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env={**os.environ, "FLOW_RESULTS": "", "FLOW_SDC": ""})
    if result.returncode:
        raise SystemExit(f"check_floorplan: settings unreadable: {result.stderr.strip()}")
    settings = {}
    for record in result.stdout.split("\x1e"):
        name, _, value = record.partition("\x1f")
        if name:
            settings[name.strip()] = value
    return settings


def tcl_list(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "layers": set()}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            _take(design, section, statement)
            statement = []
    return design


def _take(design, section, words):
    text = " ".join(words)
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        entry = {"master": words[2], "placed": place is not None}
        if place:
            entry.update(x=int(place.group(2)), y=int(place.group(3)), orientation=place.group(4))
        design["components"][unescape(words[1])] = entry
    elif section == "PINS":
        name = unescape(words[1])
        net = re.search(r"\+ NET (\S+)", text)
        entry = {"net": unescape(net.group(1)) if net else name, "special": "+ SPECIAL" in text, "boxes": []}
        # a supply pin has one PORT for each tap
        for port in re.split(r"\+ PORT", text)[1:] or [text]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", port)
            if layer and place:
                dx1, dy1, dx2, dy2 = (int(layer.group(index)) for index in range(2, 6))
                x, y = int(place.group(2)), int(place.group(3))
                entry["boxes"].append((layer.group(1), (x + min(dx1, dx2), y + min(dy1, dy2),
                                                        x + max(dx1, dx2), y + max(dy1, dy2))))
                design["layers"].add(layer.group(1))
        if entry["boxes"]:
            entry.update(layer=entry["boxes"][0][0], box=entry["boxes"][0][1])
        design["pins"][name] = entry
    elif section == "NETS":
        name = unescape(words[1])
        # terminals come before the first option, routing points after it
        terminals = text.split(" + ", 1)[0]
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", terminals)]
        design["layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
    elif section == "SPECIALNETS":
        design["layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
    elif section == "BLOCKAGES":
        box = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if box:
            design["blockages"].append(tuple(int(box.group(index)) for index in range(1, 5)))


def box_of(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    width, height = round(width * dbu), round(height * dbu)
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def is_excluded(master_name):
    return re.search(r"fill|decap|tap|antenna", master_name) is not None


def core_of(design, masters):
    row_height = round(masters["sg13g2_inv_1"]["size"][1] * design["dbu"])
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height)


def check_outline(report, design, masters, settings):
    dbu = design["dbu"]
    for name, found in (("die", design["die"]), ("core", core_of(design, masters))):
        wanted = [round(float(value) * dbu) for value in tcl_list(settings[f"{name}_area"])]
        report.check(list(found) == wanted,
                     f"{name} {' '.join(f'{value / dbu:.2f}' for value in found)} um, frozen outline "
                     f"{' '.join(f'{value / dbu:.2f}' for value in wanted)} um")
        print(f"{name}: {(found[2] - found[0]) / dbu:.2f} x {(found[3] - found[1]) / dbu:.2f} um")


def check_utilization(report, design, masters, settings):
    dbu = design["dbu"]
    area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if is_excluded(master) or name.startswith("spare"):
            continue
        width, height = masters[master]["size"]
        area += width * height
    left = min(row[0] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    row_height = masters["sg13g2_inv_1"]["size"][1]
    top = max(row[1] for row in design["rows"]) + round(row_height * dbu)
    core = (right - left) * (top - bottom) / dbu / dbu
    utilization = area / core
    target = float(settings["utilization"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.2f}% at the floorplan, target {100 * target:.0f}%")
    print(f"utilization at the floorplan: {100 * utilization:.2f}% (core {core / 1e6:.3f} mm2)")


def check_macros(report, design, masters, settings):
    dbu = design["dbu"]
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check(abs(aspect - float(settings["outline_aspect"])) <= ASPECT_TOLERANCE,
                 f"outline {aspect:.3f} wide to 1 high, target {settings['outline_aspect']}")
    core_left = min(row[0] for row in design["rows"])
    core_right = max(row[2] for row in design["rows"])
    single, double = settings["single_port_master"], settings["two_port_master"]
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (single, double)}
    report.check(sum(c["master"] == double for c in macros.values()) == 12, "twelve two-port macros expected")
    report.check(sum(c["master"] == single for c in macros.values()) == 4, "four single-port macros expected")

    boxes = {}
    for name, component in macros.items():
        if not report.check(component["placed"], f"{name} is not placed"):
            continue
        report.check(component["x"] % MANUFACTURING_GRID == 0 and component["y"] % MANUFACTURING_GRID == 0,
                     f"{name} is off the manufacturing grid")
        box = box_of(component, masters, dbu)
        boxes[name] = box
        report.check(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3],
                     f"{name} lies outside the die")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            report.check(not overlap(boxes[first], boxes[second]), f"{first} overlaps {second}")

    # side by side, macros keep their wells apart
    gap = round(float(settings["macro_gap"]) * dbu)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if min(a[3], b[3]) <= max(a[1], b[1]):
                continue
            distance = max(b[0] - a[2], a[0] - b[2])
            report.check(distance >= gap, f"{first} and {second} stand {distance / dbu:.2f} um apart, under {settings['macro_gap']} um")

    # halos: a placement blockage around every macro, and no cell inside one
    halo = round(float(settings["macro_halo"]) * dbu)
    for name, box in boxes.items():
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        covered = any(b[0] <= grown[0] and b[1] <= grown[1] and b[2] >= grown[2] and b[3] >= grown[3]
                      for b in design["blockages"])
        report.check(covered, f"{name} has no keep-out of {settings['macro_halo']} um")
    cells_in_halo = 0
    for name, component in design["components"].items():
        if component["master"] in (single, double) or not component.get("placed"):
            continue
        box = box_of(component, masters, dbu)
        for macro_box in boxes.values():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlap(box, grown):
                cells_in_halo += 1
                break
    report.check(cells_in_halo == 0, f"{cells_in_halo} cells inside macro keep-outs")

    # rows, roles and orientation
    lanes = defaultdict(dict)
    for name, component in macros.items():
        lane = re.search(settings["lane_pattern"], name)
        if not report.check(lane is not None, f"{name} has no lane index"):
            continue
        lane = int(lane.group(1))
        if component["master"] == single:
            role = "tracked"
        elif re.search(settings["applied_pattern"], name):
            role = "applied"
        elif re.search(settings["accumulator_real_pattern"], name):
            role = "real"
        elif re.search(settings["accumulator_imag_pattern"], name):
            role = "imaginary"
        else:
            report.check(False, f"{name} has no table role")
            continue
        lanes[lane][role] = name
    report.check(sorted(lanes) == [0, 1, 2, 3], f"lanes {sorted(lanes)} found, 0 to 3 expected")
    for lane, roles in sorted(lanes.items()):
        row = [roles.get(role) for role in ("applied", "real", "imaginary")]
        if not report.check(all(row) and all(name in boxes for name in row),
                            f"lane {lane} row incomplete"):
            continue
        facing = "FS" if lane % 2 else "N"
        for name in row:
            report.check(macros[name]["orientation"] == facing,
                         f"lane {lane} macro {name} orientation {macros[name]['orientation']}, "
                         f"{facing} expected (pins {'north' if lane % 2 else 'south'})")
        lefts = [boxes[name][0] for name in row]
        report.check(lefts == sorted(lefts), f"lane {lane} row is not applied, real, imaginary west to east")
        report.check(len({boxes[name][1] for name in row}) == 1, f"lane {lane} row is not level")
    bottoms = [boxes[lanes[lane]["applied"]][1] for lane in sorted(lanes) if "applied" in lanes[lane]
               and lanes[lane]["applied"] in boxes]
    report.check(bottoms == sorted(bottoms), "lane rows are not stacked 0 to 3 from the south")
    for lane, roles in sorted(lanes.items()):
        name = roles.get("tracked")
        if name in boxes:
            facing = "FS" if lane < 2 else "N"
            report.check(macros[name]["orientation"] == facing,
                         f"tracked table {name} orientation {macros[name]['orientation']}, {facing} expected")

    # east strip: nothing beside a lane row
    row_right = max(boxes[name][2] for roles in lanes.values()
                    for role, name in roles.items() if role != "tracked" and name in boxes)
    strip = (core_right - row_right) / dbu
    report.check(strip >= float(settings["east_strip_min"]),
                 f"east strip {strip:.1f} um, under {settings['east_strip_min']} um")
    for name, box in boxes.items():
        report.check(box[2] <= row_right, f"{name} stands in the east strip")
    report.check(min(box[0] for box in boxes.values()) > core_left, "a macro stands in the west strip")


def edge_of(box, die):
    distances = {"left": box[0] - die[0], "right": die[2] - box[2], "bottom": box[1] - die[1], "top": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_pins(report, design, settings):
    die = design["die"]
    edges = tcl_list(settings["pin_edges"])
    rules = [(edges[index], edges[index + 1].split()) for index in range(0, len(edges), 2)]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if not report.check("box" in pin, f"pin {name} is not placed"):
            continue
        report.check(pin["layer"] in ALLOWED_LAYERS, f"pin {name} on {pin['layer']}")
        wanted = [edge for edge, patterns in rules if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not report.check(len(wanted) == 1, f"pin {name} matches {len(wanted)} edges"):
            continue
        if edge_of(pin["box"], die) != wanted[0]:
            wrong.append(name)
    report.check(not wrong, f"{len(wrong)} pins off their edge, such as {wrong[:3]}")

    # supply: three TopMetal1 pins a rail on the north edge and three on the south
    count = int(settings["supply_pins_per_edge"])
    for net in ("VDD", "VSS"):
        places = defaultdict(int)
        for pin in design["pins"].values():
            if pin["special"] and pin["net"] == net:
                for layer, box in pin["boxes"]:
                    report.check(layer == "TopMetal1", f"{net} pin on {layer}")
                    places[edge_of(box, die)] += 1
        report.check(dict(places) == {"top": count, "bottom": count},
                     f"{net} pins by edge {dict(places)}, {count} north and {count} south expected")


def check_layers(report, design, settings):
    low, _, high = settings["signal_layers"].partition("-")
    report.check(low in ALLOWED_LAYERS and high in ALLOWED_LAYERS,
                 f"signal layers {settings['signal_layers']} outside Metal1 to Metal5")
    report.check(settings["max_routing_layer"] == "Metal5", f"top routing layer {settings['max_routing_layer']}")
    report.check("TopMetal2" not in design["layers"], "TopMetal2 is used")


def check_scan(report, design, masters, settings):
    components = design["components"]
    drivers = {}
    loads = defaultdict(list)
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            if component == "PIN":
                continue
            direction = masters[components[component]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    pin_net = {}
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            pin_net[(component, pin)] = net

    def is_repeater(component):
        return re.match(r"sg13g2_(buf|inv|dlygate)", components[component]["master"]) is not None

    def output_net(component):
        outputs = [pin for pin, info in masters[components[component]["master"]]["pins"].items()
                   if info["direction"] == "OUTPUT"]
        return pin_net.get((component, outputs[0]))

    def reached(net):
        """Loads and ports that a net reaches through buffers and inverters."""
        found, ports, pending = [], [], [net]
        while pending:
            net = pending.pop()
            ports += [pin for component, pin in design["nets"].get(net, []) if component == "PIN"]
            for component, pin in loads.get(net, []):
                if is_repeater(component):
                    pending.append(output_net(component))
                else:
                    found.append((component, pin))
        return found, ports

    def clock_port(net):
        for _ in range(64):
            ports = [pin for component, pin in design["nets"].get(net, []) if component == "PIN"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            component, _ = drivers[net]
            master = masters[components[component]["master"]]
            inputs = [pin for pin, info in master["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and (component, pin) in pin_net]
            inputs.sort(key=lambda pin: pin != "CLK")
            if not inputs:
                return None
            net = pin_net[(component, inputs[0])]
        return None

    scan_masters = set(settings["scan_masters"].split())
    flops = [name for name, component in components.items() if component["master"] in scan_masters]
    seen = set()
    chains = int(settings["scan_chain_count"])
    for chain in range(chains):
        scan_in = design["pins"].get(f"scan_in[{chain}]")
        if not report.check(scan_in is not None, f"no port scan_in[{chain}]"):
            continue
        net = scan_in["net"]
        order = []
        clocks = set()
        while True:
            found, ports = reached(net)
            next_flops = [component for component, pin in found if pin == "SCD"]
            if not next_flops:
                break
            if not report.check(len(next_flops) == 1, f"chain {chain} forks after {order[-1:]}"):
                break
            flop = next_flops[0]
            if not report.check(flop not in seen, f"chain {chain} meets {flop} again"):
                break
            seen.add(flop)
            order.append(flop)
            clocks.add(clock_port(pin_net.get((flop, "CLK"))))
            net = pin_net.get((flop, "Q"))
        report.check(f"scan_out[{chain}]" in ports, f"chain {chain} does not reach scan_out[{chain}]")
        report.check(len(order) > 0, f"chain {chain} holds no flip-flop")
        report.check(len(clocks) == 1, f"chain {chain} mixes clocks {sorted(map(str, clocks))}")
        wanted = "ring_clk" if chain == int(settings["ring_chain"]) else "clk"
        report.check(clocks == {wanted}, f"chain {chain} clocked by {sorted(map(str, clocks))}, {wanted} expected")
        if order:
            report.check(not fnmatch.fnmatchcase(order[-1], settings["synchronizer_pattern"]),
                         f"chain {chain} ends on synchronizer stage {order[-1]}")
        print(f"scan chain {chain}: {len(order)} flip-flops on {sorted(map(str, clocks))}")
    report.check(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flip-flops on no chain")

    # scan enable: a buffer tree, no net of it over the fanout limit
    enable = design["pins"].get("scan_en")
    if report.check(enable is not None, "no port scan_en"):
        pending = [enable["net"]]
        enables = 0
        widest = 0
        while pending:
            net = pending.pop()
            widest = max(widest, len(loads.get(net, [])))
            for component, pin in loads.get(net, []):
                if pin == "SCE" and components[component]["master"] in scan_masters:
                    enables += 1
                elif is_repeater(component):
                    pending.append(output_net(component))
        report.check(enables == len(flops), f"scan_en reaches {enables} of {len(flops)} scan enables")
        report.check(widest <= 16, f"scan_en tree has a net of fanout {widest}")
        print(f"scan enable: {enables} flip-flops, widest net {widest}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan", help="layout right after the scan swap, for utilization; default the placed one")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = [settings["tech_lef"], settings["cell_lef"]]
    lefs += [f"{settings['sram_dir']}/lef/{master}.lef" for master in settings["macro_masters"].split()]
    masters = read_lef(lefs)
    placed = read_def(arguments.placed)
    floorplan = read_def(arguments.floorplan) if arguments.floorplan else placed

    report = Report()
    check_outline(report, floorplan, masters, settings)
    check_outline(report, placed, masters, settings)
    check_utilization(report, floorplan, masters, settings)
    check_macros(report, placed, masters, settings)
    check_pins(report, placed, settings)
    check_layers(report, placed, settings)
    check_scan(report, placed, masters, settings)

    for failure in report.failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
