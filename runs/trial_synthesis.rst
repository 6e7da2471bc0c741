.. ------------------------------------------------------------------
.. trial_synthesis.rst    Cell counts against the tap count
.. ------------------------------------------------------------------

Trial synthesis and the choice of TAPS
======================================

The tap count per bank sets the matched filter's size, and so the chip's. The
plan allows 48 to 96 taps and asks for the count that comes nearest 30,000
cells. Each row below is one run of ``flow/synth.tcl`` (Yosys, slow-corner
mapping with the delay-oriented ABC script) on the RTL of this commit, with
only ``TAPS`` in ``rtl/acq_pkg.sv`` changed. Logic cells exclude buffers and
tie cells, as the cell ceiling does.

.. table:: Table 1  Cells at each tap count

   ====  ===========  ==========  ===============  ========  ================
   TAPS  Logic cells  Flip-flops  Cell area (um2)  Segments  Pass budget
   ====  ===========  ==========  ===============  ========  ================
   48         38,805       4,202          521,429        43            13,584
   56         41,625       4,387          556,510        37            11,976
   64         41,458       4,552          571,496        32            10,752
   80         49,806       5,097          663,560        26            11,168
   96         56,794       5,477          739,491        22            11,256
   ====  ===========  ==========  ===============  ========  ================

Every count lies above 30,000, so the smallest tap count, 48, is taken. The
count at 48 taps is 29% over the planned 30,000 and inside the specification's
ceiling of 60,000. An earlier run that kept the hierarchy (an older RTL, 48
taps, not flattened) showed where the rest goes: the four peak sorters (four
32-bit comparisons per candidate) came to about 2,000 cells each and the four
noncoherent accumulators (two 16-bit squarers each) to about 1,800 each. The
count at 56 taps lies slightly above the count at 64, which was not looked
into.

At 48 taps a pass of one millisecond and one dump has a budget of 13,584
cycles. The bench's workload run measured 13,554 (run ``test=workload``,
signoff ``--only design,bench``), 30 cycles inside it.
