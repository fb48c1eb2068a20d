import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SHOWN = 20


def fail(message):
    print(f"FAIL TopMetal2 spacing: {message}")
    sys.exit(1)


# A DEF is read with the cells' and macros' LEF and the flow's layer map, so that its TopMetal2 lands on the
# layer of the GDS.
def read_layout(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        config = db.LEFDEFReaderConfiguration()
        config.lef_files = os.environ["LEF_FILES"].split()
        config.map_file = os.environ["LAYER_MAP"]
        config.read_lef_with_def = False
        options.lefdef_config = config
    layout.read(path, options)
    return layout


def main():
    if len(sys.argv) != 2:
        fail("usage: tm2_spacing.py LAYOUT.gds|LAYOUT.def")
    layout = read_layout(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{sys.argv[1]} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    layer = layout.find_layer(*TOP_METAL2)
    if layer is None:
        fail(f"{sys.argv[1]} has no TopMetal2 layer {TOP_METAL2[0]}/{TOP_METAL2[1]}")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"{sys.argv[1]} has no TopMetal2 shapes")

    # WIDE LINES
    # Shrinking by just over half the width and growing back keeps exactly the parts wider than 5 um.
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal

    # SPACING
    # Facing TopMetal2 edges closer than 5 um that overlap by more than 50 um when projected onto each
    # other, notches included, kept where one of the two edges bounds a wide part. A separation check of
    # the wide parts against all of TopMetal2 would miss two wide lines, since each shields the other's copy.
    close = metal.space_check(int(round(SPACE_UM / dbu)), metrics=db.Metrics.Projection,
                              min_projection=int(round(RUN_UM / dbu)) + 1)
    pairs = []
    for pair in close.each():
        for edge in (pair.first, pair.second):
            centre = edge.bbox().center()
            probe = db.Region(db.Box(centre.x - 2, centre.y - 2, centre.x + 2, centre.y + 2))
            if not probe.interacting(wide).is_empty():
                pairs.append(pair)
                break

    print(f"{top.name}: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDE_UM:g} um, "
          f"{close.count()} close runs over {RUN_UM:g} um")
    for pair in pairs[:SHOWN]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.3f} um apart over {box.width() * dbu:.1f} x {box.height() * dbu:.1f} um "
              f"at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")
    if pairs:
        fail(f"{len(pairs)} places where a line wider than {WIDE_UM:g} um runs within {SPACE_UM:g} um of "
             f"another for over {RUN_UM:g} um")
    print(f"PASS TopMetal2 spacing: no line wider than {WIDE_UM:g} um runs within {SPACE_UM:g} um of another "
          f"for over {RUN_UM:g} um")


main()
