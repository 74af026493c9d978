# the final layout with each spare group and the revision id's tie pairs marked, from the spare inventory
# run as: klayout -b -r spares_picture.py -rd def_file=DEF -rd "lefs=LEF ..." -rd inventory=CSV -rd output=PNG
import csv

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
cell_view = view.active_cellview()
layout = cell_view.layout()
top = cell_view.cell

# cell outlines and the signal routes of Metal2 and Metal3, faint behind the marks
colours = {"OUTLINE": 0x808080, "Metal2": 0x2a4a8a, "Metal3": 0x2a6a3a}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    name = info.name if info and info.name else ""
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

# one mark around each group, and one for each tie pair
boxes = {}
with open(inventory) as source:
    rows = [row for row in csv.reader(source) if row and not row[0].startswith("#")]
header = rows[0]
for row in rows[1:]:
    entry = dict(zip(header, row))
    x = float(entry["x_um"])
    y = float(entry["y_um"])
    key = ("revision", entry["group"]) if entry["set"] == "revision" else ("spare", entry["group"])
    box = pya.DBox(x, y, x + 2.0, y + 3.78)
    boxes[key] = boxes[key] + box if key in boxes else box
# a marker lasts only as long as its object
markers = []
for (kind, group), box in boxes.items():
    marker = pya.Marker(view)
    markers.append(marker)
    marker.set(box.enlarged(12.0, 12.0))
    marker.color = 0xd00000 if kind == "spare" else 0x0040ff
    marker.frame_color = marker.color
    marker.dither_pattern = 0
    marker.line_width = 2

view.max_hier()
view.zoom_fit()
view.save_image(output, 600, 600)
print(f"spare picture: {sum(1 for key in boxes if key[0] == 'spare')} groups, "
      f"{sum(1 for key in boxes if key[0] == 'revision')} revision id pairs")
