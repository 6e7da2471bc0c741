# ------------------------------------------------------------------
# eco_metal_fill.py    Released fill kept, metal fill made again
# ------------------------------------------------------------------

import re
import struct
import sys
import time
from collections import Counter

import pya


def fail(message):
    print(f"ERROR: eco_metal_fill.py: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu

# The released GDS also holds unused fill squares as top cells, so its
# top cell is found by the design's name.
base = pya.Layout()
base.read(base_file)
base_top = base.cell(top.name)
if base_top is None or base.dbu != dbu:
    fail(f"{base_file} has no {top.name} at {dbu} um")

edge_seal = layout.layer(39, 0)
no_fill   = layout.layer(160, 0)

# ------------------------------------------------------------------
# Released fill
# ------------------------------------------------------------------

# Activ and GatPoly tiles (fill_gds.py) and the kit's TopMetal fill
# depend on cells and the grid alone, which a metal-only change keeps,
# so their instances are copied from the released GDS unchanged.
metal_fill = re.compile(r"Metal\d_.*um_FILL_CELL")
kept_fill = {}
for instance in base_top.each_inst():
    name = base.cell(instance.cell_index).name
    if name.endswith("_FILL_CELL") and not metal_fill.fullmatch(name):
        kept_fill.setdefault(name, []).append(instance.cell_inst)

for name in ("ActGatP_FILL_CELL", "TM1_FILL_CELL", "TM2_FILL_CELL"):
    if name not in kept_fill:
        fail(f"{base_file} has no {name}")

for name, arrays in kept_fill.items():
    if layout.has_cell(name):
        fail(f"{in_file} already has {name}")
    cell = layout.create_cell(name)
    cell.copy_tree(base.cell(name))
    for array in arrays:
        copy = array.dup()
        copy.cell_index = cell.cell_index()
        top.insert(copy)
    print(f"{name}: {len(arrays)} placements kept")

# ------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------

# The same squares, spacing and grid as fill_gds.py, so that the new
# fill follows the same density and DRC reasoning. Keep them in step.
seal = pya.Region(top.begin_shapes_rec(edge_seal))
inside = seal.merged().holes()
inside.size(-int(5.0 / dbu))

margin = int(1.5 / dbu)
kept = pya.Region(top.begin_shapes_rec(no_fill))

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

fill_cells = {cell.cell_index() for cell in layout.each_cell() if metal_fill.fullmatch(cell.name)}
moved = 0
for instance in list(top.each_inst()):
    if instance.cell_index not in fill_cells:
        continue
    place = instance.trans
    x = round(place.disp.x / grid) * grid
    y = round(place.disp.y / grid) * grid
    if x != place.disp.x or y != place.disp.y:
        instance.trans = pya.Trans(place.rot, place.is_mirror(), x, y)
        moved += 1
print(f"{moved} fill placements moved onto the {grid} nm grid")

layout.clear_layer(no_fill)

# ------------------------------------------------------------------
# Comparison with the released GDS
# ------------------------------------------------------------------

# Outside Metal1 to Metal5 and Via1 to Via4, the new GDS must hold the
# released one's placements and shapes exactly. Via cells and metal
# fill, which lie wholly on those layers, are left out of the count.
routing = {(8, 0), (8, 2), (8, 25), (19, 0), (10, 0), (10, 2), (10, 25), (29, 0),
           (30, 0), (30, 2), (30, 25), (49, 0), (50, 0), (50, 2), (50, 25), (66, 0),
           (67, 0), (67, 2), (67, 25), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22)}


def outside_routing(own, own_top):
    layers = [index for index in own.layer_indexes()
              if (own.get_info(index).layer, own.get_info(index).datatype) not in routing]
    routing_only = set()
    for cell in own.each_cell():
        used = [index for index in own.layer_indexes()
                if not cell.bbox_per_layer(index).empty()]
        if used and all(index not in layers for index in used):
            routing_only.add(cell.cell_index())
    placements = Counter()
    for instance in own_top.each_inst():
        if instance.cell_index not in routing_only:
            array = instance.cell_inst
            placements[(own.cell(instance.cell_index).name, str(array.cplx_trans),
                        str(array.a), str(array.b), array.na, array.nb)] += 1
    shapes = Counter()
    for index in layers:
        info = own.get_info(index)
        for shape in own_top.shapes(index).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    return placements, shapes


was_placements, was_shapes = outside_routing(base, base_top)
now_placements, now_shapes = outside_routing(layout, top)
differences = []
for kind, was, now in (("placement", was_placements, now_placements), ("shape", was_shapes, now_shapes)):
    for item in sorted((was - now).keys())[:5]:
        differences.append(f"{kind} gone: {item}")
    for item in sorted((now - was).keys())[:5]:
        differences.append(f"{kind} new: {item}")
if differences:
    print("\n".join(differences))
    fail(f"{in_file} differs from {base_file} outside Metal1 to Metal5")
print(f"{sum(now_placements.values())} placements and {sum(now_shapes.values())} shapes outside "
      f"Metal1 to Metal5 equal the released GDS")

# ------------------------------------------------------------------
# Routing masks against the released GDS
# ------------------------------------------------------------------

# Each routing layer of both GDS flattened. Polygons are matched by
# exact geometry (Region.not_in, without merging) and texts by their
# transformed strings. Every layer of these numbers that holds shapes
# in either GDS gets a row, so a new datatype shows too.
mask_layers = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
               49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5"}
purposes = {0: "drawing", 1: "label", 2: "pin", 3: "net", 4: "boundary", 20: "mask",
            22: "filler", 23: "nofill", 24: "slit", 25: "text", 26: "OPC", 28: "noqrc",
            29: "res", 33: "iprobe", 34: "diffprb"}


def flat_layer(own, own_top, layer, datatype):
    index = own.find_layer(layer, datatype)
    if index is None:
        return pya.Region(), Counter()
    region = pya.Region(own_top.begin_shapes_rec(index))
    region.merged_semantics = False
    texts = Counter(str(text) for text in pya.Texts(own_top.begin_shapes_rec(index)).each())
    return region, texts


start = time.time()
pairs = set()
for own in (base, layout):
    for index in own.layer_indexes():
        info = own.get_info(index)
        if info.layer in mask_layers:
            pairs.add((info.layer, info.datatype))
order = list(mask_layers)
rows = []
for layer, datatype in sorted(pairs, key=lambda pair: (order.index(pair[0]), pair[1])):
    was, was_texts = flat_layer(base, base_top, layer, datatype)
    now, now_texts = flat_layer(layout, top, layer, datatype)
    if was.is_empty() and now.is_empty() and not was_texts and not now_texts:
        continue
    removed = was.not_in(now).count() + sum((was_texts - now_texts).values())
    added = now.not_in(was).count() + sum((now_texts - was_texts).values())
    name = f"{mask_layers[layer]}.{purposes.get(datatype, datatype)}"
    rows.append((name, f"{layer}/{datatype}", was.count() + sum(was_texts.values()),
                 now.count() + sum(now_texts.values()), removed, added))
if not rows:
    fail(f"no Metal1 to Metal5 or Via1 to Via4 shapes in {base_file} or {in_file}")

header = ("layer", "gds", "release", "now", "removed", "added")
with open(masks_file, "w") as stream:
    stream.write("\t".join(header) + "\n")
    for row in rows:
        stream.write("\t".join(str(value) for value in row) + "\n")
print("routing masks against the released GDS:")
print(f"  {header[0]:<16} {header[1]:>6} {header[2]:>10} {header[3]:>10} {header[4]:>9} {header[5]:>9}")
for row in rows:
    print(f"  {row[0]:<16} {row[1]:>6} {row[2]:>10} {row[3]:>10} {row[4]:>9} {row[5]:>9}")
print(f"{sum(row[4] + row[5] != 0 for row in rows)} of {len(rows)} routing layers changed, "
      f"compared in {time.time() - start:.0f} s, written to {masks_file}")

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

# Dated as fill_gds.py dates the released GDS, so that a rebuild gives
# the same bytes.
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(out_file, options)

GDS_DATE = (2026, 12, 21, 0, 0, 0)
BGNLIB, BGNSTR = 0x0102, 0x0502
stamp = struct.pack(">12h", *(GDS_DATE * 2))

with open(out_file, "r+b") as stream:
    data = bytearray(stream.read())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            fail(f"GDS record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            data[offset + 4:offset + 28] = stamp
        offset += length
        if kind == 0x0400:
            break
    else:
        fail("no ENDLIB record")
    stream.seek(0)
    stream.write(data)
print(f"filled {top.name} into {out_file}")
