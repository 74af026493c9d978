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


# metals: spacing to drawn metal, box width and height, pitch (um), and the smaller pieces that go into the gaps
# the boxes left, each as its width, height and the shift of its raster in pitches
# metal1 boxes sit midway between the rails on the row pitch, so they also fill the rows between cells
strips_x = [(4.0, 1.0, 0.0), (4.0, 1.0, 0.5)]
square = [(2.0, 2.0, 0.0)]
# in the logic, pin vias and routes leave gaps of 2 to 3 um on metal2 to metal4, which the kit's least filler
# width (1 um) and spacing (0.42 um) fill best: short strips along the routes, then squares on four rasters. With
# 4 um strips and 0.5 um spacing, one 800 um window of metal2 stayed under the kit's 25% (M2Fil.h).
least = [(1.0, 1.0, shift) for shift in (0.0, 0.25, 0.5, 0.75)]
metals = [
    ("Metal1", 8, 0.6, 2.6, 2.0, 3.4, 3.78, strips_x),
    ("Metal2", 10, 0.42, 3.0, 3.0, 3.6, 3.6, square + [(1.0, 2.0, 0.0), (1.0, 2.0, 0.5)] + least),
    ("Metal3", 30, 0.42, 3.2, 3.2, 4.8, 4.8, square + [(2.0, 1.0, 0.0), (2.0, 1.0, 0.5)] + least),
    ("Metal4", 50, 0.42, 3.2, 3.2, 4.8, 4.8, square + [(1.0, 2.0, 0.0), (1.0, 2.0, 0.5)] + least),
    ("Metal5", 67, 0.5, 3.2, 3.2, 4.8, 4.8, square + strips_x),
    ("TopMetal1", 126, 3.2, 8.0, 8.0, 12.0, 12.0, []),
    ("TopMetal2", 134, 3.2, 8.0, 8.0, 12.0, 12.0, []),
]
open_area = inner - ring - black
for name, layer, space, width, height, pitch_x, pitch_y, pieces in metals:
    drawn = shapes(layer, 0) + shapes(layer, 2)
    region = open_area - drawn.sized(um(space))
    if layer in (8, 10, 30, 50):
        region -= memories
    left = (pitch_x - width) / 2
    bottom = (pitch_y - height) / 2
    leftover = db.Region()
    count = lattice(f"FILL_{name}", region, [(layer, 22, (left, bottom, left + width, bottom + height))], pitch_x, pitch_y,
                    leftover, space)
    for index, (size_x, size_y, shift) in enumerate(pieces):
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
