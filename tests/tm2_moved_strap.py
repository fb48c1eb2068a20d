import os
import sys

import klayout.db as db

SHIFT_UM = 13.0

if len(sys.argv) != 3:
    print("usage: tm2_moved_strap.py LAYOUT.gds|LAYOUT.def COPY.gds")
    sys.exit(1)

layout = db.Layout()
options = db.LoadLayoutOptions()
if sys.argv[1].endswith(".def"):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = os.environ["LEF_FILES"].split()
    config.map_file = os.environ["LAYER_MAP"]
    config.read_lef_with_def = False
    options.lefdef_config = config
layout.read(sys.argv[1], options)
top = layout.top_cell()
layer = layout.find_layer(134, 0)

# The longest TopMetal2 strap nearest the middle of the block moves up, to 4 um from its upper neighbour
# (the straps stand 17 um apart).
middle = top.bbox().center().y
straps = list(top.shapes(layer).each())
longest = max(shape.bbox().width() for shape in straps)
strap = min((shape for shape in straps if shape.bbox().width() == longest),
            key=lambda shape: abs(shape.bbox().center().y - middle))
before = strap.bbox()
strap.transform(db.Trans(0, int(round(SHIFT_UM / layout.dbu))))

layout.write(sys.argv[2])
print(f"moved the TopMetal2 strap at {before} up by {SHIFT_UM:g} um into {sys.argv[2]}")
