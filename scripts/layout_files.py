"""Readers for the parts of LEF and DEF that the layout checks need."""

import re


def read_lef(paths):
    """Sizes in microns of every site and macro in the LEF files, by name, and each macro's class."""
    sites = {}
    macros = {}
    for path in paths:
        kind = None
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("SITE", "MACRO") and kind is None and not line[0].isspace():
                    kind = words[0]
                    name = words[1]
                    table = sites if kind == "SITE" else macros
                    table[name] = {"width": 0.0, "height": 0.0, "class": ""}
                elif kind and words[0] == "CLASS" and not table[name]["class"]:
                    table[name]["class"] = " ".join(words[1:])
                elif kind and words[0] == "SIZE":
                    table[name]["width"] = float(words[1])
                    table[name]["height"] = float(words[3])
                elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = None
    return sites, macros


def read_def(path):
    """Units, die area, rows and components of a DEF file, in microns."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(
            r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", text, re.M):
        site, x, y, count_x, count_y = match.groups()
        rows.append({"site": site, "x": int(x) / units, "y": int(y) / units,
                     "count_x": int(count_x or 1), "count_y": int(count_y or 1)})
    components = []
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            placed = None
            for index, word in enumerate(words[:-3]):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    placed = (float(words[index + 2]) / units, float(words[index + 3]) / units)
            components.append({"name": words[1], "master": words[2], "at": placed})
    return {"units": units, "die": die, "rows": rows, "components": components}


def row_boxes(layout, sites):
    """Each horizontal row as (x0, y0, x1, y1) in microns."""
    boxes = []
    for row in layout["rows"]:
        site = sites[row["site"]]
        boxes.append((row["x"], row["y"], row["x"] + row["count_x"] * site["width"],
                      row["y"] + row["count_y"] * site["height"]))
    return boxes
