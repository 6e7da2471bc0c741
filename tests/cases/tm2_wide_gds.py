# ------------------------------------------------------------------
# tm2_wide_gds.py    Two wide TopMetal2 lines, for the TopMetal2 rules
# ------------------------------------------------------------------

# Usage: tm2_wide_gds.py OUT_DIR
# Writes two GDS files, each a top cell burnet_acq with two TopMetal2
# lines 12 um wide and 100 um long side by side, as the core ring's two
# nets run: 4 um apart in tm2_4um.gds, which TM2.bR refuses (5 um beside
# a line wider than 5 um over a run of more than 50 um), and 5 um apart
# in tm2_5um.gds, which it passes.

import os
import sys

import klayout.db as db


def write(path, space):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("burnet_acq")
    layer = layout.layer(134, 0)
    top.shapes(layer).insert(db.DBox(0.0, 0.0, 100.0, 12.0))
    top.shapes(layer).insert(db.DBox(0.0, 12.0 + space, 100.0, 24.0 + space))
    layout.write(path)


out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)
write(os.path.join(out_dir, "tm2_4um.gds"), 4.0)
write(os.path.join(out_dir, "tm2_5um.gds"), 5.0)
