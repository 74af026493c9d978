import klayout.db as db

# metal, activ and poly fill in lattices of boxes, kept clear of every drawn shape by the kit's spacings
layout = db.Layout()
layout.read(input_gds)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"fill: no top cell {design}")
black_box_names = set(black_boxes.split())
margin = float(ring_margin)
memory_prefix = "RM_IHPSG13_"
ring_prefixes = ("sg13g2_IOPad", "sg13g2_Corner", "bondpad_")
seal_prefix = "sealring"


def um(value):
    return int(round(value / layout.dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def outlines(test):
    region = db.Region()
    for instance in top.each_inst():
        if test(instance.cell.name):
            region.insert(instance.bbox())
    return region


# the fill stays inside the seal ring and off the pads, the black boxes and, below metal5, the memories; the
# fillers between pads take metal fill like the core
seal = shapes(39, 0).merged()
die = top.bbox()
inner = seal.holes() if not seal.is_empty() else db.Region(die)
inner = inner.sized(-um(margin))
black = outlines(lambda name: name in black_box_names)
ring = outlines(lambda name: name.startswith(ring_prefixes))
memories = outlines(lambda name: name.startswith(memory_prefix))
cells = outlines(lambda name: not name.startswith((memory_prefix, seal_prefix)) and name not in black_box_names)


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for layer, datatype, box in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.Box(*[um(value) for value in box]))
    return cell


def lattice(name, region, boxes, pitch_x, pitch_y, leftover=None, margin=0.0):
    cell = fill_cell(name, boxes)
    footprint = cell.bbox()
    before = top.child_instances()
    # one raster over the die holds each box at its own offset within the pitch, so metal1 boxes stay between the
    # rails. A raster fitted to each polygon packed more boxes, but put boxes of neighbouring polygons under the
    # kit's 0.42 um filler spacing (MxFil.b).
    top.fill_region(region, cell.cell_index(), footprint, db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                    footprint.p1, leftover, db.Vector(um(margin), um(margin)), None)
    return top.child_instances() - before


# metals: spacing to drawn metal, box width and height, pitch (um), whether the routes run along x, and whether
# 2 um squares go into the gaps ahead of the strips
# metal1 boxes sit midway between the rails on the row pitch, so they also fill the rows between cells
metals = [
    ("Metal1", 8, 0.6, 2.6, 2.0, 3.4, 3.78, True, False),
    ("Metal2", 10, 0.5, 3.0, 3.0, 3.6, 3.6, False, True),
    ("Metal3", 30, 0.5, 3.2, 3.2, 4.8, 4.8, True, True),
    ("Metal4", 50, 0.5, 3.2, 3.2, 4.8, 4.8, False, True),
    ("Metal5", 67, 0.5, 3.2, 3.2, 4.8, 4.8, True, True),
    ("TopMetal1", 126, 3.2, 8.0, 8.0, 12.0, 12.0, None, False),
    ("TopMetal2", 134, 3.2, 8.0, 8.0, 12.0, 12.0, None, False),
]
open_area = inner - ring - black
for name, layer, space, width, height, pitch_x, pitch_y, along_x, squares in metals:
    drawn = shapes(layer, 0) + shapes(layer, 2)
    region = open_area - drawn.sized(um(space))
    if layer in (8, 10, 30, 50):
        region -= memories
    left = (pitch_x - width) / 2
    bottom = (pitch_y - height) / 2
    leftover = db.Region()
    count = lattice(f"FILL_{name}", region, [(layer, 22, (left, bottom, left + width, bottom + height))], pitch_x, pitch_y,
                    leftover, space)
    # squares and then strips of the least filler area (4 um2) along the routes, in the gaps that the large boxes
    # left. The strips go down twice, the second time shifted by half a pitch.
    if along_x is not None:
        strip_x, strip_y = (4.0, 1.0) if along_x else (1.0, 4.0)
        passes = [(0.0, strip_x, strip_y), (0.5, strip_x, strip_y)]
        if squares:
            passes.insert(0, (0.0, 2.0, 2.0))
        for index, (shift, size_x, size_y) in enumerate(passes):
            rest = db.Region()
            offset_x = shift * (size_x + space)
            offset_y = shift * (size_y + space)
            count += lattice(f"FILL_{name}_small_{index}", leftover,
                             [(layer, 22, (offset_x, offset_y, offset_x + size_x, offset_y + size_y))],
                             size_x + space, size_y + space, rest, space)
            leftover = rest
    print(f"fill: {name} {count} boxes")

# activ under poly, both as filler, only where no cell stands
# the poly box covers the activ box with the kit's end cap of 0.18 um, so the pair reads as one dummy gate
blocked = cells + memories + ring + black + shapes(31, 0) + shapes(1, 0) + shapes(5, 0) + shapes(6, 0)
region = inner - blocked.sized(um(1.2))
count = lattice("FILL_Activ", region, [(1, 22, (0.6, 0.6, 4.6, 4.6)), (5, 22, (0.42, 0.42, 4.78, 4.78))], 5.2, 5.2)
print(f"fill: Activ and GatPoly {count} boxes")

# global density of each layer, drawn and fill together
area = die.width() * die.height()
for name, layer in [("Activ", 1), ("GatPoly", 5)] + [(metal[0], metal[1]) for metal in metals]:
    covered = (shapes(layer, 0) + shapes(layer, 22)).merged()
    print(f"fill: {name} density {100.0 * covered.area() / area:.1f} %")

layout.write(output)
