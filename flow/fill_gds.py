# ------------------------------------------------------------------
# fill_gds.py    Activ, GatPoly and metal fill, kept corner marker removal
# ------------------------------------------------------------------

import struct
import sys

import pya


# KLayout ends with status 0 on SystemExit with a message, so every
# error goes through here.
def fail(message):
    print(f"ERROR: fill_gds.py: {message}")
    sys.exit(1)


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
if inside.is_empty():
    fail(f"{in_file} has no seal ring around {top.name}")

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
if kept.is_empty():
    fail(f"{in_file} has no kept corner marker")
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
# Metal fill
# ------------------------------------------------------------------

# The kit's metal fill puts 3.5 um and 1 um squares on one fixed grid
# each, 1.5 to 2 um apart. Between the signal wires of the core they
# seldom fit: run route-3 kept 9 windows of 800 um under the 25% minimum
# on Metal2, and in the worst one the middle band held 1 to 9% of drawn
# Metal4 beside 3 to 28% of fill. This fill takes its place on Metal1 to
# Metal5 (the kit's fill still does TopMetal1 and TopMetal2): 3 um
# squares 1 um apart, then 1 um squares 0.42 um apart in what is left,
# each at least 0.42 um from the drawn metal (MFil.c) and clear of the
# kit's no-fill marks, with the squares aligned afresh in every free
# polygon. On the worst Metal2 window of route-3 this gives 26.8%.
#
# Aligned per polygon, the squares land off the 5 nm manufacturing grid
# (route-3's DRC: 2,145,676 off-grid fill shapes on Metal1, 3, 4 and 5),
# so each square is moved to the nearest grid point afterwards. That
# moves it by at most 3.5 nm, which the clearances below keep in hand.
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
squares = ((3.0, 1.0), (1.0, 0.43))
grid = 5
fill_to_metal = int(0.425 / dbu)
trans = pya.Region(top.begin_shapes_rec(layout.layer(26, 0))).sized(int(1.0 / dbu))
kept_box = kept.sized(margin)
for name, number in metals.items():
    drawn = pya.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    blocked = drawn.sized(fill_to_metal) + trans + kept_box
    for datatype in (23, 24):
        blocked += pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    room = inside - blocked
    fill_layer = layout.layer(number, 22)
    for size, space in squares:
        square = layout.create_cell(f"{name}_{size:g}um_FILL_CELL")
        square.shapes(fill_layer).insert(pya.DBox(0.0, 0.0, size, size))
        pitch_box = pya.DBox(-space / 2, -space / 2, size + space / 2, size + space / 2).to_itype(dbu)
        placed = pya.Region(top.begin_shapes_rec(fill_layer))
        top.fill_region(room - placed.sized(int(space / dbu)), square.cell_index(), pitch_box, None)
    print(f"{name}: filled")

# Every fill square's placement onto the manufacturing grid
fill_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("um_FILL_CELL")}
moved = 0
for instance in list(top.each_inst()):
    if instance.cell_index not in fill_cells:
        continue
    trans = instance.trans
    x = round(trans.disp.x / grid) * grid
    y = round(trans.disp.y / grid) * grid
    if x != trans.disp.x or y != trans.disp.y:
        instance.trans = pya.Trans(trans.rot, trans.is_mirror(), x, y)
        moved += 1
print(f"{moved} fill placements moved onto the {grid} nm grid")

# ------------------------------------------------------------------
# Marker removal and output
# ------------------------------------------------------------------

layout.clear_layer(no_fill)

# The writer puts no write time into BGNLIB and BGNSTR (all zero); the
# records then get one fixed date, so that two builds of the same
# database give the same bytes and the same SHA-256.
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(out_file, options)

GDS_DATE = (2026, 12, 21, 0, 0, 0)      # year, month, day, hour, minute, second
BGNLIB, BGNSTR = 0x0102, 0x0502
stamp = struct.pack(">12h", *(GDS_DATE * 2))   # modification and access time

with open(out_file, "r+b") as stream:
    data = bytearray(stream.read())
    offset = 0
    dated = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            fail(f"GDS record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28 or any(data[offset + 4:offset + 28]):
                fail(f"record {kind:#06x} at byte {offset} is not an undated date record")
            data[offset + 4:offset + 28] = stamp
            dated += 1
        offset += length
        if kind == 0x0400:                  # ENDLIB
            break
    else:
        fail("no ENDLIB record")
    stream.seek(0)
    stream.write(data)
print(f"{dated} BGNLIB and BGNSTR records dated {GDS_DATE}")
print(f"filled {top.name} into {out_file}")
