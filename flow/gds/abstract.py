import klayout.db as db

# a layout of a black-box macro from its lef: pin shapes with their labels and the outline, no obstructions
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.produce_obstructions = False
config.macro_resolution_mode = 1
config.dbu = 0.001

layout = db.Layout()
layout.read(lef, options)
cell = layout.cell(macro)
if cell is None or cell.is_empty():
    raise RuntimeError(f"abstract: no pins for {macro} in {lef}")
layout.write(output)
print(f"abstract: {macro} to {output}")
