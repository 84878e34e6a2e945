# GDS merge of a routed DEF with the cells' layouts

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")

# Read the routed design, whose cells come in as LEF abstracts
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"merge: no cell {top} in {def_file}")

# Replace the standard cells' abstracts with their layouts
drawn = set()
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds_file in gds.split(","):
    library = pya.Layout()
    library.read(gds_file)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(gds_file, merge_options)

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
