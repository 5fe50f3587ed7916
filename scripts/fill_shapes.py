# Run as: klayout -zz -r scripts/fill_shapes.py -rd gds=FILLED.gds -rd top=NAME -rd shapes=OUT.txt

import re
import sys
from collections import Counter

import klayout.db as db

metal_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the status given as a number.
def fail(message):
    print(f"FAIL fill shapes: {message}", flush=True)
    sys.exit(1)


layout = db.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {gds}")

# fill cells, one square each
fill_name = re.compile(rf"^{re.escape(top)}_fill_(\w+?)_[0-9]+$")
fill_cells = {}
for cell in layout.each_cell():
    match = fill_name.match(cell.name)
    if not match or match.group(1) not in metal_layers:
        continue
    boxes = [shape.box for index in layout.layer_indexes() for shape in cell.shapes(index).each()]
    if len(boxes) != 1 or cell.child_cells() != 0:
        fail(f"{cell.name} holds {len(boxes)} shapes and {cell.child_cells()} cells, not one square")
    parents = [layout.cell(index).name for index in cell.each_parent_cell()]
    if parents != [top]:
        fail(f"{cell.name} is placed in {parents}, not only in {top}")
    fill_cells[cell.cell_index()] = (match.group(1), boxes[0])
if not fill_cells:
    fail(f"no metal fill cells named {top}_fill_<layer>_<n> in {gds}")

# every placed square, in microns
counts = Counter()
with open(shapes, "w") as out:
    out.write("units um\n")
    for instance in top_cell.each_inst():
        if instance.cell_index not in fill_cells:
            continue
        if instance.is_complex():
            fail(f"{instance.cell.name} placed with a rotation or magnification off the grid")
        layer, box = fill_cells[instance.cell_index]
        for trans in instance.cell_inst.each_trans():
            square = box.transformed(trans).to_dtype(layout.dbu)
            out.write(f"{layer} {square.left:.4f} {square.bottom:.4f} {square.right:.4f} {square.top:.4f}\n")
            counts[layer] += 1

for layer in metal_layers:
    print(f"fill shapes: {layer} {counts[layer]}")
print(f"fill shapes: total {sum(counts.values())}")
missing = [layer for layer in metal_layers if counts[layer] == 0]
if missing:
    fail(f"no fill on {' '.join(missing)}")
