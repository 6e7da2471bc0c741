.. ------------------------------------------------------------------
.. clock_power.rst    Clock tree for power at the tree stage
.. ------------------------------------------------------------------

Clock tree for power (cts-9 to cts-13, route-15)
================================================

Release 1.0 draws 93.57 mW at the virus load, and its clock network takes
29.63 mW of it (record *Power breakdown of release 1.0 (route-14)*). Of
the 1,415 clock cells, 726 are ``sg13g2_buf_16`` (20.52 mW), and the 837
buffers that drive registers drive 5.2 on average. The builder clusters
sinks only on nets of about 200 registers or more, so on the smaller
region nets it hangs a few registers on each large buffer, and the
functional ECO stage then trimmed part of that on the routed database.
The tree stage now builds the leaves itself. This record gives each trial
of the tree stage with its virus power estimate and its balance on the
global route, and the rebuild from it.

1. Estimate
-----------

``make power-estimate`` (``scripts/power_estimate.tcl``) reads a flow
database at the typical corner, annotates route-14's sign-off activity by
pin name and reports the power with OpenSTA. Cells that a stage adds
carry the propagated activity. On route-14's final database it gave
95.1 mW with placement parasitics and 94.6 mW on sign-off's typical SPEF,
against sign-off's 93.57 mW, so it reads about 1.5 mW high. Route-14's own
tree stage database reads 104.0 mW (clock network 39.6 mW), before the ECO
stages' trim. All trials started from route-14's ``6_chains.odb`` at eight
threads. Every estimate below is with placement parasitics.

2. Trials
---------

Each trial changed what Table 1 names, on top of the trial before it
unless stated.

.. table:: Table 1  Tree stage trials, slow corner on the fourth global route

   ===========  =====  ========  ===========  ==================  ==================  =========  =========
   Trial        Leaves Estimate  Clock        Region medians      Clock pins          Setup      Hold
   ===========  =====  ========  ===========  ==================  ==================  =========  =========
   route-14     1,050  104.0 mW  39.6 mW      3.129 to 3.198 ns   3.060 to 3.367 ns   -0.11 ns   -1.05 ns
   cts-9        557    79.2 mW   15.3 mW      3.491 to 3.617 ns   3.454 to 3.929 ns   -0.08 ns   -1.43 ns
   cts-10       557    81.1 mW   16.8 mW      3.492 to 3.620 ns   3.463 to 3.741 ns   -0.10 ns   -1.48 ns
   cts-11       557    79.3 mW   15.3 mW      3.140 to 3.344 ns   3.102 to 3.600 ns   +0.01 ns   +0.04 ns
   cts-12       562    79.5 mW   15.4 mW      2.990 to 3.118 ns   2.960 to 3.155 ns   -0.05 ns   +0.04 ns
   cts-13       959    stopped   stopped      3.253 to 3.427 ns   3.179 to 3.485 ns   stopped    stopped
   route-15     594    80.1 mW   16.1 mW      2.987 to 3.146 ns   2.968 to 3.249 ns   -0.03 ns   +0.04 ns
   ===========  =====  ========  ===========  ==================  ==================  =========  =========

Setup and hold are the tree stage's own report after its repair, on
placement parasitics. Cts-13 was stopped after its second global route
and its figures are from that route.

- cts-9: leaves of the stage's own. Each region's registers are cut in two
  along the longer side of their box until a group holds at most 8, and
  each group gets an ``sg13g2_buf_2`` at its centre. The builder runs with
  ``-clk_nets`` on the region and bank nets only and with
  ``-dont_use_dummy_load``. The region delay chains are ``sg13g2_buf_2``,
  and the SPI test branch gets no delay. The clock network fell to
  15.3 mW, but the insertion rose by about 0.35 ns.
- cts-10: cts-9 with ``sg13g2_buf_4`` leaves. The insertion did not move,
  so the leaves were not its cause, and the power rose by 1.9 mW.
- cts-11: cts-9 with an ``sg13g2_buf_16`` beside the clk pad. The pad stands
  1.36 mm east of the root buffer, and alone it drove that wire with a
  0.82 ns slew, so the root buffer took 0.73 ns (cts-9, a bank register's
  clock path at slow). The bank regions' latest median fell from 3.385 to
  3.010 ns on the first route. 156 leaves still gave their registers over
  0.2 ns of slew at slow, up to 0.62 ns, because legalising pushed leaves
  out of the matched filter's exclusive region, up to 158 um away.
- cts-12: registers inside and outside the matched filter region are
  clustered apart, and a leaf joins its registers' group. After the first
  global route, a leaf whose registers see more than 0.18 ns of slew is
  made larger, up to ``sg13g2_buf_8`` (222 to ``buf_4``, 10 to ``buf_8``).
  The delay per chain buffer was set to the measured 0.118 ns. The spread
  of clock pins on the global route fell to 0.195 ns, against 0.307 ns
  for route-14. 63 pins remained above 0.18 ns, the worst at 0.567 ns on
  a leaf whose group of 7 spanned 578 um.
- cts-13: groups also split above a 90 um span (half perimeter). That
  made 959 leaves and about 0.3 ns more insertion, and it was stopped.
  Across cts-12's leaves the span had a median of 85 um, 168 um at the
  90th percentile and 356 um at the 99th.
- route-15: groups split above a 250 um span, which splits only the
  groups with a far register. It is the tree stage of the rebuild
  (section 3).

Route-15's tree stage left two registers over the clock pin slew target:
two of bank 2's collar registers on one leaf read 0.315 ns at slow and
200 ps at typical on the global route (limit 150 ps at typical), where the
leaf's group of 8 spans 221 um around a macro edge. Every other register
read 116 ps or less at typical. The clock ECO stage now gives such
registers a copy of their leaf beside them (target 0.22 ns at slow on the
extraction). With the target lowered to 0.15 ns on route-14's shift ECO
database it made one copy, for two registers of the fe_clk tree.

3. Levers
---------

The tree was the lever that the estimate justified first: it took
23.9 mW off the tree stage's estimate, to within reach of the goal of
85.0 mW and of the plan of 80 mW. The other levers stand as follows.

- Clock gating of held registers. Route-14 holds 3,011 flops
  (16.45 mW) for most of the virus window, among them all 944 of peak
  sort (5.74 mW) and all 644 of the noncoherent accumulators (3.91 mW),
  which run on the bank clocks. This needs an RTL change with a
  reviewed plan, and it was not started, since the tree alone reaches the
  plan at the tree stage.
- Macro accesses. The breakdown found none that the workload does not
  use (enable shares 0.825 and 0.844 on the coherent accumulators, which
  match the pass's reads and writes), so there is nothing to take out.
- Smaller cells on paths with slack. Not tried.

4. Rebuild: route-15
--------------------

Route-15 is built by make at eight threads from a fresh clone of the
branch at commit f035145 with ``build/`` empty, started at 21:06. Commits
8085b9f (the 250 um span) and d81f103 (the clock pin slew copy in the
clock ECO stage) were pulled into the clone before make reached the
stages they change. ``1_synth.v``, ``5_dpl.odb`` and ``6_chains.odb`` equal
route-14's byte for byte, so the trials above started from the same
database as the rebuild. Make ended with the final stage at 01:01, 3 h
55 min after the start. Table 2 compares the stages with route-14.

.. table:: Table 2  Route-15 against route-14, the flow's own figures

   ==================================  ==================  ==================
   Figure                              Route-14            Route-15
   ==================================  ==================  ==================
   clock tree stage                    552 s               770 s
   route stage                         4,604 s             3,880 s
   macro edges stage                   1,355 s             1,030 s
   functional ECO stage                2,692 s             2,920 s
   setup ECO stage                     1,191 s             1,744 s
   shift ECO stage                     1,131 s             1,147 s
   clock fanout ECO stage              831 s               830 s
   final stage                         924 s               935 s
   after global route repair, setup    -0.38 ns            -0.45 ns
   routed, power estimate              not run             80.5 mW
   final, power estimate               95.1 mW             80.6 mW
   routed, clk sinks at slow           2.803 to 3.122 ns   3.063 to 3.518 ns
   after the functional ECO, setup     -0.240 ns           -0.043 ns
   after the functional ECO, hold      +0.050 ns           +0.024 ns
   after the setup buffers, setup      +0.053 ns           +0.052 ns
   shift view before its ECO, setup    not read            +0.429 ns
   shift view at the end, setup        -0.046 ns           +0.417 ns
   shift view at the end, hold         +0.044 ns           +0.024 ns
   design area                         1,683,400 um2       1,659,028 um2
   ==================================  ==================  ==================

Stage times come from the databases' write times. The clock ECO stage
split one buffer of region free_5 that had 9 loads and made no slew copy.
Route-15's final database has SHA-256 ``e1f507cb...``, its GDS
``91087858...`` and its netlist ``0022af73...``, which its chain hand-off
names.

The power estimate of the routed database uses placement parasitics, as
in section 1, where route-14's final database read 95.1 mW by the same
method. The clk sinks are read on the functional ECO stage's extraction,
which scales resistance as well as capacitance at the slow corner. On it
the routed tree of route-15 is 0.4 ns later at its latest pin than
route-14's and 0.13 ns wider, against the global route at the tree
stage, where it was the earlier and the narrower. The late pins are the
whole of region bank3_0 (median 3.417 ns against 3.251 ns for all
regions' registers) and, less, bank2_2 and bank3_1. Their leaves take
0.2 ns at slow (``sg13g2_buf_2`` and ``_4`` with up to 8 registers),
against about 0.1 ns for route-14's ``sg13g2_buf_16`` leaves. Hold after
the functional ECO is 0.026 ns below route-14's on the same extraction,
which sign-off reads at fast as +0.064 ns for route-14.

5. Region balance on the routed database (eco-1)
------------------------------------------------

The functional ECO stage now reads each region's median clock arrival on
its extraction and takes delay buffers off the roots of regions that
came out late, ahead of round 1's hold repair. Trial eco-1 ran that stage
at four threads on route-15's ``9_edges.odb`` in a scratch folder. It took
one buffer each from regions bank2_2 (0.113 ns late), bank3_0 (0.165 ns)
and bank3_1 (0.097 ns), and Table 3 compares the stage's routed result
with route-15's own functional ECO stage, which ran without it.

.. table:: Table 3  Functional ECO stage on route-15's routed database

   ==============================  ==================  ==================
   Figure (ECO extraction)         Route-15            Eco-1
   ==============================  ==================  ==================
   clk sinks at slow               3.058 to 3.514 ns   3.060 to 3.414 ns
   setup                           -0.043 ns           -0.038 ns
   hold                            +0.024 ns           +0.028 ns
   ==============================  ==================  ==================

Route-15 itself was built before this change (commit 8f768be) and does
not carry it.

The routed picture of route-15 is ``runs/routed_15.png`` (``make
picture``).

6. Route-15 sign-off
--------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on route-15's build
at commit c14576f from 01:05. The sign-off command ended after 96 minutes
(DRC 5,204 s) with::

   SIGNOFF FAIL burnet_acq (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The goals passed (8 of 8), among them the virus power: 79.016 mW against
route-14's 93.571 mW, which meets the goal of 85.0 mW and the plan of about
80 mW. The record file that the run wrote was not committed, since the run
is not signed off. Table 5 compares the main figures with route-14.

.. table:: Table 5  Route-15 against release 1.0 at sign-off

   ===================================  ==================  ==================
   Figure                               Route-14 (1.0)      Route-15
   ===================================  ==================  ==================
   virus power                          93.571 mW           79.016 mW
   clock network                        29.632 mW           15.454 mW
   registers                            28.698 mW           28.299 mW
   combinational                        11.248 mW           11.259 mW
   macros                               23.951 mW           23.951 mW
   clock pin slew, typical              129.2 ps            113.0 ps
   port skew, shift, slow               1.038 ns            0.302 ns
   port skew, spi_sck func, slow        1.081 ns            0.481 ns
   clock insertion, slow (own check)    3.210 ns            3.486 ns
   clock skew, slow (own check)         0.419 ns            0.447 ns
   insertion and skew, typical          2.053, 0.266 ns     2.234, 0.287 ns
   insertion and skew, fast             1.417, 0.198 ns     1.536, 0.199 ns
   VDD drop, virus load and 1.25 times  1.494%, 1.868%      1.235%, 1.543%
   VSS drop, virus load and 1.25 times  0.981%, 1.226%      0.807%, 1.009%
   cell area                            727,658 um2         703,285 um2
   ===================================  ==================  ==================

The clock insertion at slow is 14 ps under its limit of 3.5 ns, at bank 3's
tap bank, the region that the region balance of section 5 moves earlier.
The electrical check failed on one pin in each mode:

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_sample_store.g_sample[2].u_ram.u_macro/A_REN 0.6083 ns (at most 0.5952)

The pin is sample memory 2's read enable, driven by an ``sg13g2_nor3_1``
about 400 um away together with an inverter beside it. The setup ECO stage
buffers nets over their slew limit on its own extraction, which did not
read this one over, and no stage keeps a margin under the macro pins'
limit. Table 4 gives the worst slack of each mode and corner, read from
the sign-off run's timing reports.

.. table:: Table 4  Worst slack of route-15 at sign-off (ns)

   =============  ======  =======  ======  ======  =======  ======
   Mode           Setup                    Hold
   -------------  -----------------------  -----------------------
   \              slow    typical  fast    slow    typical  fast
   =============  ======  =======  ======  ======  =======  ======
   func, bist     +0.176  +2.763   +4.261  +0.204  +0.119   +0.067
   shift          +0.478  +3.758   +5.454  +0.204  +0.119   +0.067
   =============  ======  =======  ======  ======  =======  ======

Shift setup at slow rose from +0.003 to +0.478 ns, with no delay on the
SPI test branch. Hold at fast is +0.067 ns, above the 0.05 ns target,
where the flow's own extraction had read +0.024 ns.

7. Breakdown after the change
-----------------------------

``make power-breakdown`` on route-15's sign-off files took the clock tree
from the ``u_pad_clk`` pad's core side, since release 1.1 puts a buffer
ahead of the net ``clk_core`` where the script used to start. From
``clk_core`` it had missed that buffer and stopped on the mismatch with
sign-off's clock group (15.428 against 15.454 mW). On route-14's files the
new start gives the same 1,415 clock cells and 93.571 mW. Table 6 gives
the clock network of route-15 by cell type.

.. table:: Table 6  Route-15's clock network by cell type (typical corner)

   ==================  =====  ===============  ======  ===================
   Cell                Cells  Register loads   mW      Leaf drivers, mW
   ==================  =====  ===============  ======  ===================
   ``sg13g2_buf_16``   264    0                7.664   none
   ``sg13g2_buf_2``    496    2,549            4.100   354, 3.479
   ``sg13g2_buf_4``    253    1,808            3.602   238, 3.506
   ``sg13g2_buf_8``    11     16               0.054   2, 0.054
   gates and muxes     6      0                0.033   none
   ==================  =====  ===============  ======  ===================

The leaves now take 7.0 mW. The builder's branches above them are 264
``sg13g2_buf_16`` at 7.66 mW, half of the clock network, and were not
sized by their load in this release. Registers (28.30 mW), logic and
macros are as in release 1.0.

8. Own checks of route-15
-------------------------

The own checks of ``make signoff`` all passed on route-15's build, after
the failing sign-off run: the IR statement (VDD 1.235% and VSS 0.807% at the
virus load, 1.543% and 1.009% at 1.25 times), the four-state simulations of
the RTL, synthesized and final netlists (33 items each), the clock tree
(Table 5), the scan shift (23 items), BIST with faulty macros on the RTL
and the final netlist (7 items each), the shift power (32.96 mW against the
virus power of 79.02 mW), the floorplan check (15 items) and the hand-off
views (41 port arcs at each corner within 20 ps). The target itself ended
with make's error, because the sign-off command failed. The drop maps,
``make views-faults`` and the release bars were not run for route-15.

9. Route-16
-----------

Route-16 carries the region balance of section 5 (commit 8f768be) and a
slew guard under the macro pins' limit in the setup ECO stage (commit
e2d78a8). It passed sign-off at 78.979 mW with clock insertion of 3.385 ns
at slow, and is release 1.1 (record *Release 1.1: route-16*). The
builder's ``sg13g2_buf_16`` branches (7.66 mW) stay the next clock power
lever.
