# ------------------------------------------------------------------
# unsealed_gds.py    A top cell with no seal ring, for fill_gds.py
# ------------------------------------------------------------------

# Writes a GDS whose top cell holds one Metal1 box and the kept corner
# marker but no seal ring, which the fill must refuse.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("burnet_acq")
top.shapes(layout.layer(8, 0)).insert(db.DBox(0.0, 0.0, 100.0, 100.0))
top.shapes(layout.layer(160, 0)).insert(db.DBox(50.0, 0.0, 100.0, 50.0))
layout.write(sys.argv[1])
