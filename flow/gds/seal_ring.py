import klayout.db as db
import pya

# the kit's seal ring cell, its outer edge on the die edge
layout = db.Layout()
layout.read(input_gds)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"seal ring: no top cell {design}")
die = top.dbbox()

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise RuntimeError("seal ring: the kit's device library SG13_dev is not loaded")
declaration = library.layout().pcell_declaration("sealring")
edge = float(str(declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default).rstrip("u"))
width = die.width() - 2 * edge
height = die.height() - 2 * edge
ring = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
top.insert(db.DCellInstArray(ring, db.DTrans(die.left, die.bottom)))

layout.write(output)
print(f"seal ring: {width:.1f} x {height:.1f} um inside an edge of {edge} um")
