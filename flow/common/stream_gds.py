# =============================================================================
# stream_gds.py : routed DEF merged with the cells' GDS
# =============================================================================
# Run as: klayout -b -r stream_gds.py -rd routed=D -rd top=T -rd gds='G ...'
#         -rd lefs='L ...' -rd layers=TECH.lyt -rd empty='REGEX' -rd out=O
#         [-rd blocks='B ...']
# KLayout hands the -rd values over as globals of this script.

import os
import re
import sys

import pya

# -----------------------------------------------------------------------------
# DEF with the LEF views, under the kit's layer map
# -----------------------------------------------------------------------------
# The LEF files are given with their full paths, since the reader counts a
# relative path from the DEF's folder: it would lose the vias, and a block's
# missing LEF leaves a dummy cell that a mirrored instance misplaces.
technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
for path in config.lef_files:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: no LEF file {path}")
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(routed, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in {routed}")

# The cells' LEF shapes give way to their drawn layout; vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# A hardened block's GDS brings its own copies of the kit's cells, which
# replace those read above instead of adding their shapes a second time.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in globals().get("blocks", "").split():
    layout.read(path, block_options)

# -----------------------------------------------------------------------------
# Cells without layout
# -----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
merged = result.create_cell(top)
merged.copy_tree(top_cell)

allowed = re.compile(empty) if empty else None
errors = 0
for cell in result.each_cell():
    if cell.cell_index() == merged.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"stream_gds: {cell.name} has no layout and stays a black box")
    else:
        print(f"stream_gds: ERROR: {cell.name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.cell_index() != merged.cell_index() and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR: {cell.name} is placed nowhere")
        errors += 1

# -----------------------------------------------------------------------------
# Pins as drawn metal
# -----------------------------------------------------------------------------
# The reader puts the block's pins on the pin datatype alone. The kit's deck
# reads drawn metal only, so each pin shape is drawn too, and the top's wires
# meet metal at the slice's edge.
with open(layers) as handle:
    pin_layers = {(int(layer), int(datatype))
                  for layer, datatype in re.findall(r"M\d+\.PIN : (\d+)/(\d+)", handle.read())}
if not pin_layers:
    sys.exit(f"stream_gds: {layers} maps no pin layer")
copied = 0
for index in result.layer_indexes():
    info = result.get_info(index)
    if (info.layer, info.datatype) not in pin_layers:
        continue
    drawn = result.layer(info.layer, 0)
    for shape in merged.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            merged.shapes(drawn).insert(shape)
            copied += 1
print(f"stream_gds: {copied} pin shapes drawn on their metal")

if errors:
    sys.exit(f"stream_gds: {errors} errors, no GDS written")
result.write(out)
print(f"stream_gds: wrote {out}")
