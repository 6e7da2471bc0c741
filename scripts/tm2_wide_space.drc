# ------------------------------------------------------------------
# tm2_wide_space.drc    TopMetal2 space beside wide lines (TM2.bR)
# ------------------------------------------------------------------

# Usage: klayout -b -r scripts/tm2_wide_space.drc -rd input=GDS
#          -rd topcell=TOP -rd report=REPORT.lyrdb
# The kit's recommended rule TM2.bR: the space beside a TopMetal2 line
# wider than 5.0 um, over a parallel run of more than 50.0 um, is at
# least 5.0 um. The kit's deck sets the wide lines against all of
# TopMetal2 with a two-layer check, which in this KLayout takes each
# wide line as shielded by its own copy and marks no pair of wide lines
# (a gap of 4 um between two lines 12 um wide gave no marker). Here the
# check is transparent, so every pair is seen. Inductors (layer 27/0),
# which the rule leaves out, are taken off first.

source($input, $topcell)
report("TopMetal2 wide-line space", $report)
flat

topmetal2 = input(134, 0).not(input(27, 0))
# the parts of each line that are wider than 5.0 um
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
markers = topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent)
markers.output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
