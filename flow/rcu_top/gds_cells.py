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
tops = [layout.cell(index).name for index in layout.each_top_cell()]
if len(tops) != 1:
    raise SystemExit(f"gds: {path} has {len(tops)} top cells ({' '.join(sorted(tops)[:5])}), not one")
block = layout.cell(tops[0])


def base(name):
    return re.sub(r"\$\d+$", "", name)


# A cell is compared only after its children, and a child counts by the cell that takes its place.
# A parent whose children's names match but whose children differ stays apart, because joining it
# would swap its subtree for the other library's and leave its own children without a parent.
cells = {cell.name: cell for cell in layout.each_cell()}
replacement = {}
kept = []


def signature(cell):
    layers = []
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            layers.append((str(layout.get_info(index)), sorted(str(shape) for shape in shapes.each())))
    children = sorted(f"{replacement[inst.cell_index]} {inst.dcplx_trans} {inst.na} {inst.nb} "
                      f"{inst.da} {inst.db}" for inst in cell.each_inst())
    return layers, children


def resolve(index):
    if index in replacement:
        return replacement[index]
    cell = layout.cell(index)
    for child in cell.each_child_cell():
        resolve(child)
    replacement[index] = index
    original = cells.get(base(cell.name))
    if original is not None and original.cell_index() != index:
        target = resolve(original.cell_index())
        if signature(cell) == signature(original):
            replacement[index] = target
        else:
            kept.append(cell.name)
    return replacement[index]


resolve(block.cell_index())
replacement = {index: target for index, target in replacement.items() if index != target}

wrong = [name for name in kept if name.startswith("sg13g2_")]
if wrong:
    raise SystemExit(f"gds: standard cells that differ from the cells of their names: "
                     f"{' '.join(sorted(wrong)[:10])}")

for index, original in replacement.items():
    for parent in list(layout.cell(index).each_parent_inst()):
        parent.child_inst().cell_index = original

# UNREFERENCED CELLS
# The replaced copies are now top cells. Each top cell other than the block goes with every cell
# below it that nothing else uses.
before = len(list(layout.each_cell()))
strays = [index for index in layout.each_top_cell() if index != block.cell_index()]
for index in strays:
    layout.prune_cell(index, -1)
tops = [layout.cell(index).name for index in layout.each_top_cell()]
if tops != [block.name]:
    raise SystemExit(f"gds: top cells after the merge: {' '.join(sorted(tops)[:5])}, not {block.name} alone")

layout.write(path)
print(f"gds: {len(replacement)} copies of shared cells replaced by the cells of their names, "
      f"{len(kept)} memory cells kept apart")
remaining = len(list(layout.each_cell()))
print(f"gds: {before - remaining} unreferenced cells deleted, top cell {block.name}, {remaining} cells")
