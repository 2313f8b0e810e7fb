import re
import sys

import klayout.db as db

# SHARED CELLS
# The partition's GDS carries its own copies of the standard cells, the memories' cells and the
# vias, and the merge renames each such copy (sg13g2_inv_1$1). Every copy that equals the cell of
# its name is replaced by that cell, so that the top and the partitions use one library. The two
# memory libraries come from different sources and have cells of the same name that differ, and
# those copies stay apart. A standard cell that differs stops the merge.
path = sys.argv[1]
layout = db.Layout()
layout.read(path)


def base(name):
    return re.sub(r"\$\d+$", "", name)


def signature(cell):
    layers = []
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            layers.append((str(layout.get_info(index)), sorted(str(shape) for shape in shapes.each())))
    children = sorted(f"{base(layout.cell(inst.cell_index).name)} {inst.dcplx_trans} {inst.na} {inst.nb} {inst.da} {inst.db}"
                      for inst in cell.each_inst())
    return layers, children


cells = {cell.name: cell for cell in layout.each_cell()}
copies = [cell for cell in layout.each_cell() if base(cell.name) != cell.name and base(cell.name) in cells]
same = [cell for cell in copies if signature(cell) == signature(cells[base(cell.name)])]
kept = sorted(cell.name for cell in copies if cell not in same)
wrong = [name for name in kept if name.startswith("sg13g2_")]
if wrong:
    raise SystemExit(f"gds: standard cells that differ from the cells of their names: {' '.join(wrong[:10])}")
copies = same
for cell in copies:
    original = cells[base(cell.name)]
    for parent in list(cell.each_parent_inst()):
        instance = parent.child_inst()
        instance.cell_index = original.cell_index()
layout.delete_cells([cell.cell_index() for cell in copies])

layout.write(path)
print(f"gds: {len(copies)} copies of shared cells replaced by the cells of their names, {len(kept)} memory cells kept apart")
