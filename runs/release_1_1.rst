.. ------------------------------------------------------------------
.. release_1_1.rst    Route-16: the build, record and release bars of release 1.1
.. ------------------------------------------------------------------

Release 1.1: route-16
=====================

Route-16 is release 1.1. It carries the clock tree built for power of
route-15 (record *Clock tree for power*) together with two changes to the
ECO stages on the routed database: the region balance of the functional
ECO stage (commit 8f768be, trial eco-1 in that record) and a slew guard
under the macro pins' limit in the setup ECO stage (commit e2d78a8). Every
figure below comes from the runs named here, at eight threads.

1. What changed after route-15
------------------------------

Route-15 failed sign-off on one pin: sample memory 2's ``A_REN`` at
0.608 ns of slew against the SRAM view's 0.5952 ns at slow. Its driver is
an ``sg13g2_nor3_1`` about 400 um away. The setup ECO stage read the pin at
0.585 ns, under the limit, and the routing of the shift and clock ECO
stages took it to 0.618 ns on the flow's extraction. The setup ECO stage
now also buffers the driver of every macro signal input above 0.50 ns at
slow (84% of the limit), which keeps 0.095 ns for that drift, about three
times what route-15 showed. On route-16 it found four pins::

   [INFO FLW-0127] u_core.u_sample_store.g_sample[0].u_ram.u_macro/A_REN at 0.682 ns over the macro guard
   [INFO FLW-0127] u_core.u_sample_store.g_sample[0].u_ram.u_macro/A_WEN at 0.690 ns over the macro guard
   [INFO FLW-0127] u_core.u_sample_store.g_sample[2].u_ram.u_macro/A_ADDR[7] at 0.586 ns over the macro guard
   [INFO FLW-0127] u_core.u_sample_store.g_sample[2].u_ram.u_macro/A_REN at 0.585 ns over the macro guard
   [INFO FLW-0128] 4 macro pins over the guard of 0.50 ns
   [INFO FLW-0111] 8 setup buffers

The first two were already over their limit there and the older rule
buffers them as well; the last two are new. The region balance took one
delay buffer each from regions bank2_2, bank3_0 and bank3_1, as in trial
eco-1, and the functional ECO stage ended with the clk sinks from 3.060 to
3.414 ns at slow on the flow's extraction (route-15: 3.058 to 3.514 ns).

2. Build
--------

Route-16 was built in a fresh clone of commit e2d78a8 by ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``. Its build folder was seeded with
route-15's stages up to ``9_edges.odb``, whose inputs (flow scripts,
constraints, RTL and the databases before them) are the same in content at
both commits; make's content stamps therefore kept them, and make began
with the functional ECO stage at 03:31. The ECO stages and the final stage
took until 05:43.

At the same time a second fresh clone of commit e2d78a8, with an empty
build folder, was built by ``make edges THREADS=8`` (03:32 to 05:20) and
``make build/burnet_acq/final.gds THREADS=8`` (05:25 to 07:39). Its
databases were compared with route-15's and route-16's at each stage.
Table 1 gives the results.

.. table:: Table 1  The empty-folder build against route-15 and route-16 (SHA-256)

   =====================  =====================================  ========================
   File                   SHA-256 (first 16 digits)              Same as
   =====================  =====================================  ========================
   ``1_synth.v``          ``234ab134c4ca49e7``                   route-15 (and route-14)
   ``5_dpl.odb``          ``ca75ac3fc012935d``                   route-15 (and route-14)
   ``6_chains.odb``       ``9efe4c03146cb6fe``                   route-15 (and route-14)
   ``7_cts.odb``          ``323ddac3f17ba4e8``                   route-15
   ``9_route.odb``        ``85ced1cd304d8045``                   route-15
   ``9_edges.odb``        ``991e4530a5de9a0b``                   route-15
   ``9_eco_func.odb``     ``ebb966cba36540cf``                   route-16
   ``9_eco_setup.odb``    ``0f294d3a4dd3d0f3``                   route-16
   ``9_eco.odb``          ``2c5af9b2a62242a0``                   route-16
   ``10_final.odb``       ``6aba6e34c0ebbda8``                   route-16
   ``final.gds``          ``93a6265416ccec2c``                   route-16
   ``final.v``            ``230bbfce2eabd26a``                   route-16
   ``final.def``          ``3f6694c1219ff2f5``                   route-16
   ``scan_chains.tsv``    ``9466054f3ddb99db``                   route-16
   =====================  =====================================  ========================

A clone of the release commit with an empty build folder therefore builds
by make, at eight threads, the same database, GDS, netlist and chain
hand-off that the runs below signed off. The chain hand-off's header names
the full sums::

   # database  build/burnet_acq/10_final.odb    sha256 6aba6e34c0ebbda8d904e837dc9589cda70c9c803d90bff17c5c7ba5408acae3
   # gds       build/burnet_acq/final.gds       sha256 93a6265416ccec2c9b832492828142ea638ee513f66b90ac6abace5a4d6c772c
   # netlist   build/burnet_acq/final.v         sha256 230bbfce2eabd26ae8b78d450b217e45d267757c605e0c6bab8c4835ae39dec8

The chains are 1,094, 1,094, 1,093 and 1,093 flops long, and chain 2's
position 517 is the same flop at the same place as in release 1.0.

3. Whole run with --record
--------------------------

The sign-off command of the recorded run ran from 05:44 to 07:09 (DRC
5,132 s, the longest check) and ended::

   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=78.979 period_ns=7.1428 setup_slack_ns=0.17807 hold_slack_ns=0.06673 ...
   SIGNOFF PASS burnet_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Commit fd2e593 holds the ``runs/signoff.csv`` that it wrote. Every own
check of the target passed (make's status 0 at 07:26); Table 2 gives them.

.. table:: Table 2  Own checks of the recorded run

   ============================  =======  ======================================================
   Check                         Verdict  Figure
   ============================  =======  ======================================================
   IR statement                  pass     VDD 1.234%, VSS 0.806%, at 1.25 times 1.543% and 1.008%
   four-state, three netlists    pass     33 items each (RTL, synthesized, final)
   clock tree                    pass     insertion 3.385 / 2.171 / 1.493 ns, skew 0.347 /
                                          0.226 / 0.169 ns at slow / typical / fast
   scan shift                    pass     23 items, 140 s
   BIST faults, RTL and final    pass     7 items each
   shift power                   pass     32.95 mW against 78.98 mW
   floorplan                     pass     15 items
   hand-off views                pass     every view read back, 41 arcs at each corner within 20 ps
   ============================  =======  ======================================================

Table 3 gives the worst slack of each mode and corner, read from the
run's timing reports (the least ``slack`` of each ``setup.rpt`` and
``hold.rpt``).

.. table:: Table 3  Worst slack of route-16 at sign-off (ns)

   =============  ======  =======  ======  ======  =======  ======
   Mode           Setup                    Hold
   -------------  -----------------------  -----------------------
   \              slow    typical  fast    slow    typical  fast
   =============  ======  =======  ======  ======  =======  ======
   func, bist     +0.178  +2.778   +4.270  +0.205  +0.119   +0.067
   shift          +0.510  +3.777   +5.466  +0.205  +0.119   +0.067
   =============  ======  =======  ======  ======  =======  ======

From the run's report: clock pin slew at typical 112.4 ps (limit 150);
port register skew in shift 0.292 ns at slow (limit 1.2) and 0.482 ns for
``spi_sck`` in func (limit 1.5); no pin over its slew, capacitance or
fanout limit apart from the pads listed under ``[[timing.macro_pin]]``;
mutants 86.7% of all (26 of 30) and 95% of control; line coverage
98.6%, branch coverage 97.5%; 38,463 logic cells; DRC and LVS clean.

4. Power after the change
-------------------------

``make power-breakdown`` on the recorded run's files gave, at the typical
corner and the workload's activity::

   Group           Cells      mW      %  Sign-off
   clock network    1028  15.439   19.5    15.439
   registers        4374  28.297   35.8    28.297
   combinational   43471  11.239   14.2    11.239
   macros             12  23.951   30.3    23.951
   pads              194   0.053    0.1     0.053
   total          144322  78.979  100.0    78.979

Against release 1.0 (93.571 mW; record *Power breakdown of release 1.0
(route-14)*) the clock network fell from 29.632 to 15.439 mW and the
registers from 28.698 to 28.297 mW; logic and macros are unchanged. By
cell type the clock network is 264 ``sg13g2_buf_16`` branches at
7.663 mW, 493 ``sg13g2_buf_2`` at 4.086 mW, 253 ``sg13g2_buf_4`` at
3.603 mW and 11 ``sg13g2_buf_8`` at 0.054 mW; the 595 cells that drive
registers, 540 of them with 7 or 8 registers, take 7.036 mW. As in
release 1.0, 3,011 registers toggle less than once in 100 cycles (16.15 mW
against 16.45 mW), among them all of peak sort (944 flops, 5.64 mW) and the
noncoherent accumulators (644 flops, 3.84 mW).

5. Drop maps
------------

``make ir-map`` on the recorded run drew ``runs/ir_vdd.png`` and
``runs/ir_vss.png`` (record *Static IR drop at the virus load*, section 8).
The worst VDD point is the hold buffer ``hold23516`` at (1505.0, 986.3) um,
4 um from the matched filter region, at 14.8 mV; the worst VSS point a
filler at (1464.2, 1307.9) um, 11 um from it, at 9.7 mV.

6. Release bars
---------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran on route-16's
build at commit fd2e593 (flow inputs those of e2d78a8, with the recorded
``runs/signoff.csv``) from 07:33; the sign-off command ended at 08:05
(DRC 1,902 s) with::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS burnet_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check of the target passed again with the figures of
Table 2 (make's status 0 at 08:17). ``make views-faults`` then rejected
every spoiled view ("VIEW FAULTS PASS: every spoiled view was rejected").

7. Attempts of release 1.1
--------------------------

Table 4 lists every attempt at the power target. The tree-stage trials
and route-15 are described in the record *Clock tree for power*.

.. table:: Table 4  Attempts of release 1.1

   ============  ==============================================  =================  ===============================================
   Attempt       Change                                          Power              Result
   ============  ==============================================  =================  ===============================================
   cts-9         own leaves, no dummy loads                      79.2 mW, estimate  clk pins 3.454 to 3.929 ns at slow on GR, stopped
   cts-10        cts-9 with buf_4 leaves                         81.1 mW, estimate  insertion unchanged, stopped
   cts-11        plus a buffer beside the clk pad                79.3 mW, estimate  156 leaves over 0.2 ns of slew, stopped
   cts-12        group-aware leaves, sized by slew               79.5 mW, estimate  setup -0.05, hold +0.04 ns on GR
   cts-13        leaves within 90 um                             stopped            959 leaves, 0.3 ns more insertion
   route-15      cts-12 with 250 um span, built to sign-off      79.016 mW          SIGNOFF FAIL: electrical (one macro pin slew)
   route-16      route-15 with region balance and macro guard    78.979 mW          SIGNOFF PASS (this record)
   ============  ==============================================  =================  ===============================================

The estimates are the flow's own at the tree stage (typical corner,
route-14's activity, placement parasitics) and are marked as such; the
power of route-15 and route-16 is sign-off's ``power_mw``.

8. What was not run
-------------------

- The clock gating of held registers, the sizing of the builder's
  ``sg13g2_buf_16`` branches by their load and the sizing of cells on
  paths with slack were not tried; the power goal was met without them.
- The stages up to ``9_edges.odb`` of the recorded run are route-15's; the
  empty-folder build of section 2 gave the same databases, and its own
  sign-off was not run.
