# Run as: klayout -zz -r flow/gds.py -rd design_def=LAYOUT.def -rd gds=OUT.gds -rd top=NAME
#   [-rd keep_out=KEEP_OUT.txt]

import os
import sys
import time

import klayout.db as db


# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the status given as a number.
def fail(message):
    print(message, flush=True)
    sys.exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macro_masters = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# cell layouts
# Every LEF macro of the DEF is replaced by its layout, found through the macro's FOREIGN name.
cell_layouts = []
for path in [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
        [os.path.join(sram, "gds", master + ".gds") for master in macro_masters]:
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)

# merge
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
    [os.path.join(sram, "lef", master + ".lef") for master in macro_masters]
config.macro_layouts = cell_layouts
config.read_lef_with_def = False

layout = db.Layout()
layout.read(design_def, options)
if len(layout.top_cells()) != 1:
    fail(f"gds: {len(layout.top_cells())} top cells after the merge")
top_cell = layout.top_cell()
top_cell.name = top
print(f"gds: merged, {time.process_time():.0f} s", flush=True)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top_cell.cell_index()]
abstract = [name for name in empty if name.startswith("sg13g2_") or name in macro_masters]
if abstract:
    fail(f"gds: no layout for {len(abstract)} cells, such as {abstract[0]}")

dbu = layout.dbu
die = top_cell.bbox()

# wires of the nets that the fill keeps away from
# The DEF is read a second time with net names on its wires, so that the merged layout carries no properties.
metal_stack = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]
kept_wires = {number: db.Region() for _, number in metal_stack}
kept_out = {number: db.Region() for _, number in metal_stack}
if "keep_out" in globals():
    distances = {}
    kept_nets = set()
    with open(keep_out) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] in ("distance", "adjacent_distance") and len(fields) == 2:
                distances[fields[0]] = int(round(float(fields[1]) / dbu))
            elif fields[0] == "net" and len(fields) == 3:
                kept_nets.add(fields[1])
            else:
                fail(f"gds: line {number} of {keep_out} not understood: {line.strip()[:100]}")
    if len(distances) != 2:
        fail(f"gds: {keep_out} gives no distance or no adjacent_distance")
    config.net_property_name = "net"
    net_layout = db.Layout()
    net_layout.read(design_def, options)
    config.net_property_name = None
    net_top = net_layout.top_cell()
    found = set()
    for index in net_layout.layer_indexes():
        info = net_layout.get_info(index)
        if info.datatype != 0 or info.layer not in kept_wires:
            continue
        for shape in net_top.shapes(index).each():
            name = shape.property("net") if shape.prop_id else None
            if name in kept_nets:
                kept_wires[info.layer].insert(shape.polygon)
                found.add(name)
    if kept_nets - found:
        missing = sorted(kept_nets - found)
        fail(f"gds: {len(missing)} nets of {keep_out} have no wires in {design_def}, such as {missing[0]}")

    # A wire also gains capacitance from fill right above and below it, so the layers next to each wire's own
    # layer are kept clear of it too, at a smaller distance.
    for number in kept_wires:
        kept_wires[number].merge()
    for position, (name, number) in enumerate(metal_stack):
        kept_out[number] = kept_wires[number].sized(distances["distance"])
        for _, other in metal_stack[max(position - 1, 0):position] + metal_stack[position + 1:position + 2]:
            kept_out[number] += kept_wires[other].sized(distances["adjacent_distance"])
        kept_out[number].merge()
        print(f"gds: {name} fill kept {distances['distance'] * dbu:.2f} um from {kept_wires[number].count()} wires "
              f"of {len(kept_nets)} nets, {distances['adjacent_distance'] * dbu:.2f} um from theirs on the layers next "
              f"to it", flush=True)


def layer(number, datatype):
    return layout.layer(number, datatype)


def shapes_near(number, datatypes, box):
    """Shapes of a layer number and some of its datatypes that touch the box, in every cell."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype in datatypes:
            region.insert(top_cell.begin_shapes_rec_touching(index, box))
    return region


# cell outlines
# Standard cells and macros are kept clear of Activ and GatPoly fill as a whole, so no fill comes near their wells,
# diffusions or gates. The macros block Metal1 to Metal4, and fill inside them would count as a short.
library_cells = {cell.name for cell_layout in cell_layouts for cell in cell_layout.each_cell()}
cell_outlines = db.Region()
macro_outlines = db.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name in library_cells:
        cell_outlines.insert(instance.bbox())
    if name in macro_masters:
        macro_outlines.insert(instance.bbox())
cell_outlines.merge()
outlines = {"cells": cell_outlines, "macros": macro_outlines, "none": db.Region()}


# fill patterns, from the kit's fill rules: shape sizes, pitch and clearance to drawn shapes, in um
# Metal takes large squares first and small ones in what they leave, to reach the density minimum in narrow gaps.
fills = [
    # name, layer, shapes as (width, height, pitch x, pitch y), clearance, outlines kept clear
    ("Activ", 1, [(3.4, 3.4, 5.0, 5.0)], 1.1, "cells"),
    ("GatPoly", 5, [(5.0, 1.4, 10.0, 2.5)], 1.1, "cells"),
    ("Metal1", 8, [(1.6, 1.6, 2.02, 2.02), (1.0, 1.0, 1.42, 1.42)], 0.42, "macros"),
    ("Metal2", 10, [(1.6, 1.6, 2.02, 2.02), (1.0, 1.0, 1.42, 1.42)], 0.42, "macros"),
    ("Metal3", 30, [(1.6, 1.6, 2.02, 2.02), (1.0, 1.0, 1.42, 1.42)], 0.42, "macros"),
    ("Metal4", 50, [(1.6, 1.6, 2.02, 2.02), (1.0, 1.0, 1.42, 1.42)], 0.42, "macros"),
    ("Metal5", 67, [(1.6, 1.6, 2.02, 2.02), (1.0, 1.0, 1.42, 1.42)], 0.42, "none"),
    ("TopMetal1", 126, [(5.0, 10.0, 8.05, 13.05)], 3.0, "none"),
]

# Every drawn front-end shape lies inside a cell outline, so Activ and GatPoly fill only need to keep off the outlines
# and off each other.
front_end_fill = [1, 5]
drawn = (0, 2, 4)

# fill in tiles
tile = int(100.0 / dbu)
margin = int(5.0 / dbu)
tiles = [db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
         for x in range(die.left, die.right, tile) for y in range(die.bottom, die.top, tile)]
origin = db.Point(die.left, die.bottom)
for name, number, shapes, clearance, kept_clear in fills:
    patterns = []
    for index, (width, height, pitch_x, pitch_y) in enumerate(shapes):
        fill_cell = layout.create_cell(f"{top}_fill_{name}_{index}")
        fill_cell.shapes(layer(number, 22)).insert(db.DBox(0, 0, width, height))
        footprint = db.DBox(-(pitch_x - width) / 2, -(pitch_y - height) / 2, width + (pitch_x - width) / 2,
                            height + (pitch_y - height) / 2).to_itype(dbu)
        patterns.append((fill_cell.cell_index(), footprint))
    spacing = int(clearance / dbu)
    for box in tiles:
        search = box.enlarged(margin, margin)
        free = db.Region(box) - (outlines[kept_clear] & db.Region(search)).sized(spacing)
        if free.is_empty():
            continue
        if number in front_end_fill:
            blocked = db.Region()
            for other in front_end_fill:
                if other != number:
                    blocked += shapes_near(other, (22,), search)
        else:
            blocked = shapes_near(number, drawn, search)
        free -= blocked.sized(spacing)
        if number in kept_out and not kept_out[number].is_empty():
            free -= kept_out[number] & db.Region(box)
        # The small squares find their own origin in each leftover piece.
        for index, (cell_index, footprint) in enumerate(patterns):
            left = db.Region()
            top_cell.fill_region(free, cell_index, footprint, origin if index == 0 else None, left, db.Vector(), None)
            free = left
    print(f"gds: {name} fill, {time.process_time():.0f} s", flush=True)

# densities over the die, fill included
die_area = die.area()
for name, number, *rest in fills:
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype in (0, 22):
            region.insert(top_cell.begin_shapes_rec(index))
    print(f"gds: {name} density {100 * region.merged().area() / die_area:.1f}%")

layout.write(gds)
print(f"gds: wrote {gds}")
