# ------------------------------------------------------------------
# stream_gds.py    Layout from the final DEF and the kit's cells
# ------------------------------------------------------------------

import re
import sys

import pya

# ------------------------------------------------------------------
# DEF and LEF
# ------------------------------------------------------------------

# The kit's map puts every pin shape on its layer's drawing datatype as
# well as on the pin datatype, and the port names on the text datatype.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False
lefdef.produce_regions = False
lefdef.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# Cells read from the DEF hold only their LEF abstracts. They are
# emptied and filled again from the kit's GDS files, while the vias
# that the DEF brought stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds in gds_files.split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# The memories carry a few placeholder cells that are empty by design.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not placeholder.fullmatch(cell.name)]
if empty:
    print("ERROR: cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# ------------------------------------------------------------------
# Kept corner
# ------------------------------------------------------------------

# A NoMetFiller marker keeps the kit's metal fill out of the process
# monitor corner. The fill step removes it again.
x1, y1, x2, y2 = (float(value) for value in kept_box.split())
marker = result.layer(160, 0)
result_top.shapes(marker).insert(pya.DBox(x1, y1, x2, y2))

result.write(out_file)
print(f"streamed {design} to {out_file}")
