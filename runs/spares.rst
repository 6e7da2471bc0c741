.. ------------------------------------------------------------------
.. spares.rst    Spare cells: placement and clock tree trials
.. ------------------------------------------------------------------

Spare cells: placement and clock tree trials
============================================

Release 1.2 places 42 spare groups and a tie of the other value beside
each VERSION tie (specification, sections 12.5 and 12.6). The groups are
fixed from global placement on, so every stage after it changed. This
record covers the runs from placement to the tree stage that decided the
flow of release 1.2. All ran on the RTL of commit bff4ac9, with eight threads for
the flow stages and four for the tree trials, each trial from the same
``6_chains.odb``. Timing is the flow's own at the slow corner.

1. Placement
------------

spares-1
   Four grid groups inside the matched filter region joined its group,
   and the region was sized for them. Legalization stopped::

      [ERROR DPL-0017] cannot place instance fanout21136.

spares-2
   No group inside the region, which kept its 16% room. Legalization
   stopped again, on another filter cell (``_63248_``), although the region
   was 53% full. On the repaired database of this run, legalization still
   failed with every spare cell removed, with the grid groups only, with
   the control unit groups only, and with every dont-touch mark cleared.
   With a maximum displacement of 1,000 x 200 um it passed, but it moved
   8,542 filter cells more than 100 um, from the middle of the region to
   its ends (average displacement 47.5 um, HPWL +116%). Release 1.1
   (commit 6679fcb), placed at the same time in a clean clone, legalized
   with an average displacement of 2.7 um. The failure therefore follows
   the placement inside the region and not the spare cells, as at 5% and
   12% room before (records *Wire estimates that follow extraction* and
   *Second whole sign-off pass*).

spares-3
   The region is sized for 20% room, 83 rows (1,400 x 314 um). Legalization
   passed with an average displacement of 2.7 um (HPWL +5%). Setup repair
   ended its first round at +0.015 ns against its 0.5 ns margin, found no
   chain of rebuffer cells to remove, and so stopped. Legalization took
   setup to -0.106 ns. Release 1.1's first round also missed (-0.105 ns),
   removed four chain cells and reached +0.397 ns in its second.

spares-4
   A first round that leaves no chain but misses its margin now gets a
   second one (``flow/repair_lib.tcl``). Setup after repair +0.467 ns, after
   legalization +0.321 ns (release 1.1: +0.366 ns). ``make check-floorplan``
   passed every item, with the filter region 51.4% full.

2. Clock tree
-------------

Table 1 gives the trials. The medians are those of the 20 register
regions on the fourth global route of the tree stage. Release 1.1's row
is its own tree stage, run again in the clean clone, which gave route-15's
figures exactly.

.. table:: Table 1  Tree stage trials, slow corner, fourth global route

   ==========  ==========  ===================  ===================  =========================================
   Trial       Placement   Region medians       Clock pins           Change
   ==========  ==========  ===================  ===================  =========================================
   route-15    release 1.1 2.987 to 3.146 ns    2.968 to 3.249 ns    reference
   cts-14      spares-3    3.820 to 3.892 ns    3.781 to 4.053 ns    branch sizing in every region
   cts-14a     spares-3    4.193 to 4.891 ns    4.105 to 5.654 ns    no branch sizing
   cts-14b     spares-3    3.574 to 3.903 ns    3.532 to 3.949 ns    sizing, 0.15 ns slew, 5 ps growth
   cts-14c     spares-3    3.707 to 4.093 ns    3.588 to 4.214 ns    sizing, 0.18 ns slew, no growth
   cts-15      spares-4    3.558 to 3.754 ns    3.502 to 3.838 ns    pad driver fixed, no sizing
   cts-16      spares-4    3.640 to 3.761 ns    3.576 to 3.906 ns    cts-15 and sizing in every region
   cts-19      spares-4    3.077 to 3.195 ns    3.060 to 3.290 ns    cts-15 and gate repeaters
   cts-20      spares-4    3.092 to 3.248 ns    3.071 to 3.394 ns    cts-19 and sizing in early regions
   ==========  ==========  ===================  ===================  =========================================

- The clk pad driver ``clkbuf_pad_clk`` is placed at the core edge beside
  the pad, but in cts-14a it stood at (1552.3, 774.9) um beside the
  builder's root buffer, 1.2 mm west. Release 1.1's tree has it there too,
  at (1461.6, 865.6) um. Fixed once legal (cts-15), it reached the root
  buffer's input at 0.32 ns against 0.60 ns.
- In cts-15 the north banks' regions came last on the first route (bank1_0
  at 3.490 ns, release 1.1 2.915 ns), while banks 2 and 3 were within
  0.1 ns of release 1.1. Trial cts-17, cts-15 stopped after its first
  route with each clock path traced, showed why: the builder fed the
  clock gates of banks 0 and 1 from a branch buffer at (1224.0, 567.0) um,
  1.6 mm from bank 1's gate, and the gates' outputs came 1.03 and 1.14 ns
  after that buffer's, against 0.49 ns in release 1.1, whose buffer stood
  at (1129.4, 926.1) um. Every other region is delayed to the latest, so
  this set the insertion of the whole tree.
- Cts-18 put the branch buffers that the builder placed inside the filter
  region (108) into its group, so that legalization would keep them there.
  The tree stage's legalization stopped with DPL-0017 on a filter cell,
  with and without sizing, and the change was dropped.
- Cts-19 puts an ``sg13g2_buf_16`` halfway to each clock gate more than
  400 um from its driver (banks 0, 1 and 2: 782, 1,488 and 812 um), which
  brought the tree within 0.05 to 0.15 ns of release 1.1.
- Branch sizing. The builder makes every branch an ``sg13g2_buf_16``.
  Sizing each down to the smallest size that keeps the slew at its loads
  under 0.18 ns made the latest region later in every form tried (cts-14,
  cts-14b, cts-14c, cts-16: 0.20 ns on the first route of cts-16 against
  cts-15), because the latest region's own branches slowed. Cts-20 sizes
  only the branches of regions that arrive 0.3 ns or more before the
  latest, which are delayed at their roots anyway: 40 became
  ``sg13g2_buf_4`` and 57 ``sg13g2_buf_8`` in 11 regions. The clock network
  read 13.4 mW against cts-19's 14.5 mW (report_power at the slow corner
  with placement parasitics, an estimate) with 0.10 ns more spread at the
  clock pins.

Setup after the tree stage's repair read -0.65 ns in cts-20, -0.71 ns in
cts-19 and -0.12 to -0.92 ns in the other trials (release 1.1: -0.03 ns).
The worst path runs from the delay line to a tree register of bank 0
(``g_level[3].node[4][4]``) that placement left 440 um from the
``sg13g2_xnor2_1`` driving it, with 1.18 ns of slew at its D pin. Hold was
+0.04 ns in every trial. The route and ECO stages repair setup on the
routed database. Route-17 is built with cts-20's tree.

3. Not done
-----------

The cause of the legalization failures at 16% room was not found inside
the legalizer. No tree trial was routed, so the clock network figures
above are estimates from placement parasitics. The trials after cts-14
were not carried to the power figure at the virus load.
