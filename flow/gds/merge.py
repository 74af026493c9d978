import klayout.db as db

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = gds_files.split()
config.produce_obstructions = False
config.produce_blockages = False
config.produce_regions = False
config.dbu = 0.001

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"merge: no top cell {design} in {def_file}")

# every cell from a layout file, the black-box phy from its pin abstract
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    raise RuntimeError("merge: cells without layout: " + " ".join(sorted(empty)))

# library cells that the design does not use
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        layout.delete_cell_rec(cell.cell_index())

layout.write(output)
print(f"merge: {output} with {layout.cells()} cells")
