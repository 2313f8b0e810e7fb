import os
import re
import sys

import klayout.db as db

# INPUTS
# Paths come from make as -rd variables: def, lyt, lefs, gds (lists separated by spaces) and out.
def_file = globals()["def"]
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options.dup()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(lyt), config.map_file)

# The cells and memories are taken from their own GDS files in place of their LEF views.
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.abspath(path) for path in gds.split()]

# LAYOUT
layout = db.Layout()
layout.read(def_file, options)
with open(def_file) as stream:
    design = next((line.split()[1] for line in stream if line.startswith("DESIGN ")), None)
top = layout.cell(design) if design else None
# KLayout ends with status 0 on a SystemExit that carries a message, so the status is given alone.
if top is None:
    print(f"gds: no cell for the design {design} of {def_file}", file=sys.stderr)
    sys.exit(1)

# UNREFERENCED CELLS
# A cell of the layout files that the design does not use stays as a top cell of its own. Each
# goes with every cell below it that the design does not reference.
strays = [index for index in layout.each_top_cell() if index != top.cell_index()]
for index in strays:
    layout.prune_cell(index, -1)
print(f"gds: {len(strays)} unreferenced top cells deleted")

# CELLS WITHOUT LAYOUT
# The memories' layouts hold a few empty placeholder cells of their bit-cell kit, and nothing else
# may stay empty.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not placeholder.match(cell.name)]
if empty:
    print(f"gds: cells without layout: {' '.join(sorted(empty)[:10])}", file=sys.stderr)
    sys.exit(1)

# PIN LABELS
# The layout extractor takes a port only from a label on a metal's pin datatype (2). The DEF's
# pin names arrive on the text datatype (25), so each label is copied to the pin datatype.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 25:
        continue
    target = layout.layer(info.layer, 2)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        top.shapes(target).insert(shape.text)
        copied += 1
print(f"gds: {copied} pin labels copied to the pin datatype")

tops = [layout.cell(index).name for index in layout.each_top_cell()]
if tops != [design]:
    print(f"gds: top cells {' '.join(sorted(tops)[:5])}, not {design} alone", file=sys.stderr)
    sys.exit(1)

layout.write(out)
print(f"gds: wrote {out}, top cell {design}, {len(list(layout.each_cell()))} cells")
