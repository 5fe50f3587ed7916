#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# rules of the kit's density deck, each of which must be seen executing
GLOBAL_RULES = {
    "Activ": ("AFil.g", "AFil.g1"),
    "GatPoly": ("GFil.g", None),
    "Metal1": ("M1.j", "M1.k"),
    "Metal2": ("M2.j", "M2.k"),
    "Metal3": ("M3.j", "M3.k"),
    "Metal4": ("M4.j", "M4.k"),
    "Metal5": ("M5.j", "M5.k"),
    "TopMetal1": ("TM1.c", "TM1.d"),
    "TopMetal2": ("TM2.c", "TM2.d"),
    "LBE": (None, "LBE.i"),
}
WINDOW_RULES = {
    "Activ": ("AFil.g2", "AFil.g3"),
    "Metal1": ("M1Fil.h", "M1Fil.k"),
    "Metal2": ("M2Fil.h", "M2Fil.k"),
    "Metal3": ("M3Fil.h", "M3Fil.k"),
    "Metal4": ("M4Fil.h", "M4Fil.k"),
    "Metal5": ("M5Fil.h", "M5Fil.k"),
}
SLIT_RULES = ("Slt.i_M1", "Slt.i_M2", "Slt.i_M3", "Slt.i_M4", "Slt.i_M5", "Slt.i_TM1", "Slt.i_TM2")
EXPECTED_RULES = [rule for pair in list(GLOBAL_RULES.values()) + list(WINDOW_RULES.values()) for rule in pair if rule] \
    + list(SLIT_RULES)

# TopMetal2 is drawn by the chip, which also meets its global density.
CHIP_RULES = ("TM2.c", "TM2.d")

# limit keys in the kit's rule values: window size, window minimum, window maximum
WINDOW_LIMITS = {"Activ": ("AFil_g_w", "AFil_g2", "AFil_g3")}
WINDOW_LIMITS.update({f"Metal{number}": ("MFil_h_w", "MFil_h", "MFil_k") for number in range(1, 6)})

# layers as the deck forms them: GDS layer, datatypes joined, slit datatype taken away
MEASURED_LAYERS = [
    ("Activ", 1, (0, 20, 22), None),
    ("GatPoly", 5, (0, 22), None),
    ("Metal1", 8, (0, 22), 24),
    ("Metal2", 10, (0, 22), 24),
    ("Metal3", 30, (0, 22), 24),
    ("Metal4", 50, (0, 22), 24),
    ("Metal5", 67, (0, 22), 24),
    ("TopMetal1", 126, (0, 22), 24),
]
DEFAULT_WINDOW = 800.0

# Own and deck figures differ by the overlap of shapes in abutting cells, which the deck's hierarchical area counts
# twice (0.03 points on Metal1 of this block).
AGREEMENT = 0.1

NUMBER = r"[0-9]+(?:\.[0-9]+)?"
PREFIX = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : (.*)$")
MESSAGES = [
    r"Starting running IHP-SG13G2 Klayout DRC Density runset on .+",
    r"Ruby Version for klayout: \S+",
    r"Loading database to memory is complete\.",
    r"IHP-SG13G2 Klayout DRC Density runset output at: .+",
    r"Evaluate switches\.",
    r"Configured KLayout worker thread\(s\): \d+\.",
    r"Deep mode enabled: reading layers and preparing general derivations\.",
    r"PreCheck DRC enabled: (?P<precheck>true|false)",
    r"Density sanity checks enabled: (true|false)",
    r"Density sanity markers are disabled \(set -rd density_sanity=true to enable\)\.",
    r"Read in polygons from layers\.",
    r"\w+ has \d+ polygons",
    r"Loaded (TECH|default) DRC rules values from .+",
    r"The following rules values were missing in tech json and default values were used:",
    r"  - \w+",
    rf"No prBoundary found\. Using layout extent for chip area: {NUMBER} um\^2\.",
    rf"Using (prBoundary \(189/0\)|EdgeSeal\.boundary \(39/4\)) for chip area: {NUMBER} um\^2\.",
    rf"Using bbox \((?P<left>-?{NUMBER}),(?P<bottom>-?{NUMBER});(?P<right>-?{NUMBER}),(?P<top>-?{NUMBER})\) "
    r"for density window origin\.",
    rf"Layout extent \({NUMBER} um\^2\) > chip boundary \({NUMBER} um\^2\)\. (?P<outside>Shapes exist outside boundary)\.",
    rf"Total area of the design is (?P<chip_area>{NUMBER}) um\^2\.",
    r"Starting density IHP-SG13G2 derivations\.",
    r"Starting IHP-SG13G2 DENSITY DRC rules\.",
    r"Computing \w+ area and density\.\.\.",
    r"Executing rule (?P<rule>\S+)",
    r"#+",
    r"\s*Density Report\s*#",
    r"",
    r"Layer areas and percentages \(units: um\^2\)",
    r"-+",
    rf"Total Area\s+= {NUMBER} um\^2",
    rf"\w+\s+Area\s+= +{NUMBER} µm²",
    rf"(?P<layer>\w+)\s+Density % = +(?P<density>{NUMBER})%\s+(\[.*\])?",
    rf"KLayout DRC run for density table completed in (?P<seconds>{NUMBER}) seconds",
]
MESSAGES = [re.compile(f"^{message}$") for message in MESSAGES]
ITEM_TEXT = re.compile(r"^(?P<key>\w+)\s+: (?P<value>.*)$")


def run_deck(args, deck_folder, out):
    deck = os.path.join(deck_folder, "rule_decks", "density.drc")
    rule_values = [os.path.join(deck_folder, "rule_decks", "sg13g2_tech_default.json"),
                   os.path.join(deck_folder, "..", "..", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
    for path in [deck] + rule_values:
        if not os.path.isfile(path):
            return None, [("run", f"no {path}")]
    out = os.path.abspath(out)
    report = os.path.join(out, "density.lyrdb")
    log = os.path.join(out, "deck.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)

    # The switches are those that the kit's own runner gives the deck for a density-only run.
    command = [args.klayout, "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={os.path.join(out, 'density.log')}",
               "-rd", f"threads={args.threads}", "-rd", "run_mode=deep", "-rd", "precheck_drc=false",
               "-rd", "density_sanity=false",
               "-rd", f"drc_json_default={os.path.abspath(rule_values[0])}",
               "-rd", f"drc_json={os.path.abspath(rule_values[1])}"]
    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            return None, [("run", f"cannot start {args.klayout} ({error})")]
    deck_run = {"seconds": time.time() - start, "log": log, "report": report, "status": status,
                "rule_values": rule_values}
    print(f"deck: {deck} ran in {deck_run['seconds']:.0f} s with {args.threads} threads, exit status {status}")
    return deck_run, []


def read_rule_values(paths):
    values = {}
    for path in paths:
        with open(path) as file:
            values.update(json.load(file).get("drc_rules", {}))
    return values


def parse_log(path):
    failures = []
    parsed = {"executed": [], "densities": {}, "bbox": None, "chip_area": None, "completed": None,
              "precheck": None}
    with open(path, encoding="utf-8", errors="replace") as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines, 1):
        prefixed = PREFIX.match(line)
        match = None
        if prefixed:
            match = next((found for found in (message.match(prefixed.group(1)) for message in MESSAGES) if found), None)
        if match is None:
            failures.append(("output", f"line {number} of {path} not understood: {line.strip()[:160]}"))
            continue
        fields = match.groupdict()
        if fields.get("rule"):
            parsed["executed"].append(fields["rule"])
        if fields.get("layer"):
            parsed["densities"][fields["layer"]] = float(fields["density"])
        if fields.get("left"):
            parsed["bbox"] = tuple(float(fields[side]) for side in ("left", "bottom", "right", "top"))
        if fields.get("chip_area"):
            parsed["chip_area"] = float(fields["chip_area"])
        if fields.get("seconds"):
            parsed["completed"] = number
        if fields.get("precheck"):
            parsed["precheck"] = fields["precheck"]
        if fields.get("outside"):
            failures.append(("boundary", "the layout reaches beyond the chip boundary that the deck measures"))

    # completion
    if parsed["completed"] is None:
        failures.append(("run", "the deck printed no completion line"))
    elif parsed["completed"] != len(lines):
        failures.append(("run", f"output follows the completion line at line {parsed['completed']}"))
    if parsed["precheck"] != "false":
        failures.append(("run", "the deck did not confirm that the slit rules run (PreCheck DRC enabled: false)"))
    if parsed["bbox"] is None or parsed["chip_area"] is None:
        failures.append(("run", "the deck printed no chip box or area"))

    # rules run
    for rule in EXPECTED_RULES:
        count = parsed["executed"].count(rule)
        if count != 1:
            failures.append((rule, f"executed {count} times in the deck's output, expected once"))
    for rule in sorted(set(parsed["executed"]) - set(EXPECTED_RULES)):
        failures.append((rule, "executed by the deck but not known to this check"))
    for layer in GLOBAL_RULES:
        if layer not in parsed["densities"]:
            failures.append((GLOBAL_RULES[layer][0] or GLOBAL_RULES[layer][1], f"no {layer} density in the deck's report"))
    return parsed, failures


def parse_report(path):
    failures = []
    markers = []
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return markers, [("output", f"cannot read the report database {path} ({error})")]
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        return markers, [("output", f"{path} is not a complete report database")]

    for category in root.find("categories").iter("category"):
        name = (category.findtext("name") or "").strip()
        if name not in EXPECTED_RULES:
            failures.append(("output", f"report category '{name}' is not a rule of the density deck"))

    for index, item in enumerate(root.find("items").findall("item"), 1):
        rule = (item.findtext("category") or "").strip().strip("'")
        if rule not in EXPECTED_RULES:
            failures.append(("output", f"report item {index} has the unknown rule '{rule}'"))
            continue
        marker = {"rule": rule, "shape": None, "fields": {}}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            kind, _, content = text.partition(": ")
            if kind in ("polygon", "box") and marker["shape"] is None:
                marker["shape"] = content
            elif kind == "text" and content.startswith("'") and content.endswith("'"):
                content = content[1:-1]
                field = ITEM_TEXT.match(content)
                if field:
                    marker["fields"][field.group("key")] = field.group("value")
                elif content not in ("Global Density Violation", "Local Density Window Violation"):
                    failures.append(("output", f"report item {index} ({rule}) has the text '{content}'"))
            else:
                failures.append(("output", f"report item {index} ({rule}) has the value '{text[:120]}'"))
        if marker["shape"] is None:
            failures.append(("output", f"report item {index} ({rule}) has no marker shape"))
        markers.append(marker)
    return markers, failures


def window_origins(low, high, size, step):
    """Window origins along one axis, as the deck places its base grid and its strips at the far edge."""
    if high - low <= size:
        return [low]
    count = 1 + (high - low - size) // step
    origins = [low + index * step for index in range(count)]
    if origins[-1] + size < high:
        origins.append(high - size)
    return origins


def measure(args, chip, window_sizes):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL density: run no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    box = db.DBox(*chip).to_itype(dbu)

    # windows
    windows = {}
    x_cuts = {box.left, box.right}
    y_cuts = {box.bottom, box.top}
    for size in set(window_sizes.values()):
        size_dbu = int(round(size / dbu))
        step = int(round(size / 2 / dbu))
        xs = window_origins(box.left, box.right, size_dbu, step)
        ys = window_origins(box.bottom, box.top, size_dbu, step)
        windows[size] = [db.Box(x, y, min(x + size_dbu, box.right), min(y + size_dbu, box.top)) for x in xs for y in ys]
        for window in windows[size]:
            x_cuts.update((window.left, window.right))
            y_cuts.update((window.bottom, window.top))
    x_cuts = sorted(x_cuts)
    y_cuts = sorted(y_cuts)

    # Areas are taken in the pieces between all window edges, so that every window is a sum of pieces and every shape
    # is clipped only once.
    pieces = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(x_cuts, x_cuts[1:]) for y0, y1 in zip(y_cuts, y_cuts[1:])]
    grid = min(int(round(size / 2 / dbu)) for size in window_sizes.values())
    tile_count = math.ceil(box.width() / grid) * math.ceil(box.height() / grid)

    class PieceAreas(db.TileOutputReceiver):
        def __init__(self):
            self.areas = {piece: 0 for piece in pieces}
            self.tiles = set()

        def put(self, ix, iy, tile_box, region, dbu, clip):
            self.tiles.add((ix, iy))
            for piece in pieces:
                if piece.overlaps(tile_box):
                    self.areas[piece] += region.area(piece)

    results = {}
    for name, number, datatypes, slit in MEASURED_LAYERS:
        processor = db.TilingProcessor()
        processor.threads = args.threads
        processor.tile_size(grid * dbu, grid * dbu)
        processor.tile_origin(box.left * dbu, box.bottom * dbu)
        processor.frame = box.to_dtype(dbu)
        inputs = []
        for datatype in datatypes:
            processor.input(f"drawn{datatype}", layout, top.cell_index(), layout.layer(number, datatype))
            inputs.append(f"drawn{datatype}")
        material = f"({' + '.join(inputs)})"
        if slit is not None:
            processor.input("slit", layout, top.cell_index(), layout.layer(number, slit))
            material += " - slit"
        receiver = PieceAreas()
        processor.output("pieces", receiver)
        processor.queue(f"_output(pieces, {material})")
        processor.execute(f"{name} density")
        if len(receiver.tiles) != tile_count:
            sys.exit(f"FAIL density: run {len(receiver.tiles)} of {tile_count} tiles measured on {name}")
        areas = receiver.areas
        chip_area = sum(piece.area() for piece in pieces)
        result = {"global": 100 * sum(areas.values()) / chip_area, "windows": []}
        if name in window_sizes:
            for window in windows[window_sizes[name]]:
                covered = sum(areas[piece] for piece in pieces if window.contains(piece.center()))
                result["windows"].append((100 * covered / window.area(), window.to_dtype(dbu)))
        results[name] = result
    return results


def where(window):
    return f"({window.left:.0f},{window.bottom:.0f})-({window.right:.0f},{window.top:.0f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.gds):
        print(f"FAIL density: run no layout {args.gds}")
        return 1
    deck_folder = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")

    # the kit's deck
    deck_run, failures = run_deck(args, deck_folder, args.out)
    markers = []
    parsed = None
    if deck_run is not None:
        if deck_run["status"] != 0:
            failures.append(("run", f"the deck ended with exit status {deck_run['status']}, see {deck_run['log']}"))
        parsed, log_failures = parse_log(deck_run["log"])
        failures += log_failures
        if os.path.isfile(deck_run["report"]):
            markers, report_failures = parse_report(deck_run["report"])
            failures += report_failures
        else:
            failures.append(("run", f"the deck wrote no report database {deck_run['report']}"))

    # own window measure
    measured = {}
    limits = {}
    if parsed and parsed["bbox"] and not any(rule == "run" for rule, _ in failures):
        left, bottom, right, top = parsed["bbox"]
        if abs((right - left) * (top - bottom) - parsed["chip_area"]) > 1.0:
            failures.append(("run", "the deck's chip area is not its bounding box, so its windows cannot be repeated"))
        else:
            rule_values = read_rule_values(deck_run["rule_values"])
            window_sizes = {}
            for layer, (size_key, low_key, high_key) in WINDOW_LIMITS.items():
                window_sizes[layer] = float(rule_values.get(size_key, DEFAULT_WINDOW))
                limits[layer] = (100 * float(rule_values[low_key]), 100 * float(rule_values[high_key]))
            window_sizes["GatPoly"] = DEFAULT_WINDOW
            window_sizes["TopMetal1"] = DEFAULT_WINDOW
            start = time.time()
            measured = measure(args, parsed["bbox"], window_sizes)
            print(f"own measure: {time.time() - start:.0f} s")

    # densities
    if parsed and measured:
        print()
        print(f"{'layer':<10} {'global, deck':>13} {'global, own':>12} {'window min, own':>34} {'window max, own':>34}"
              f"  window rule")
        for name, *_ in MEASURED_LAYERS:
            deck_figure = parsed["densities"].get(name)
            own = measured[name]
            deck_text = f"{deck_figure:.2f}%" if deck_figure is not None else "none"
            low = min(own["windows"], key=lambda entry: entry[0])
            high = max(own["windows"], key=lambda entry: entry[0])
            rule_text = "%s %.0f%% to %.0f%%" % ("/".join(WINDOW_RULES[name]), *limits[name]) if name in limits \
                else "none in the kit"
            print(f"{name:<10} {deck_text:>13} {own['global']:>11.2f}% "
                  f"{low[0]:>6.2f}% at {where(low[1]):>24} {high[0]:>6.2f}% at {where(high[1]):>24}  {rule_text}")
            if deck_figure is not None and abs(deck_figure - own["global"]) > AGREEMENT:
                failures.append((GLOBAL_RULES[name][0], f"own global {name} density {own['global']:.2f}% differs from "
                                 f"the deck's {deck_figure:.2f}%"))
            if name in limits:
                low_rule, high_rule = WINDOW_RULES[name]
                flagged = {marker["rule"] for marker in markers}
                if low[0] < limits[name][0] - AGREEMENT and low_rule not in flagged:
                    failures.append((low_rule, f"own measure {low[0]:.2f}% at {where(low[1])} but no marker from the deck"))
                if high[0] > limits[name][1] + AGREEMENT and high_rule not in flagged:
                    failures.append((high_rule, f"own measure {high[0]:.2f}% at {where(high[1])} but no marker from the deck"))
        for name in ("TopMetal2", "LBE"):
            if name in parsed["densities"]:
                print(f"{name:<10} {parsed['densities'][name]:>12.2f}%  (deck only)")
        print(f"windows {DEFAULT_WINDOW:.0f} um at half-window steps, with strips at the top and right edges as the "
              f"deck places them; 'own' is the merged area measured here")
        print()

    # markers
    for marker in markers:
        fields = marker["fields"]
        if "ratio_percent" in fields:
            place = fields.get("window_bbox_um") or fields.get("chip_bbox_um", "")
            text = f"{fields['ratio_percent']}% at {place}, limit {fields.get('limit_percent', '?')}"
        else:
            text = f"marker {marker['shape']}"
        if marker["rule"] in CHIP_RULES:
            print(f"chip rule {marker['rule']}: {text}, left to the chip")
        else:
            failures.append((marker["rule"], text))

    if failures:
        by_rule = {}
        for rule, text in failures:
            by_rule.setdefault(rule, []).append(text)
        for rule, texts in by_rule.items():
            more = f" (and {len(texts) - 1} more)" if len(texts) > 1 else ""
            print(f"FAIL density: {rule} {texts[0]}{more}")
        return 1
    print(f"PASS density: {len(EXPECTED_RULES) - len(CHIP_RULES)} rules of the kit's density deck on Activ, GatPoly, "
          f"Metal1 to Metal5 and TopMetal1 with no marker, {len(markers)} TopMetal2 markers left to the chip")
    return 0


if __name__ == "__main__":
    sys.exit(main())
