# ------------------------------------------------------------------
# antenna_gds.py    Small layouts for the strict antenna check
# ------------------------------------------------------------------

# Usage: antenna_gds.py OUT_DIR
# Writes three GDS files, each a top cell burnet_acq with one gate
# (GatPoly over Activ, 0.2 um2) whose poly is contacted on the field and
# carried up to a Metal2 wire of 60 um2, a ratio of 300 on Metal2:
#   antenna_bare.gds     no diode on the net
#   antenna_high.gds     an n+ diffusion on the net, joined to the Metal2
#                        wire only through Metal3
#   antenna_joined.gds   the same diffusion joined to the wire by Metal1
# The strict check must refuse the first two and pass the third. The
# kit's own antenna deck passes the second, since it counts the diode
# wherever it joins the net.

import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0))


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def contact_stack(cell, layout, x, y, to_metal2=True):
    """Cont, Metal1 and Via1 (and Metal2) centred on x y."""
    box(cell, layout, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    if to_metal2:
        box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, METAL2, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("burnet_acq")
    # the gate: 0.2 um of poly across 1 um of Activ
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.9, -0.3, 1.1, 3.0)
    box(top, layout, GATPOLY, 0.7, 2.5, 1.3, 3.1)
    contact_stack(top, layout, 1.0, 2.8)
    # Metal2 from the contact: 0.2 um by 300 um
    box(top, layout, METAL2, 0.9, 2.8, 1.1, 302.8)
    if diode is None:
        pass
    else:
        # an n+ diffusion of 1 um2 beside the wire's far end
        box(top, layout, ACTIV, 3.0, 300.0, 4.0, 301.0)
        if diode == "joined":
            # Metal1 from the diffusion's contact to a via under the wire
            contact_stack(top, layout, 3.5, 300.5, to_metal2=False)
            box(top, layout, METAL1, 0.8, 300.3, 3.7, 300.7)
            box(top, layout, VIA1, 0.905, 300.405, 1.095, 300.595)
        else:
            # the diffusion reaches Metal2 beside it, which joins the
            # wire only through Metal3
            contact_stack(top, layout, 3.5, 300.5)
            box(top, layout, VIA2, 3.405, 300.405, 3.595, 300.595)
            box(top, layout, VIA2, 0.905, 300.405, 1.095, 300.595)
            box(top, layout, METAL3, 0.8, 300.3, 3.7, 300.7)
    layout.write(path)


out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)
write(os.path.join(out_dir, "antenna_bare.gds"), None)
write(os.path.join(out_dir, "antenna_high.gds"), "high")
write(os.path.join(out_dir, "antenna_joined.gds"), "joined")
