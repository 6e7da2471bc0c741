# ------------------------------------------------------------------
# fill_gds.py    Activ and GatPoly fill, kept corner marker removal
# ------------------------------------------------------------------

import pya

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu

activ       = layout.layer(1, 22)
poly        = layout.layer(5, 22)
edge_seal   = layout.layer(39, 0)
no_fill     = layout.layer(160, 0)

# ------------------------------------------------------------------
# Free area
# ------------------------------------------------------------------

# The kit's own Activ and GatPoly step runs flat over the whole die and
# takes far too long at this size. The fill goes instead into whatever
# lies inside the seal ring outside every cell, grown by 1.5 um to
# clear the cells' wells, Activ and GatPoly, and outside the kept corner.
seal = pya.Region(top.begin_shapes_rec(edge_seal))
inside = seal.merged().holes()
inside.size(-int(5.0 / dbu))

# The seal ring and the metal fill arrays are instances too, and are
# left out of the keep-out.
margin = int(1.5 / dbu)
cells = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("sealring") or name.endswith("_FILL_CELL"):
        continue
    cells.insert(instance.bbox())
cells.size(margin)

kept = pya.Region(top.begin_shapes_rec(no_fill))
free = inside - cells - kept.sized(margin)

# ------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------

# Each 5.8 um tile holds a 4.6 um Activ square crossed by two 1.5 um
# GatPoly bars that overhang it by 0.18 um (GFil.j). Cells give only
# about 5% GatPoly, so the tile carries 44% GatPoly beside 63% Activ,
# which is still below the local Activ limit of 65%.
tile = layout.create_cell("ActGatP_FILL_CELL")
tile.shapes(activ).insert(pya.DBox(0.0, 0.0, 4.6, 4.6))
tile.shapes(poly).insert(pya.DBox(0.4, -0.18, 1.9, 4.78))
tile.shapes(poly).insert(pya.DBox(2.7, -0.18, 4.2, 4.78))
tile_box = pya.DBox(-0.6, -0.6, 5.2, 5.2).to_itype(dbu)

top.fill_region(free, tile.cell_index(), tile_box, pya.Point(0, 0))

# ------------------------------------------------------------------
# Marker removal and output
# ------------------------------------------------------------------

layout.clear_layer(no_fill)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_file, options)
print(f"filled {top.name} into {out_file}")
