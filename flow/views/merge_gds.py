import re
import shutil
import sys

import klayout.db as db

routed_file, merged_file, *macro_files = sys.argv[1:]
# Placeholder cells of the SRAM views, which hold no shapes in the kit's own GDS either.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def drawn(layout, cell):
    """Whether the cell or any cell below it holds a shape."""
    return any(any(not layout.cell(index).shapes(layer).is_empty() for layer in layout.layer_indexes())
               for index in [cell.cell_index()] + list(cell.called_cells()))


def differing_layers(layout, cell, macro):
    """Layers on which the cell's geometry, flattened, differs from the macro's own GDS."""
    store = db.DeepShapeStore()
    infos = {str(layout.get_info(index)): index for index in layout.layer_indexes()}
    kit = {str(macro.get_info(index)): index for index in macro.layer_indexes()}
    found = []
    for name in sorted(set(infos) | set(kit)):
        ours = db.Region(cell.begin_shapes_rec(infos[name]), store) if name in infos else db.Region()
        theirs = db.Region(macro.top_cell().begin_shapes_rec(kit[name]), store) if name in kit else db.Region()
        if not (ours ^ theirs).is_empty():
            found.append(name)
    return found


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        print(f"FAIL GDS: {path} has {len(layout.top_cells())} top cells")
        sys.exit(1)
    return layout


layout = read(routed_file)
macros = {}
for macro_file in macro_files:
    macro = read(macro_file)
    macros[macro.top_cell().name] = (macro_file, macro)

# MACROS
# Each SRAM's cell must hold the geometry of the kit's GDS of that macro. The flow's GDS step merges them already, and
# the cells that the macros share then hold their shapes once for each macro, on top of each other. An empty cell is
# filled from the kit's GDS here, and any other content fails.
missing = []
for name, (macro_file, macro) in macros.items():
    cell = layout.cell(name)
    if cell is None:
        print(f"FAIL GDS: the layout places no {name}")
        sys.exit(1)
    if not drawn(layout, cell):
        print(f"{name}: empty, to be filled from {macro_file}")
        missing.append(macro_file)
        continue
    differing = differing_layers(layout, cell, macro)
    if differing:
        print(f"FAIL GDS: {name} differs from {macro_file} on layers {' '.join(differing)}")
        sys.exit(1)
    print(f"{name}: merged, geometry equal to {macro_file} on every layer")

if not missing:
    shutil.copyfile(routed_file, merged_file)
    print(f"GDS: the SRAM layouts are in the flow's GDS, copied to {merged_file}")
else:
    # Macros share their bit cells, so a cell read again replaces the earlier copy rather than adding to it.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for macro_file in missing:
        layout.read(macro_file, options)
    layout.write(merged_file)

# CHECK
# In the written file every macro equals its kit GDS, and every placed cell holds shapes, but for the placeholders.
merged = read(merged_file)
for name, (macro_file, macro) in macros.items():
    if macro_file in missing:
        differing = differing_layers(merged, merged.cell(name), macro)
        if differing:
            print(f"FAIL GDS: {name} still differs from {macro_file} on layers {' '.join(differing)}")
            sys.exit(1)
        print(f"{name}: filled, geometry equal to {macro_file} on every layer")
top = merged.top_cell()
empty = [merged.cell(index).name for index in [top.cell_index()] + list(top.called_cells())
         if not allowed_empty.fullmatch(merged.cell(index).name) and not drawn(merged, merged.cell(index))]
if empty:
    print(f"FAIL GDS: {len(empty)} placed cells without shapes in {merged_file}: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)
print(f"GDS: {merged_file} has {merged.cells()} cells under {top.name}, every placed cell drawn")
