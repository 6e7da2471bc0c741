.. ------------------------------------------------------------------
.. release_1_2.rst    Release 1.2: route-18
.. ------------------------------------------------------------------

Release 1.2: route-18
=====================

Release 1.2 adds spare cells and a metal-programmable VERSION to the base
(specification, sections 12.5 and 12.6), a metal-only ECO stage (section
12.7), and every SRAM access to the virus load (``make macro-access``).
Route-18 is its layout. The function, the testbench and the limits are
those of release 1.1.

1. Attempts
-----------

.. table:: Table 1  Attempts of release 1.2

   ==========  =============================  ======================================================
   Run         Commit                         Result
   ==========  =============================  ======================================================
   spares-1    bff4ac9 and trial flow         legalization stopped (DPL-0017), groups in the filter
   spares-2    bff4ac9 and trial flow         legalization stopped, filter region at 16% room
   spares-3    bff4ac9 and trial flow         legal; setup -0.106 ns after legalization
   spares-4    c208eee                        legal; setup +0.321 ns after legalization
   cts-14 to   spares-3, spares-4             tree trials; cts-20 chosen (region medians 3.092 to
   cts-20                                     3.248 ns, setup -0.65 ns after the tree stage's repair,
                                              clock 13.4 mW at slow from placement parasitics)
   route-17    c208eee                        built to the GDS; DRC and LVS clean; its spare tie nets
                                              were named like their tie cells, which stopped
                                              sign-off's parasitics, power, gate-level and logic
                                              checks
   route-17r   route-17, 168 tie nets         timing, power, IR, gate-level and logic groups pass
               renamed                        (estimates for the release): 83.397 mW, setup +0.141 ns
   route-18    8bc2075, fresh clone           release: SIGNOFF PASS, 29 passed
   ==========  =============================  ======================================================

The records *Spare cells: placement and clock tree trials* and
*Route-17* give the runs before route-18. Commit 6e62ea4 names each spare
tie net ``<tie cell>_net``, which is the one flow change between route-17
and route-18 besides the sorted timing models. Route-18's tree stage gave
the same region medians and register arrivals on its global route as
cts-20 (3.092 to 3.248 ns, and 3.071 to 3.394 ns).

2. Build
--------

Route-18 was built in ``/work/rel12``, a fresh clone of commit 8bc2075
with ``build/`` a link to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``. The flow ran from 20:31 to 22:21
(1 h 50 min): synthesis and floorplan 1 min, placement, repair and
legalization 5 min, the tree stage 5 min, global and detailed routing
26 min, the macro edges stage 9 min, the functional ECO stage 32 min, the
setup, shift and clock ECO stages 26 min, and the final stage 6 min. The
chain hand-off ``scan_chains.tsv`` and ``spare_flops.tsv`` were written
from the final database.

.. table:: Table 2  Released files (SHA-256)

   ==================================  ====================================================================
   File                                SHA-256
   ==================================  ====================================================================
   ``build/burnet_acq/10_final.odb``   ``a8fae54726bc12b92178e928fcbc3cc9886186544d0a6505999221446d95944d``
   ``build/burnet_acq/final.gds``      ``f50596bfdc6197462239884b4a66dbaf84ed2a15f6fd77a91e3c91678b542246``
   ``build/burnet_acq/final.v``        ``23fbca5526001d550183301d584d2b279a3f142196883b55274b0cd61cdada3b``
   ==================================  ====================================================================

3. Sign-off with --record
-------------------------

The whole run ended::

   SIGNOFF PASS burnet_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC took 2,883 s and LVS 859 s. The 22 recorded figures are in
``runs/signoff.csv`` (commit 173f12c). Table 3 gives the slack of each
mode and corner.

.. table:: Table 3  Worst slack of route-18 (ns)

   ======  ============  ===========  ============  ===========  ============  ===========
   Mode    Setup slow    Hold slow    Setup typ     Hold typ     Setup fast    Hold fast
   ======  ============  ===========  ============  ===========  ============  ===========
   func    +0.141        +0.193       +2.854        +0.121       +4.273        +0.057
   bist    +0.141        +0.193       +2.854        +0.121       +4.273        +0.057
   shift   +0.611        +0.193       +3.755        +0.121       +5.404        +0.057
   ======  ============  ===========  ============  ===========  ============  ===========

The clock tree check on sign-off's parasitics gave an insertion and skew
of 3.357 and 0.340 ns at slow, 2.246 and 0.282 ns at typical and 1.604
and 0.257 ns at fast (4,144 clock pins of clk). Clock pin slew at typical
was 112.1 ps. Port register skew was 0.374 ns for shift and 0.496 ns for
``spi_sck`` at slow.

Power at the virus load was 83.397 mW: clock 15.131, sequential 28.388,
combinational 11.002 and macros 28.863 mW, of which 4.913 mW are the
macro access settings. The drop was 1.313% on VDD and 0.870% on VSS, and
at 1.25 times that load 1.642% and 1.087% (``scripts/ir_statement.py``).
``runs/ir_vdd.png`` and ``runs/ir_vss.png`` are the maps of this run
(``make ir-map``). The worst VDD drop, 15.8 mV, is at a bank 3 clock
buffer 4 um from the matched filter region.

4. Macro access count
---------------------

``make macro-access`` counted each SRAM port's accesses in the workload's
sign-off window and compared them with sign-off's power table of this
run:

.. table:: Table 4  Access power per macro kind (mW)

   ===================================  =====  ==========  ===================  ========  ============
   Kind                                 Count  Full count  Counted by sign-off  Missing   Setting each
   ===================================  =====  ==========  ===================  ========  ============
   ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4      27.8315     23.3245              4.5070    1.1268
   ``RM_IHPSG13_1P_256x64_c2_bm_bist``  4      0.4357      0.0299               0.4059    0.1015
   ``RM_IHPSG13_1P_256x32_c2_bm_bist``  4      0.0000      0.0000               0.0000    none
   ===================================  =====  ==========  ===================  ========  ============

The settings add 4.913 mW to sign-off's load. The coherent memories each
miss the same 1.1268 mW, so the even spread over the kind is right in
place. The sample memories' 0.406 mW is drawn by memory 0 alone and is
spread over four instances, right in total only. The settings that the
run wrote equal the committed ``signoff/macro_access.toml``.

5. Own checks
-------------

Every own check of ``make signoff`` passed on route-18:

- the IR statement: ``IR AT VIRUS LOAD PASS``;
- the macro access count: ``MACRO ACCESS PASS``;
- the four-state simulations of the RTL, the synthesized and the final
  netlist: 33 items each;
- the clock tree at three corners: ``CLOCK TREE PASS``;
- the scan shift: 23 items, four chains of 1,094, 1,094, 1,093 and 1,093
  flops, every position unloading its flop, no spare flop listed;
- BIST with a stuck read bit: 7 items on the RTL and 7 on ``final.v``;
- the shift power: 32.91 mW at 25 MHz, 39.5% of the virus power;
- the floorplan check: 15 items, the filter region 51.6% full;
- the hand-off views: every view read back, 41 arcs a corner within
  20 ps of the chip.

``make views-faults`` then rejected every spoiled view, and the sorted
timing models of a second clone equalled these byte for byte (record
*Hand-off views of route-10*, section 10). ``make picture`` drew
``runs/routed_18.png``.

6. ECO rehearsal
----------------

The rehearsal ran on a copy of route-18's final database and GDS. The
record *Metal-only ECO stage*, section 3, gives it in full. Its sign-off
ended ``SIGNOFF PARTIAL burnet_acq_eco (not signed off): 23 passed``,
with frozen 12 of 12, equivalence and rtl against the patched RTL, setup
+0.141 ns at slow, hold +0.058 ns at fast, DRC and LVS clean, and the
directed test passed on its final netlist.

7. Release bars
---------------

The clone was moved to commit 628be97, whose flow inputs are those of
8bc2075, so make rebuilt nothing. ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` then ran the release bars and the own checks, from 23:37 to
00:19, and ended::

   SIGNOFF PASS burnet_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 24 of 24 figures against ``runs/signoff.csv``.
DRC took 1,063 s and noted that the kit's extra rules are not run for a
release of over 10,000 cells. Every own check of the target passed again
with the figures of section 5. ``signoff/pending`` is empty. The tag
``v1.2`` is on the commit that records this run; its flow inputs are
those of 8bc2075.

8. Not run
----------

- A second build of route-18 from an empty ``build/`` to compare the GDS
  byte for byte, as release 1.1 did. Route-18 itself was built from empty.
- The kit's extra DRC rules, which sign-off leaves out at this size.
- The power breakdown (``make power-breakdown``) on route-18; route-17r's
  breakdown stands for it (record *Route-17*), with the same total.
