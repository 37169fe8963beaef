# GDS stream of a routed block

import sys

import pya

# Read the routed DEF with the kit's layer map, and the cells' layouts from
# their GDS files
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = cells.split()
pin_datatype = config.pins_datatype
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
print(f"gds: read {len(list(layout.each_cell()))} cells")

top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# Keep macros without a layout as empty cells, since their LEF shapes are only
# an abstract
for name in empty.split():
    cell = layout.cell(name)
    if cell is not None:
        cell.clear_shapes()
        print(f"gds: {name} left empty")

# Every other cell must have a layout
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top_cell.cell_index() and cell.name not in empty.split() and cell.is_empty()]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Copy the pin shapes to the drawn datatype, so that the wires of the level
# above meet real metal at the block's edge
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top_cell.shapes(index)
    top_cell.shapes(drawn).insert(shapes)
    copied += shapes.size()
print(f"gds: {copied} pin shapes copied to the drawn layers")

texts = sum(1 for index in layout.layer_indexes() for shape in top_cell.shapes(index).each() if shape.is_text())
print(f"gds: {texts} pin labels")

layout.write(out)
print(f"gds: wrote {out}")
