# GDS merge of the routed top with the cells' and the partition's layouts

import os

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")

# Read the routed design, whose cells and partitions come in as LEF abstracts
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"merge: no cell {top} in {def_file}")
abstracts = {layout.cell(index).name for index in top_cell.called_cells()}

# Replace the standard cells' abstracts with their layouts
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for gds_file in gds.split(","):
    library = pya.Layout()
    library.read(gds_file)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(gds_file, merge_options)

# Replace each partition's abstract with its own layout
# The partition's via cells are renamed first, because the top's DEF has vias of the same names whose
# shapes can differ. Cells and macros keep their names, since both levels take them from the same views.
for block_file in blocks.split(","):
    block = pya.Layout()
    block.read(block_file)
    if len(block.top_cells()) != 1:
        raise RuntimeError(f"merge: {block_file} has {len(block.top_cells())} top cells, where one is needed")
    block_top = block.top_cell()
    if block_top.name not in abstracts:
        raise RuntimeError(f"merge: {block_file} holds {block_top.name}, which the top does not place")
    if abs(block.dbu - layout.dbu) > 1e-9:
        raise RuntimeError(f"merge: {block_file} has a unit of {block.dbu} um, the top {layout.dbu} um")
    renamed = 0
    for cell in block.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{block_top.name}_{cell.name}"
            drawn.add(cell.name)
            renamed += 1
    block_copy = f"{out}.{block_top.name}.gds"
    block.write(block_copy)
    layout.read(block_copy, merge_options)
    os.remove(block_copy)
    drawn.add(block_top.name)
    print(f"merge: {block_top.name} from {block_file}, {renamed} via cells renamed")

# Name the cells that keep their abstract, which are the SRAMs without a layout
used = {layout.cell(index).name for index in top_cell.called_cells()}
abstract = sorted(name for name in used if name not in drawn and not name.startswith("VIA"))
for name in abstract:
    print(f"merge: {name} has no layout and keeps its LEF abstract")

# Write the design's own tree
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
result.write(out)
print(f"merge: wrote {out}, {result.cells()} cells")
