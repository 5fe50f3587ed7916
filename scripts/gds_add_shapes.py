# Run as: klayout -zz -r scripts/gds_add_shapes.py -rd gds=IN.gds -rd top=NAME -rd shapes=SHAPES.gds.txt -rd out=OUT.gds

import sys

import klayout.db as db


# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the status given as a number.
def fail(message):
    print(f"FAIL add shapes: {message}", flush=True)
    sys.exit(1)


layout = db.Layout()
extra = db.Layout()
for target, path in ((layout, gds), (extra, shapes)):
    try:
        target.read(path)
    except Exception as error:
        fail(f"cannot read {path} ({error})")
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {gds}")
if len(extra.top_cells()) != 1:
    fail(f"{len(extra.top_cells())} top cells in {shapes}, expected one")
if abs(layout.dbu - extra.dbu) > 1e-12:
    fail(f"database units differ, {layout.dbu} um in {gds} and {extra.dbu} um in {shapes}")

# shapes of the extra top cell, on the same layer and datatype
added = []
for index in extra.layer_indexes():
    info = extra.get_info(index)
    count = extra.top_cell().shapes(index).size()
    if count:
        top_cell.shapes(layout.layer(info)).insert(extra.top_cell().shapes(index))
        added.append(f"{count} on {info.layer}/{info.datatype}")
if not added:
    fail(f"no shapes in the top cell of {shapes}")

layout.write(out)
print(f"add shapes: {', '.join(added)} added to {top} in {out}")
