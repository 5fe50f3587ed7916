# Run as: klayout -zz -r scripts/check_topmetal2.py -rd gds=LAYOUT
# TopMetal2 belongs to the chip, so the block's layout must hold no shape on it, in any cell.

import sys

import klayout.db as db

TOPMETAL2 = 134

try:
    layout = db.Layout()
    layout.read(gds)
except Exception as error:
    print(f"FAIL topmetal2: cannot read the layout ({error})")
    sys.exit(1)

if len(layout.top_cells()) != 1:
    print(f"FAIL topmetal2: {len(layout.top_cells())} top cells, expected one")
    sys.exit(1)
top = layout.top_cell()

found = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer == TOPMETAL2:
        found += sum(1 for _ in top.begin_shapes_rec(index))
if found:
    print(f"FAIL topmetal2: {found} shapes on layer {TOPMETAL2} in {top.name}")
    sys.exit(1)
print(f"PASS topmetal2: no shape on layer {TOPMETAL2} in {top.name}")
