# Run as: klayout -zz -r scripts/check_base_layers.py -rd release=RELEASE.gds -rd eco=ECO.gds -rd top=NAME
#         [-rd threads=4]

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only change may alter these layers, in every datatype. Every other layer is a base layer.
INTERCONNECT = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
    67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the status given as a number.
def fail(message):
    print(f"FAIL base layers: {message}", flush=True)
    sys.exit(1)


def option(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no -rd {name}=... given")
    return value


release_path = option("release")
eco_path = option("eco")
top_name = option("top")
thread_text = option("threads", "4")
if not re.fullmatch(r"[1-9][0-9]*", str(thread_text)):
    fail(f"threads={thread_text} is not a positive number")
thread_count = int(thread_text)

# layer names from the kit's layer properties
layer_map = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
try:
    properties = ElementTree.parse(layer_map).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer map {layer_map} ({error})")
names = {}
for entry in properties.iter("properties"):
    source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
    name = (entry.findtext("name") or "").split(".")[0].strip()
    if source and name:
        names.setdefault(int(source.group(1)), name)
for number, name in INTERCONNECT.items():
    if names.get(number) != name:
        fail(f"layer {number} is {names.get(number, 'missing')} in {layer_map}, expected {name}")

# layouts
layouts = []
for path in (release_path, eco_path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path} ({error})")
    top_cell = layout.cell(top_name)
    if top_cell is None:
        fail(f"no cell {top_name} in {path}")
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells in {path}, expected {top_name} alone")
    layouts.append((layout, top_cell))
(release, release_top), (eco, eco_top) = layouts
if abs(release.dbu - eco.dbu) > 1e-12:
    fail(f"database units differ, {release.dbu} um in {release_path} and {eco.dbu} um in {eco_path}")

pairs = sorted({(info.layer, info.datatype) for layout, _ in layouts
                for info in (layout.get_info(index) for index in layout.layer_indexes())})
unnamed = sorted({number for number, _ in pairs if number not in names})


def label(number, datatype):
    return f"{names.get(number, f'layer{number}')}/{datatype}"


# Deep mode compares each cell once and ran on this block in less time than tiles on four threads, although its
# boolean used one thread. Only the XOR is flattened, so that its area is exact where shapes of different cells overlap.
store = db.DeepShapeStore()
store.threads = thread_count
differences = []
start = time.time()
for number, datatype in pairs:
    info = db.LayerInfo(number, datatype)
    before = db.Region(release_top.begin_shapes_rec(release.layer(info)), store)
    after = db.Region(eco_top.begin_shapes_rec(eco.layer(info)), store)
    difference = before ^ after
    if difference.is_empty():
        differences.append(None)
        continue
    difference.flatten()
    differences.append((difference.area(), difference.bbox()))
seconds = time.time() - start
print(f"base layers: {len(pairs)} layer/datatype pairs of {top_name} compared in deep mode in {seconds:.0f} s")
if unnamed:
    print(f"base layers: layers {', '.join(map(str, unnamed))} have no name in the kit's layer map "
          f"and are compared as base layers")

# results
changed_base = []
changed_interconnect = []
for (number, datatype), difference in zip(pairs, differences):
    if difference is None:
        continue
    area, box = difference
    kind = "interconnect" if number in INTERCONNECT else "base"
    where = box.to_dtype(release.dbu)
    print(f"{label(number, datatype)} ({number}/{datatype}, {kind}): XOR {area * release.dbu ** 2:.6f} um2 "
          f"within ({where.left:.3f},{where.bottom:.3f};{where.right:.3f},{where.top:.3f})")
    (changed_interconnect if kind == "interconnect" else changed_base).append(label(number, datatype))

print(f"changed interconnect layers: {', '.join(changed_interconnect) or 'none'}")
if changed_base:
    fail(f"{', '.join(changed_base)} changed between {release_path} and {eco_path}")
print(f"PASS base layers: no base layer changed in {eco_path}, "
      f"{len(changed_interconnect)} interconnect layer/datatype pairs changed")
