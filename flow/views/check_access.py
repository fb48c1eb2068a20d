import csv
import os
import sys

import klayout.db as db

gds_file, pin_file = sys.argv[1:3]
# GROW widens every channel by that many um, and only the fault target sets it.
grow = float(os.environ.get("GROW", "0"))

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu

# LAYERS
# Drawing datatypes of the kit's layer map, read from the flow's map file.
numbers = {}
with open(os.environ["LAYER_MAP"]) as layer_map:
    for line in layer_map:
        words = line.split()
        if len(words) == 4 and words[1].startswith("NET"):
            numbers[words[0]] = (int(words[2]), int(words[3]))


def box(x0, y0, x1, y1):
    return db.Box(round(float(x0) / dbu), round(float(y0) / dbu), round(float(x1) / dbu), round(float(y1) / dbu))


with open(pin_file) as table:
    pins = list(csv.DictReader(table))
if not pins:
    print("FAIL pin access: no pins in", pin_file)
    sys.exit(1)

# CHANNELS
# Metal inside a channel must belong to the pin: every merged shape there has to touch the pin itself. Only the shapes
# that reach into some channel are read and merged.
channels = {}
for pin in pins:
    channel = box(pin["channel_x0"], pin["channel_y0"], pin["channel_x1"], pin["channel_y1"])
    pin["channel"] = channel.enlarged(round(grow / dbu), round(grow / dbu))
    channels.setdefault(pin["layer"], db.Region()).insert(pin["channel"])

metal = {}
faults = []
for layer, area in channels.items():
    if layer not in numbers:
        faults.append(f"layer {layer} is not in the layer map")
        continue
    index = layout.find_layer(*numbers[layer])
    if index is None:
        metal[layer] = db.Region()
        continue
    shapes = db.RecursiveShapeIterator(layout, top, index, area, True)
    metal[layer] = db.Region(shapes).merged()

for pin in pins:
    layer = pin["layer"]
    if layer not in metal:
        continue
    channel = pin["channel"]
    own = db.Region(box(pin["x0"], pin["y0"], pin["x1"], pin["y1"]))
    inside = metal[layer] & db.Region(channel)
    if (inside & own).is_empty():
        faults.append(f"{pin['pin']}: no {layer} metal at the pin")
    foreign = inside.not_interacting(own)
    for polygon in foreign.each():
        found = polygon.bbox()
        faults.append(f"{pin['pin']}: {layer} metal of another net in its channel at "
                      f"({found.left * dbu:.3f} {found.bottom * dbu:.3f} {found.right * dbu:.3f} {found.top * dbu:.3f})")

for fault in faults[:20]:
    print(" ", fault)
if faults:
    print(f"FAIL pin access: {len(faults)} faults in the channels of {len(pins)} pin shapes")
    sys.exit(1)
print(f"pin access: {len(pins)} pin shapes, each channel to the edge holds only the pin's own metal")
