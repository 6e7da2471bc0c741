.. ------------------------------------------------------------------
.. setup_margin_region.rst    Setup margin and filter region headroom
.. ------------------------------------------------------------------

Setup margin and filter region headroom
=======================================

With the design rules repaired (run ``rsz-3``), the placed slack depended
only on the margin that ``repair_timing`` works to, and the matched filter
region was left at 59.9% density against its 60% limit. Runs ``rsz-4``
and ``rsz-5`` raise the margin, and run ``rsz-6`` sizes the region with
room for the cells added after it. ``rsz-6`` was built from an empty build
folder by ``make dpl`` and ``make check-floorplan``.

1. Setup margin
---------------

Legalization cost 20 to 70 ps against the repair checkpoint in each run.
Every margin was met at no real cost in area, so the stage keeps 0.5 ns,
which leaves room for the clock tree's skew and for routed wires. Repair
after global routing is slow, so the margin is spent here. The table
gives the slack after legalization.

=========  ============  ============  =============  ===============
Run        Margin (ns)   WNS (ns)      Cells resized  Design area um2
=========  ============  ============  =============  ===============
rsz-3      0.1           +0.071        69             1,584,510
rsz-4      0.3           +0.285        86             1,584,576
rsz-5      0.5           +0.472        107            1,584,694
=========  ============  ============  =============  ===============

2. Filter region
----------------

Repair added 353 cells and 2,823 um2 inside the region (1.3% of the
filter's area), which brought it from 59.2% after global placement to
59.9%. The clock tree and hold repair will add more cells there. The
region is now sized for 5% more cell area than the filter holds at global
placement, which makes it 73 rows (276 um) tall instead of 70. The floorplan
check then reads 57.4%.

3. Worst path
-------------

The worst path of ``rsz-6`` runs from the pass sequencer's flush flag to
the peak table of bank 1. The flag reaches the four peak sorters through
a tree of eight buffers (2.3 ns), and the entry select fans out again
through four more (1 ns)::

   Startpoint: u_core.u_pass_sequencer.peak_flush$_DFF_PN0_
   Endpoint: u_core.g_bank[1].u_peak_sort.entry_phase[18]$_DFFE_PN0P_
        8    0.039    0.137    0.238    2.343 ^ fanout16885/X (sg13g2_buf_2)
        8    0.034    0.123    0.238    5.968 ^ fanout15126/X (sg13g2_buf_2)
                                        6.153   data arrival time
                                        0.430   slack (MET)

It meets timing, so the RTL is unchanged. One flush flag per bank would
remove most of the first tree if the path has to give time later.

4. Result
---------

The table gives the final figures of ``rsz-6``. The hold figure is at the
fast corner with ideal clocks, on the sample memories' data inputs, whose
hold time the tree stage must meet with delay cells.

=============================  ================
Item                           rsz-6
=============================  ================
WNS, slow, func (ns)           +0.430
TNS, slow, func (ns)           0.000
Hold WNS, fast (ns)            -0.270
Hold TNS, fast (ns)            -42.949
Slew, cap, fanout violators    6, 2, 0
Filter region density          57.4%
Utilization (floorplan check)  54.6%
Flow from synthesis to check   3 min 58 s
=============================  ================

The six slew and two capacitance violators are the output pads' outside
pins under the board load. Timing in bist and shift mode, the placement
after scan stitching and routing were not judged.
