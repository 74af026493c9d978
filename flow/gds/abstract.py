import klayout.db as db

# a layout of a black-box macro from its lef: pin shapes with their labels and the outline; the obstructions only
# bound the stand-in fill below and are left out
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.produce_obstructions = True
config.macro_resolution_mode = 1
config.dbu = 0.001

layout = db.Layout()
layout.read(lef, options)
cell = layout.cell(macro)
if cell is None or cell.is_empty():
    raise RuntimeError(f"abstract: no pins for {macro} in {lef}")


def um(value):
    return int(round(value / layout.dbu))


# the lef reader names its layers, so they are found by number alone
def indexes(layer, datatype):
    return [index for index in layout.layer_indexes()
            if (layout.get_info(index).layer, layout.get_info(index).datatype) == (layer, datatype)]


def region(layer, datatype):
    found = db.Region()
    for index in indexes(layer, datatype):
        found.insert(cell.shapes(index))
    return found


# stand-in fill for the macro's own layout
# a delivered hard macro meets the kit's density rules with fill of its own, which the top's fill leaves alone. The
# abstract carries lattices of filler in its place, at about 44% (the middle of the kit's global ranges) on Activ and
# GatPoly and on each metal that the lef obstructs, 1 um inside the obstructions and 1 um clear of every pin. The
# real layout replaces all of it, and must pass the density deck on its own.
metals = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
pins = db.Region()
for layer in metals:
    pins += region(layer, 0) + region(layer, 2)
obstructed = db.Region()
for layer in metals:
    obstructed += region(layer, 4)


def lattice(area, layer, pitch, boxes):
    grid = area.bbox()
    placed = db.Region()
    placed.merged_semantics = False
    for x in range(grid.left, grid.right, um(pitch)):
        for y in range(grid.bottom, grid.top, um(pitch)):
            placed.insert(db.Box(x, y, x + um(pitch), y + um(pitch)))
    placed = placed.inside(area)
    for target, (left, bottom, right, top) in boxes:
        shapes = db.Region()
        for tile in placed.each():
            origin = tile.bbox().p1
            shapes.insert(db.Box(origin.x + um(left), origin.y + um(bottom), origin.x + um(right), origin.y + um(top)))
        cell.shapes(layout.layer(target, 22)).insert(shapes)
    return placed.count()


for layer, name in metals.items():
    area = region(layer, 4).merged().sized(-um(1.0)) - pins.sized(um(1.0))
    if not area.is_empty():
        count = lattice(area, layer, 4.5, [(layer, (0.75, 0.75, 3.75, 3.75))])
        print(f"abstract: {name} stand-in fill, {count} boxes")
# the poly box covers the activ box with the kit's end cap of 0.18 um, as in the top's fill
area = obstructed.merged().sized(-um(1.0)) - pins.sized(um(1.0))
count = lattice(area, 1, 6.0, [(1, (1.0, 1.0, 5.0, 5.0)), (5, (0.82, 0.82, 5.18, 5.18))])
print(f"abstract: Activ and GatPoly stand-in fill, {count} boxes")

for layer in metals:
    for index in indexes(layer, 4):
        layout.clear_layer(index)
layout.write(output)
print(f"abstract: {macro} to {output}")
