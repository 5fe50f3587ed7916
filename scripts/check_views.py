#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

GROUPS = (
    ("sample inputs", "s_axis_sample_*", "input"),
    ("noise inputs", "s_axis_noise_*", "input"),
    ("ring inputs", "ring_in_*", "input"),
    ("equalized outputs", "m_axis_eq_*", "output"),
    ("ring outputs", "ring_out_*", "output"),
)
# TopMetal1 carries the grid's straps, so the parent must stay off it as well.
COVERED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CHIP_LAYERS = ("TopVia2", "TopMetal2")
SUPPLY_LAYER = "TopMetal1"
RAILS = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_NAMES = {"top": "north", "bottom": "south", "left": "west", "right": "east"}
# An obstruction may leave a pin's own layer open this far around the pin, for the router's access.
ACCESS_MARGIN_UM = 1.0
# A difference under a tenth of the clock's uncertainty for the check counts as agreement.
TOLERANCE_SHARE = 0.1
# Each model is compared at its own corner: the slow one on setup, the fast one on hold.
SIDES = {"max": {"check": "setup", "corner": "slow"}, "min": {"check": "hold", "corner": "fast"}}
SETTINGS = ("pin_edges", "pin_hor_layer", "pin_ver_layer", "supply_pins_per_edge")


class Unreadable(Exception):
    pass


def nanometres(value):
    return int(round(float(value) * 1000))


def tcl_list(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f"puts -nonewline \"{name}\\x1f[set {name}]\\x1e\"\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env={**os.environ, "FLOW_RESULTS": "", "FLOW_SDC": ""})
    if result.returncode:
        raise Unreadable(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for record in result.stdout.split("\x1e"):
        name, _, value = record.partition("\x1f")
        if name:
            settings[name.strip()] = value
    edges = tcl_list(settings["pin_edges"])
    settings["pin_edges"] = [(edges[index], tcl_list(edges[index + 1])) for index in range(0, len(edges), 2)]
    settings["supply_pins_per_edge"] = int(settings["supply_pins_per_edge"])
    return settings


def read_ports(path, top):
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"\w+", name):
                raise Unreadable(f"{path}: port declaration '{name}'")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"{path}: module {top} declares no port")
    return ports


def read_lef(path):
    try:
        return read_lef_text(path)
    except (ValueError, IndexError) as error:
        raise Unreadable(f"{path}: {error}")


def read_lef_text(path):
    macros = {}
    macro = pin = None
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = {"size": None, "pins": {}, "obstructions": defaultdict(list), "duplicates": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macro["size"] = (nanometres(words[1]), nanometres(words[3]))
            elif keyword == "ORIGIN" and (nanometres(words[1]), nanometres(words[2])) != (0, 0):
                raise Unreadable(f"{path}:{number}: an origin away from 0 0 is not supported")
            elif keyword == "PIN":
                if words[1] in macro["pins"]:
                    macro["duplicates"].append(words[1])
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obstruction"
                layer = None
            elif keyword == "PORT":
                layer = None
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER" and section in ("pin", "obstruction"):
                layer = words[1]
            elif keyword == "RECT" and section in ("pin", "obstruction"):
                if layer is None or len(words) != 6 or words[5] != ";":
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                box = tuple(nanometres(word) for word in words[1:5])
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if section == "pin":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obstructions"][layer].append(box)
            elif keyword in ("POLYGON", "VIA") and section in ("pin", "obstruction"):
                raise Unreadable(f"{path}:{number}: {line.strip()}")
            elif keyword == "END" and len(words) > 1 and section == "pin" and pin is macro["pins"].get(words[1]):
                section = None
            elif keyword == "END" and section == "obstruction" and len(words) == 1:
                section = None
    return macros


def read_def(path):
    design = {"pins": {}}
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
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "PINS":
                    section = "PINS"
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                if "dbu" not in design or "die" not in design:
                    raise Unreadable(f"{path}: no UNITS or DIEAREA ahead of the pins")
                return design
            statement.extend(words)
            if words[-1] == ";":
                take_pin(design, statement)
                statement = []
    raise Unreadable(f"{path}: no PINS section")


def take_pin(design, words):
    text = " ".join(words)
    name = words[1].replace("\\", "")
    net = re.search(r"\+ NET (\S+)", text)
    pin = {"net": net.group(1) if net else name, "shapes": []}
    for port in re.split(r"\+ PORT", text)[1:] or [text]:
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not layers or not place:
            raise Unreadable(f"DEF pin {name}: {text[:120]}")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in layers:
            left, bottom, right, upper = (int(value) for value in corners)
            points = [oriented(px, py, orientation, name) for px, py in ((left, bottom), (right, upper))]
            pin["shapes"].append((layer, (x + min(p[0] for p in points), y + min(p[1] for p in points),
                                          x + max(p[0] for p in points), y + max(p[1] for p in points))))
    design["pins"][name] = pin


def oriented(x, y, orientation, name):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        raise Unreadable(f"DEF pin {name}: orientation {orientation}")
    return turns[orientation]


def read_liberty(path):
    root = {"kind": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    pending = ""
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), liberty.read(), flags=re.S)
    for number, line in enumerate(text.split("\n"), 1):
        line = pending + line.strip()
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        if not line:
            continue
        opened = re.fullmatch(r"(\w+)\s*\(\s*(.*?)\s*\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;", line)
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if opened:
            group = {"kind": opened.group(1), "name": opened.group(2).strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif simple:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        elif complex_attribute:
            stack[-1]["attributes"][complex_attribute.group(1)] = complex_attribute.group(2)
        else:
            raise Unreadable(f"{path}:{number}: {line[:80]}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces at the end")
    return root


def model_cell(liberty, top):
    cells = [group for library in liberty["groups"] for group in library["groups"] if group["kind"] == "cell"]
    matching = [cell for cell in cells if cell["name"] == top]
    if len(matching) != 1:
        raise Unreadable(f"the model holds cells {[cell['name'] for cell in cells]}, not one {top}")
    cell = matching[0]
    pins = {}
    for group in cell["groups"]:
        members = [group] if group["kind"] == "pin" else [g for g in group["groups"] if g["kind"] == "pin"] \
            if group["kind"] == "bus" else []
        for pin in members:
            if ":" in pin["name"]:
                raise Unreadable(f"model pin range {pin['name']}")
            arcs = [(arc["attributes"].get("related_pin", "").strip('"'), arc["attributes"].get("timing_type", ""))
                    for arc in pin["groups"] if arc["kind"] == "timing"]
            pins[pin["name"]] = {"direction": pin["attributes"].get("direction", group["attributes"].get("direction")),
                                 "clock": pin["attributes"].get("clock") == "true", "arcs": arcs}
    supplies = [group["name"] for group in cell["groups"] if group["kind"] == "pg_pin"]
    return pins, supplies


def read_signoff(folder, corner, sections):
    found = sorted(glob.glob(os.path.join(folder, "timing", "func", f"{corner}*", "sta.tsv")))
    if len(found) != 1:
        raise Unreadable(f"{folder}: expected one timing/func/{corner}*/sta.tsv, found {len(found)}")
    record = {"path": found[0], "clocks": {}, "uncertainty": {"max": {}, "min": {}}, "derate": {}, "drivers": {},
              "loads": {}, "delays": defaultdict(dict), "references": {}, "ports": {},
              "slack": {"max": {}, "min": {}}, "ended": False}
    with open(found[0]) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                take_record(record, fields)
            except (IndexError, ValueError, KeyError) as error:
                raise Unreadable(f"{found[0]}:{number}: {line.strip()[:100]} ({error})")
    if not record["ended"]:
        raise Unreadable(f"{found[0]}: the sign-off record has no end line")
    for section in ("clocks", "derate", "ports"):
        if not record[section]:
            raise Unreadable(f"{found[0]}: no {section} in the sign-off record")
    for side in sections:
        if not record["slack"][side] or not record["uncertainty"][side]:
            raise Unreadable(f"{found[0]}: no {SIDES[side]['check']} slack or uncertainty in the sign-off record")
    return record


def objects(field, kind):
    return [name for found, name in re.findall(r"\{?(\w+):([^\s{}]+)\}?", field) if found == kind]


def take_record(record, fields):
    kind = fields[0]
    if kind == "end":
        record["ended"] = True
    elif kind == "clock":
        record["clocks"][fields[1]] = {"period": float(fields[2]), "port": fields[4]}
    elif kind == "reference":
        record["references"][(fields[1], fields[2])] = float(fields[3])
    elif kind == "port":
        record["ports"][fields[1]] = {"direction": fields[2], "meets": fields[6:]}
    elif kind == "slack" and fields[1] in SIDES:
        check = SIDES[fields[1]]["check"]
        role, at_port, slack, end, start = fields[2], fields[3] == "1", float(fields[4]), fields[5], fields[6]
        port = end if at_port and role == f"output {check}" else start if role == check else None
        if port is not None:
            slacks = record["slack"][fields[1]]
            slacks[port] = min(slack, slacks.get(port, slack))
    elif kind == "sdc":
        take_constraint(record, fields[1], fields[2:])


def take_constraint(record, command, arguments):
    if command == "set_clock_uncertainty" and arguments[0] in ("-setup", "-hold"):
        side = "max" if arguments[0] == "-setup" else "min"
        record["uncertainty"][side][arguments[2]] = float(arguments[1])
    elif command == "set_timing_derate":
        side = arguments[0].lstrip("-")
        if len(arguments) != 2 or side not in ("early", "late"):
            raise ValueError("a derate by cell or net kind is not supported")
        record["derate"][side] = float(arguments[1])
    elif command == "set_driving_cell":
        options = arguments[:-1]
        for port in objects(arguments[-1], "ports"):
            record["drivers"][port] = options
    elif command == "set_load":
        if arguments[0] != "-pin_load":
            raise ValueError("only pin loads are supported")
        for port in objects(arguments[-1], "ports"):
            record["loads"][port] = float(arguments[1])
    elif command in ("set_input_delay", "set_output_delay"):
        value = float(arguments[0])
        clock = arguments[arguments.index("-clock") + 1].partition(":")[2]
        sides = ["max"] if "-max" in arguments else ["min"] if "-min" in arguments else ["max", "min"]
        reference = arguments[arguments.index("-reference_pin") + 1].partition(":")[2] \
            if "-reference_pin" in arguments else None
        for port in objects(arguments[-1], "ports"):
            for side in sides:
                record["delays"][port][side] = (value, clock, reference)


def edge_of(box, size):
    width, height = size
    edges = [edge for edge, touches in (("left", box[0] == 0), ("right", box[2] == width),
                                         ("bottom", box[1] == 0), ("top", box[3] == height)) if touches]
    return edges[0] if len(edges) == 1 else None


def floorplan_edge(port, settings):
    edges = [edge for edge, patterns in settings["pin_edges"] if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
    return edges[0] if len(edges) == 1 else None


def uncovered(boxes, outline):
    xs = sorted({outline[0], outline[2]} | {min(max(v, outline[0]), outline[2]) for b in boxes for v in (b[0], b[2])})
    holes = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        reach = outline[1]
        for bottom, upper in spans + [(outline[3], outline[3])]:
            if bottom > reach:
                holes.append((left, reach, right, min(bottom, outline[3])))
            reach = max(reach, upper)
            if reach >= outline[3]:
                break
    return holes


def check_pins(report, lef_macro, ports, supply_ports, design, settings):
    size = lef_macro["size"]
    die = design["die"]
    dbu_scale = 1000 / design["dbu"]
    die_size = (round((die[2] - die[0]) * dbu_scale), round((die[3] - die[1]) * dbu_scale))
    report.check(size == die_size, f"the abstract is {size[0] / 1000:g} x {size[1] / 1000:g} um, "
                                   f"the layout {die_size[0] / 1000:g} x {die_size[1] / 1000:g} um")
    for name in lef_macro["duplicates"]:
        report.fail(f"{name} has more than one pin in the abstract")
    pins = lef_macro["pins"]
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signal_pins - set(ports)):
        report.fail(f"{name} is a pin of the abstract but no port of the netlist")
    layers = {"left": settings["pin_hor_layer"], "right": settings["pin_hor_layer"],
              "top": settings["pin_ver_layer"], "bottom": settings["pin_ver_layer"]}
    counted = defaultdict(int)
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            report.fail(f"{name} has no pin in the abstract")
            continue
        if pin["direction"] != direction.upper():
            report.fail(f"{name} is {pin['direction'] or 'without direction'} in the abstract, {direction} in the netlist")
        if len(pin["shapes"]) != 1:
            report.fail(f"{name} has {len(pin['shapes'])} shapes in the abstract, not one")
            continue
        layer, box = pin["shapes"][0]
        edge, wanted = edge_of(box, size), floorplan_edge(name, settings)
        if wanted is None:
            report.fail(f"{name} matches no single edge of pin_edges")
        elif edge != wanted:
            report.fail(f"{name} is on the {EDGE_NAMES.get(edge, 'no')} edge, the floorplan gives {EDGE_NAMES[wanted]}")
        elif layer != layers[wanted]:
            report.fail(f"{name} is on {layer}, the {EDGE_NAMES[wanted]} edge takes {layers[wanted]}")
        else:
            counted[wanted] += 1
        check_layout_shape(report, name, pin, design, dbu_scale)

    supply = defaultdict(list)
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        rail = design["pins"].get(name, {}).get("net")
        if rail not in RAILS or RAILS[rail] != pin["use"]:
            report.fail(f"{name} is a {pin['use'].lower()} pin on net {rail} in the layout")
            continue
        for layer, box in pin["shapes"]:
            edge = edge_of(box, size)
            if layer != SUPPLY_LAYER or edge not in ("top", "bottom"):
                report.fail(f"{name} has a pin on {layer} on the {EDGE_NAMES.get(edge, 'no')} edge, "
                            f"only {SUPPLY_LAYER} on the north or south edge expected")
                continue
            supply[(rail, edge)].append(name)
        check_layout_shape(report, name, pin, design, dbu_scale)
    for rail in RAILS:
        for edge in ("top", "bottom"):
            found = len(supply[(rail, edge)])
            report.check(found == settings["supply_pins_per_edge"],
                         f"{rail} has {found} pins on the {EDGE_NAMES[edge]} edge, "
                         f"{settings['supply_pins_per_edge']} expected")
    supply_names = {name for names in supply.values() for name in names}
    pin_count = sum(len(names) for names in supply.values())
    if supply_ports is not None:
        for name in sorted(supply_names ^ set(supply_ports)):
            report.fail(f"{name} is a supply port of only one of the abstract and the netlist with supplies")
    for name in sorted(set(design["pins"]) - set(pins)):
        report.fail(f"{name} is a pin of the layout but not of the abstract")
    print(f"pins: {sum(counted.values())} of {len(ports)} signal ports on their edge and layer "
          f"({', '.join(f'{EDGE_NAMES[e]} {counted[e]}' for e in ('left', 'right', 'top', 'bottom'))}), "
          f"{pin_count} supply pins on {len(supply_names)} supply ports")
    return supply_names


def check_layout_shape(report, name, pin, design, dbu_scale):
    placed = design["pins"].get(name)
    if placed is None:
        report.fail(f"{name} is a pin of the abstract but not of the layout")
        return
    shapes = sorted((layer, tuple(round(v * dbu_scale) for v in box)) for layer, box in placed["shapes"])
    if shapes != sorted(pin["shapes"]):
        report.fail(f"{name} lies elsewhere in the abstract than in the layout")


def check_obstructions(report, lef_macro):
    size = lef_macro["size"]
    outline = (0, 0, size[0], size[1])
    margin = nanometres(ACCESS_MARGIN_UM)
    shapes = defaultdict(list)
    for pin in lef_macro["pins"].values():
        for layer, box in pin["shapes"]:
            shapes[layer].append((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
    covered = 0
    for layer in COVERED_LAYERS:
        boxes = lef_macro["obstructions"].get(layer, [])
        holes = [hole for hole in uncovered(boxes, outline) if not any(
            s[0] <= hole[0] and s[2] >= hole[2] and s[1] <= hole[1] and s[3] >= hole[3] for s in shapes[layer])]
        if holes:
            area = sum((h[2] - h[0]) * (h[3] - h[1]) for h in holes) / 1e6
            first = holes[0]
            report.fail(f"the obstruction on {layer} leaves {area:.1f} um2 of the outline open away from pins, "
                        f"first at ({first[0] / 1000:g}, {first[1] / 1000:g})")
        else:
            covered += 1
    chip_shapes = 0
    for layer in CHIP_LAYERS:
        used = len(lef_macro["obstructions"].get(layer, [])) + sum(
            1 for pin in lef_macro["pins"].values() for shape_layer, _ in pin["shapes"] if shape_layer == layer)
        report.check(used == 0, f"the abstract has {used} shapes on {layer}, which belongs to the chip")
        chip_shapes += used
    print(f"obstructions: {covered} of {len(COVERED_LAYERS)} layers cover the outline ({', '.join(COVERED_LAYERS)}), "
          f"{chip_shapes} shapes on {' or '.join(CHIP_LAYERS)}")


def group_of(port):
    for label, pattern, direction in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return label, direction
    return None, None


def check_model(report, title, model_pins, model_supplies, ports, supply_names, signoff):
    for name in sorted(set(ports) ^ set(model_pins)):
        where = "netlist" if name in ports else "model"
        report.fail(f"{name} is a port of the {where} only (netlist against the {title} model)")
    for name in sorted(set(ports) & set(model_pins)):
        if model_pins[name]["direction"] != ports[name]:
            report.fail(f"{name} is {model_pins[name]['direction']} in the {title} model, {ports[name]} in the netlist")
    for name in sorted(set(model_supplies) ^ supply_names):
        report.fail(f"{name} is a supply pin of only one of the {title} model and the abstract")

    clocks = {clock["port"]: name for name, clock in signoff["clocks"].items()}
    marked = {name for name, pin in model_pins.items() if pin["clock"]}
    for name in sorted(set(clocks) - marked):
        report.fail(f"{name} carries clock {clocks[name]} but is no clock pin in the {title} model")
    for name in sorted(marked - set(clocks)):
        report.fail(f"{name} is a clock pin in the {title} model but carries no clock in the sign-off")

    timed, unread, arcs = defaultdict(list), defaultdict(list), defaultdict(int)
    for name in sorted(ports):
        label, direction = group_of(name)
        if label is None:
            continue
        budget = signoff["delays"].get(name, {}).get("max")
        if budget is None:
            report.fail(f"{name} has no budget in the sign-off's constraints")
            continue
        clock = budget[1]
        meets = signoff["ports"].get(name, {}).get("meets")
        if meets is None:
            report.fail(f"{name} has no port record in the sign-off")
            continue
        pin_arcs = model_pins.get(name, {}).get("arcs", [])
        if not meets:
            report.check(not pin_arcs, f"{name} meets nothing inside, yet the {title} model gives it "
                                       f"{len(pin_arcs)} arcs")
            unread[label].append(name)
            continue
        wanted = {("setup_rising", clock), ("hold_rising", clock)} if direction == "input" else {("rising_edge", clock)}
        found = {(kind, related) for related, kind in pin_arcs}
        missing = wanted - found
        stray = {related for related, _ in pin_arcs} - {clock}
        if missing:
            report.fail(f"{name} lacks {' and '.join(sorted(kind for kind, _ in missing))} to {clock} in the "
                        f"{title} model")
        if stray:
            report.fail(f"{name} has arcs to {', '.join(sorted(stray))} in the {title} model, the sign-off clocks "
                        f"it by {clock}")
        if not missing and not stray:
            arcs[label] += 1
        timed[label].append(name)
    for label, _, _ in GROUPS:
        print(f"model arcs: {title}: {label}: {arcs[label]} of {len(timed[label])} read ports with their clock's arcs, "
              f"{len(unread[label])} unread ports without arcs")
    return timed


def wrapper_netlist(top, ports, path):
    buses = defaultdict(list)
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        buses[(base, direction)].append(int(bit.rstrip("]")) if bit else None)
    lines = []
    for (base, direction), bits in sorted(buses.items()):
        numbered = [bit for bit in bits if bit is not None]
        lines.append(f" {direction} [{max(numbered)}:{min(numbered)}] {base};" if numbered else f" {direction} {base};")
    names = sorted(base for base, _ in buses)
    with open(path, "w") as netlist:
        netlist.write(f"module views_parent ({', '.join(names)});\n")
        netlist.write("\n".join(lines) + "\n")
        netlist.write(f" {top} u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        netlist.write("endmodule\n")


def reference_latency(signoff, clock, reference, side):
    if reference is None:
        return 0.0
    middle = signoff["references"].get((clock, reference))
    if middle is None:
        raise Unreadable(f"the sign-off record gives no latency for reference pin {reference}")
    early, late = signoff["derate"].get("early", 1.0), signoff["derate"].get("late", 1.0)
    return middle * 2 * (late if side == "max" else early) / (early + late)


def parent_session(arguments, corner, top, ports, timed, signoff, folder):
    side, liberty, cell_liberty = corner["side"], corner["liberty"], corner["cell_liberty"]
    wrapper = os.path.join(folder, "parent.v")
    wrapper_netlist(top, ports, wrapper)
    lines = [f"read_liberty {{{os.path.abspath(cell_liberty)}}}",
             f"read_liberty {{{os.path.abspath(liberty)}}}",
             f"read_verilog {{{wrapper}}}", "link_design views_parent"]

    # clocks and on-chip variation as the sign-off applied them
    option = "-setup" if side == "max" else "-hold"
    for name, clock in signoff["clocks"].items():
        lines.append(f"create_clock -name {name} -period {clock['period']} [get_ports {{{clock['port']}}}]")
        if name in signoff["uncertainty"][side]:
            lines.append(f"set_clock_uncertainty {option} {signoff['uncertainty'][side][name]} [get_clocks {name}]")
    lines.append("set_propagated_clock [all_clocks]")
    for derate, factor in signoff["derate"].items():
        lines.append(f"set_timing_derate -{derate} {factor}")

    # The budgets count from the reference register's clock arrival, which only the block knows, so each delay
    # carries that arrival. The sign-off takes the late arrival for setup budgets, inputs and outputs alike, and
    # the early one for hold.
    compared = [name for names in timed.values() for name in names]
    for name in compared + [clock["port"] for clock in signoff["clocks"].values()]:
        if name in signoff["drivers"]:
            lines.append(f"set_driving_cell {' '.join(signoff['drivers'][name])} [get_ports {{{name}}}]")
        if name in signoff["loads"]:
            lines.append(f"set_load -pin_load {signoff['loads'][name] / 1000} [get_ports {{{name}}}]")  # fF to pF
    for name in compared:
        if side not in signoff["delays"][name]:
            raise Unreadable(f"{name} has no -{side} delay in the sign-off's constraints")
        value, clock, reference = signoff["delays"][name][side]
        if ports[name] == "input":
            delay = value + reference_latency(signoff, clock, reference, side)
            lines.append(f"set_input_delay -{side} -clock {clock} {delay:.6f} [get_ports {{{name}}}]")
        else:
            delay = value - reference_latency(signoff, clock, reference, side)
            lines.append(f"set_output_delay -{side} -clock {clock} {delay:.6f} [get_ports {{{name}}}]")

    lines.append("foreach {port side} {" + " ".join(
        f"{{{name}}} {'-from' if ports[name] == 'input' else '-to'}" for name in compared) + "} {")
    lines.append(f"    set paths [find_timing_paths $side [get_ports $port] -path_delay {side}]")
    lines.append("    puts \"views\\t$port\\t[expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : {none}}]\"")
    lines.append("}")
    script = os.path.join(folder, "parent.tcl")
    with open(script, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    log = os.path.join(folder, "parent.log")
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(arguments.timer) + [script], stdout=output, stderr=subprocess.STDOUT,
                                cwd=folder, timeout=1800)
    if result.returncode:
        raise Unreadable(f"the parent timing session failed (exit {result.returncode}), see {log}")
    slacks = {}
    with open(log) as output:
        for line in output:
            if line.startswith("views\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or fields[1] not in compared:
                    raise Unreadable(f"{log}: {line.strip()}")
                slacks[fields[1]] = None if fields[2] == "none" else float(fields[2])
    missing = set(compared) - set(slacks)
    if missing:
        raise Unreadable(f"{log}: no result for {len(missing)} ports, first {sorted(missing)[0]}")
    return slacks


def check_timing(report, arguments, corner, top, ports, timed, signoff):
    side, name_of_corner = corner["side"], SIDES[corner["side"]]["corner"]
    check = SIDES[side]["check"]
    folder = os.path.join(os.path.abspath(arguments.out), name_of_corner)
    os.makedirs(folder, exist_ok=True)
    slacks = parent_session(arguments, corner, top, ports, timed, signoff, folder)
    with open(os.path.join(folder, "ports.tsv"), "w") as table:
        table.write("port\tgroup\tsignoff_ns\tmodel_ns\tdifference_ns\ttolerance_ns\n")
        for label, _, direction in GROUPS:
            names = timed.get(label, [])
            differences = []
            for name in names:
                model, signed = slacks[name], signoff["slack"][side].get(name)
                if model is None:
                    report.fail(f"{name}: the {name_of_corner} model gives no {check} path, the sign-off times it")
                    continue
                if signed is None:
                    continue
                clock = signoff["delays"][name][side][1]
                if clock not in signoff["uncertainty"][side]:
                    raise Unreadable(f"the sign-off record gives no {check} uncertainty for {clock}")
                tolerance = TOLERANCE_SHARE * signoff["uncertainty"][side][clock]
                difference = model - signed
                differences.append((difference, name))
                table.write(f"{name}\t{label}\t{signed:.4f}\t{model:.4f}\t{difference:+.4f}\t{tolerance:.4f}\n")
                if difference > tolerance:
                    report.fail(f"{name}: the {name_of_corner} model's {check} slack is {model:.3f} ns, the "
                                f"sign-off's {signed:.3f} ns, {difference * 1000:.0f} ps optimistic, "
                                f"{tolerance * 1000:.0f} ps allowed")
                # The sign-off records each endpoint's worst path only, so an input that shares an endpoint
                # with a worse one can show a better slack there than its own worst. Its model may read worse.
                elif direction == "output" and -difference > tolerance:
                    report.fail(f"{name}: the {name_of_corner} model's {check} slack is {model:.3f} ns, the "
                                f"sign-off's {signed:.3f} ns, {-difference * 1000:.0f} ps pessimistic, "
                                f"{tolerance * 1000:.0f} ps allowed")
            if not names:
                continue
            if not differences:
                report.fail(f"{label}: the {name_of_corner} sign-off names no port of this group as a {check} "
                            f"path's start or end")
                continue
            high, low = max(differences), min(differences)
            print(f"timing: {name_of_corner} {check}: {label}: {len(differences)} of {len(names)} read ports "
                  f"compared, model slack minus sign-off slack from {low[0] * 1000:+.0f} ps ({low[1]}) to "
                  f"{high[0] * 1000:+.0f} ps ({high[1]})")


DATA_CHECK = re.compile(r"^(set_data_check .* -(?:setup|hold) )(\S+)$")


def check_constraints(report, views, pairs):
    """Each constraint view's clk period, and a grade's view against the main one's, line by line."""
    texts = {}
    for path, period in views:
        if not os.path.isfile(path):
            report.fail(f"{path} is missing")
            continue
        lines = open(path).read().splitlines()
        periods = [float(found) for line in lines
                   for found in re.findall(r"^create_clock -name clk -period (\S+) ", line)]
        if len(periods) != 1:
            report.fail(f"{path} creates clk {len(periods)} times, once expected")
        elif abs(periods[0] - period) > 0.0005:
            report.fail(f"{path}: clk period {periods[0]:g} ns, {period:g} expected")
        # The status outputs' data check takes one clk period as its margin, so that margin follows the grade.
        if len(periods) == 1:
            for index, line in enumerate(lines):
                found = DATA_CHECK.match(line)
                if found and abs(float(found.group(2)) - periods[0]) <= 0.0005:
                    lines[index] = found.group(1) + "(clk period)"
        texts[path] = lines
    for grade, main in pairs:
        if grade not in texts or main not in texts:
            report.fail(f"{grade} and {main} can't be compared, one is not a checked view")
            continue
        clock = re.compile(r"^create_clock -name clk ")
        other = [index + 1 for index, (one, two) in enumerate(zip(texts[grade], texts[main]))
                 if one != two and not (clock.match(one) and clock.match(two))]
        if len(texts[grade]) != len(texts[main]) or other:
            report.fail(f"{grade} differs from {main} in more than the clk period, "
                        f"first at line {other[0] if other else min(len(texts[grade]), len(texts[main])) + 1}")
    print(f"constraints: {len(texts)} views read, {len(pairs)} compared with the main grade's")


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist")
    parser.add_argument("--liberty", required=True, help="the slow model")
    parser.add_argument("--cell-liberty", required=True, help="the cells' slow library")
    parser.add_argument("--fast-liberty", required=True)
    parser.add_argument("--fast-cell-liberty", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="VIEW=PERIOD",
                        help="a constraint view and its clk period in ns")
    parser.add_argument("--sdc-grade", action="append", default=[], metavar="VIEW=MAIN",
                        help="a grade's constraint view, equal to the main one's but for the clk period")
    arguments = parser.parse_args()

    report = Report()
    try:
        for path in (arguments.lef, arguments.netlist, arguments.liberty, arguments.cell_liberty,
                     arguments.fast_liberty, arguments.fast_cell_liberty, arguments.settings, arguments.layout,
                     arguments.power_netlist or arguments.netlist):
            if not os.path.isfile(path):
                raise Unreadable(f"{path} is missing")
        settings = read_settings(arguments.settings)
        ports = read_ports(arguments.netlist, arguments.top)
        supply_ports = None
        if arguments.power_netlist:
            power_ports = read_ports(arguments.power_netlist, arguments.top)
            supply_ports = [name for name in power_ports if name not in ports]
            for name in sorted(set(ports) - set(power_ports)):
                report.fail(f"{name} is a port of the netlist but not of the netlist with supplies")
        macros = read_lef(arguments.lef)
        if arguments.top not in macros or macros[arguments.top]["size"] is None:
            raise Unreadable(f"{arguments.lef}: no macro {arguments.top} with a size")
        design = read_def(arguments.layout)
        corners = [{"side": "max", "liberty": arguments.liberty, "cell_liberty": arguments.cell_liberty},
                   {"side": "min", "liberty": arguments.fast_liberty, "cell_liberty": arguments.fast_cell_liberty}]
        for corner in corners:
            corner["model"] = model_cell(read_liberty(corner["liberty"]), arguments.top)
            corner["signoff"] = read_signoff(arguments.signoff, SIDES[corner["side"]]["corner"], [corner["side"]])
            print(f"compared: {arguments.lef}, {arguments.netlist}, {corner['liberty']} against {arguments.layout} "
                  f"and {corner['signoff']['path']}")

        views = [(path, float(period)) for path, _, period in (entry.rpartition("=") for entry in arguments.sdc)]
        pairs = [tuple(entry.split("=", 1)) for entry in arguments.sdc_grade]
        check_constraints(report, views, pairs)
        supply_names = check_pins(report, macros[arguments.top], ports, supply_ports, design, settings)
        check_obstructions(report, macros[arguments.top])
        for corner in corners:
            title = SIDES[corner["side"]]["corner"]
            timed = check_model(report, title, *corner["model"], ports, supply_names, corner["signoff"])
            check_timing(report, arguments, corner, arguments.top, ports, timed, corner["signoff"])
    except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
        report.fail(f"can't be checked: {error}")

    for message in report.failures:
        print(f"FAIL views: {message}")
    if not report.failures:
        print("PASS views")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
