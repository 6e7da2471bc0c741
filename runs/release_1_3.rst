.. ------------------------------------------------------------------
.. release_1_3.rst    Release 1.3: metal-only stepping of route-18
.. ------------------------------------------------------------------

Release 1.3: metal-only stepping of route-18
============================================

Release 1.3 makes BIST_FAIL an interrupt source, enabled by INT_ENABLE[12],
and turns VERSION to 0x02, so that the ID register reads 0x42410230. It is a
metal-only stepping of release 1.2: the layout is route-18 with spare cells
and tie partners connected on Metal1 to Metal5 and their vias. The run is
named step-1. The change was rehearsed on a copy of route-18 before
(record *Metal-only ECO stage*, section 3). Here it is merged into
``rtl/``, the stage holds every wire that it does not need to move, and the
whole stepping is signed off as the release.

1. Attempts
-----------

Table 1 lists every run of this release, failed ones too.

.. table:: Table 1  Runs of release 1.3

   ===========  ==============================  =====================================================
   Run          Commit and place                Result
   ===========  ==============================  =====================================================
   route-18b    v1.2 (c5f1169), fresh clone     release 1.2 rebuilt from its tag, 1 h 46 min at eight
                                                threads: database, GDS, netlist, ``scan_chains.tsv``
                                                and ``spare_flops.tsv`` equal route-18's byte for byte
   held-1       a33a936, on route-18's files    held-wire stage, strict hold: 8 router markers (4
                                                shorts) from the 3rd to the 64th iteration, stopped
   held-2       a33a936, on route-18's files    held-wire stage with released neighbours: 26 nets
                                                routed, no marker, no antenna violation, 13.6 min at
                                                four threads
   step-trial   960f892, held-2's files         whole sign-off run on held-2's database and GDS
                                                (see section 4)
   step-1       fresh clone, base at 861fc2d,   release: base equal to release 1.2, stepping equal
                stepping and sign-off at        to held-2 byte for byte, sign-off below
                960f892
   ===========  ==============================  =====================================================

2. Base
-------

``rtl/`` holds release 1.3. The base is built from release 1.2's RTL, which
``scripts/base_rtl.sh`` makes in ``build/base/`` from ``rtl/`` with
``base/rtl_1_2.patch`` and holds to the 29 SHA-256 sums of
``base/rtl_1_2.sha256``. Run on an ``rtl/`` with one line added to
``carrier_nco.sv``, it stopped::

   rtl/carrier_nco.sv: FAILED
   FAIL  rtl/ no longer gives release 1.2's RTL

Synthesis of the base RTL gave release 1.2's netlist (``1_synth.v``,
``8f269fba...``). Two clones rebuilt route-18 from an empty ``build/``
at eight threads. Route-18b is a fresh clone of tag ``v1.2``, which shows
that the tag still builds, and every stage database from synthesis to
the macro edges stage matched route-18's as it was written. Step-1 is a
fresh clone of commit 861fc2d, whose flow reads the base RTL through
``DESIGN_FILE`` and whose fill stops on its own errors. Its ``make
base-check`` printed::

   10_final.odb: OK
   final.gds: OK
   final.v: OK

Table 2 gives the sums, which are release 1.2's.

.. table:: Table 2  Base of release 1.3 against release 1.2 (SHA-256)

   ================  ====================================================================  =========
   File              Route-18, route-18b and step-1's base                                 Equal
   ================  ====================================================================  =========
   ``10_final.odb``  ``a8fae54726bc12b92178e928fcbc3cc9886186544d0a6505999221446d95944d``  yes
   ``final.gds``     ``f50596bfdc6197462239884b4a66dbaf84ed2a15f6fd77a91e3c91678b542246``  yes
   ``final.v``       ``23fbca5526001d550183301d584d2b279a3f142196883b55274b0cd61cdada3b``  yes
   ================  ====================================================================  =========

Step-1's clone built the base with ``make base-check THREADS=8`` at commit
861fc2d and was then brought to commit 960f892, which changed no input of
a base stage, so make's content stamps kept the base and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` built the stepping and ran the checks.

3. Stepping
-----------

``make stepping`` wrote the change file again from the base
(``make eco-change``), which equalled ``eco/bist_fail_irq.tcl``, and ran
the metal-only stage at eight threads. The stage parks the two displaced
VERSION ties on nets of their own, routes the touched nets in a scratch
session with every other net held, and writes the routed nets back into
the base's database::

   [INFO FLW-0157] after the edits: 144652 cells, none added, moved or removed
   [WARNING FLW-0209] round 1: 4 markers on routed nets, held neighbours released: _32798_ spare_grid_3_2_tie_0_net net18713
   [INFO FLW-0202] router markers: 0 on routed nets, 0 between held wires (0 on the unchanged base, 0 added)
   [INFO FLW-0210] 26 nets routed (3 held neighbours released: _32798_ spare_grid_3_2_tie_0_net net18713), listed in build/stepping/eco_metal_routed_nets.txt
   [INFO FLW-0208] 49769 held signal nets keep their wires exactly
   [INFO FLW-0180] 104925 supply shapes unchanged

Step-1's database, GDS and netlist equal held-2's byte for byte, although
held-2 ran at four threads and step-1 at eight. Table 3 gives every net
whose wires changed. Sign-off's frozen check counts 28 nets rerouted: the
23 that the change touches and that keep two pins or more, the 3 held
neighbours that the router released, and 2 touched nets that lost their
wires because a move left one pin on each. The two parked nets are new and
have no wire.

.. table:: Table 3  Nets with changed wires in step-1

   =======================================  =====  =========================================================
   Nets                                     Count  Why the wires changed
   =======================================  =====  =========================================================
   ``eco_*`` (9 new nets)                   9      new connections of the spares
   ``id_version_value[0]``, ``[1]``         2      VERSION bits moved to the partner ties
   ``clk_leaf_free_1_19``, ``net19700``     2      clock and reset of the spare flop
   ``bus_wdata[12]``, ``_03200_``,          7      existing logic nets whose loads changed: a spare input
   ``_32694_``, ``_32693_``,                       added, and for ``_02920_`` the ``irq`` flop's input
   ``_02920_``, ``_32797_``,                       moved to the new next state
   ``_32696_``
   ``spare_grid_3_2_tie_2_net``,            3      tie nets that lost the inputs of the used spares
   ``spare_pass_sequencer_0_tie_0_net``,
   ``spare_pass_sequencer_0_tie_1_net``
   ``_32798_``,                             3      held neighbours, released after 4 Metal2 spacing markers
   ``spare_grid_3_2_tie_0_net``,                   in round 1 between their wires and routed nets beside
   ``net18713``                                    newly connected pins of the near group
   ``_32697_``,                             2      one pin left (the read term's old output, whose load
   ``spare_grid_3_2_tie_3_net``                    ``_46206_/C`` moved, and a tie whose loads were taken),
                                                   so the wire was removed
   =======================================  =====  =========================================================

Table 4 gives the shapes that changed on each routing layer against
release 1.2's GDS, from ``eco_metal_masks.tsv``. Only Metal1 to Metal5
and Via1 to Via4 changed, so the stepping needs those nine masks. Every
pin, text and resistor layer of them and Metal1's fill are unchanged, and
every shape outside them equals release 1.2's.

.. table:: Table 4  Changed shapes per layer, step-1 against route-18

   ================  =======  =========  =========  =======  =====
   Layer             GDS      Release    Now        Removed  Added
   ================  =======  =========  =========  =======  =====
   Metal1            8/0      8,029,995  8,030,002  11       18
   Via1              19/0     3,152,672  3,152,679  11       18
   Metal2            10/0     4,258,495  4,258,597  191      293
   Metal2 fill       10/22    353,354    353,314    116      76
   Via2              29/0     1,847,027  1,847,072  59       104
   Metal3            30/0     1,772,493  1,772,683  117      307
   Metal3 fill       30/22    257,276    257,255    40       19
   Via3              49/0     1,013,831  1,013,886  2        57
   Metal4            50/0     183,532    183,683    6        157
   Metal4 fill       50/22    451,557    451,189    2,041    1,673
   Via4              66/0     464,725    464,766    2        43
   Metal5            67/0     72,275     72,343     5        73
   Metal5 fill       67/22    496,908    496,893    381      366
   ================  =======  =========  =========  =======  =====

The change uses 11 of the 512 spares and partners: three cells of
``spare_pass_sequencer_0`` (a flop, the mux and the buffer), six of
``spare_grid_3_2`` (both nand2, both inverters, the a21oi and the o21ai)
and the partners ``spare_version_0`` and ``spare_version_1``. The 501
others are left, among them 83 flops, and ``spare_inventory.tsv`` beside
``spare_flops.tsv`` counts them per group and kind. The displaced ties
``u_bit0`` and ``u_bit1`` now serve as partners of bits 0 and 1.

``make chains-compare`` found the stepping's ``scan_chains.tsv`` equal to
the base's below its header (4,374 flops, chains of 1,094, 1,094, 1,093
and 1,093 in the same order and places).

4. Sign-off's cell count
------------------------

In the rehearsal sign-off's frozen check counted 2 cells added and 2
removed, while the stage found all 144,652 cells unchanged. The frozen
check's own files show the cause. Its ``start.txt`` and ``final.txt`` list
the same 144,652 instances with the same masters and places, and its
``start.v`` and ``final.v`` hold the same instance names. They differ in
the ties of VERSION bits 0 and 1. In the base, ``spare_version_0`` and
``spare_version_1`` have no pin connected, and in the rehearsal the moves
left ``u_bit0`` and ``u_bit1`` with no pin connected. The count therefore
takes an instance with no connected pin as absent.

The fix in the database is to leave no cell without a connection: the
change file parks each displaced tie on a net of its own. With only that
change, on a copy of the rehearsal's database, frozen counted 2 added and
0 removed, and step-1 gives the same. The 2 added are the partners, which
have no connected pin in release 1.2's database and so cannot be counted
as present at the start. Nothing in frozen fails on it, so no pending row
stands. The count is sign-off's reading of a pinless instance, and the
record names the two cells.

5. Sign-off
-----------

The whole run with ``--record`` in step-1's clone ended::

   PASS  frozen       12 of 12 items passed, 215 s
   PASS  drc          3 of 3 items passed, 3022 s
   SIGNOFF PASS burnet_acq: 30 passed; not applicable: rebuilt, levels, faults, record

and every own check of ``make signoff`` passed (Table 5). Commit 592b093
holds the ``runs/signoff.csv`` that it wrote. The release bars ran in the
same clone at commit 592b093, whose flow inputs are those of 960f892, as
``make signoff SIGNOFF_FLAGS="--release --out build/signoff/release"
SIGNOFF_OUT=build/signoff/release THREADS=8``, so that the record run's
files stayed for the drop maps while the bars ran. They ended::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS burnet_acq: 31 passed; not applicable: rebuilt, levels, faults

The IR statement of that target reads the default run folder, which is
the record run's, on the same database. Step-trial, the same sign-off on
held-2's files (equal to step-1's), had ended ``SIGNOFF PASS
burnet_acq: 31 passed`` an hour before, with the same figures.

Table 5 gives the figures of step-1 against route-18.

.. table:: Table 5  Release 1.3 (step-1) against release 1.2 (route-18)

   =====================================  ================================  ================================
   Figure                                 Route-18                          Step-1
   =====================================  ================================  ================================
   Setup at slow, func and bist           +0.141 ns                         +0.144 ns
   Setup at typical and fast, func        +2.854, +4.273 ns                 +2.852, +4.273 ns
   Setup at slow, typical, fast, shift    +0.611, +3.755, +5.404 ns         +0.608, +3.753, +5.402 ns
   Hold at slow, typical, fast            +0.193, +0.121, +0.057 ns         +0.193, +0.121, +0.057 ns
   Insertion and skew, slow               3.357 / 0.340 ns                  3.361 / 0.343 ns
   Insertion and skew, typical            2.246 / 0.282 ns                  2.249 / 0.285 ns
   Insertion and skew, fast               1.604 / 0.257 ns                  1.606 / 0.259 ns
   Registers on clk (clock tree check)    4,112                             4,113
   Clock pin slew at typical              112.1 ps                          112.1 ps (4,375 pins)
   Port skew at slow, shift and spi_sck   0.374, 0.496 ns                   0.373, 0.495 ns
   Virus power                            83.397 mW                         83.409 mW
   Clock, sequential, combinational       15.131, 28.388, 11.002 mW         15.137, 28.393, 11.002 mW
   Macros (settings included)             28.863 (4.913) mW                 28.863 (4.913) mW
   Drop VDD, VSS at the virus load        1.313%, 0.870%                    1.314%, 0.870%
   Drop at 1.25 times                     1.642%, 1.087%                    1.642%, 1.087%
   Shift power                            32.91 mW                          32.91 mW
   Mutants, control                       86.7%, 95%                        86.7%, 95%
   Coverage, lines and branches           98.6%, 97.5%                      98.6%, 97.5%
   Scan shift                             23 items                          23 items
   BIST faults, RTL and final netlist     7 items each                      37 items each
   Four-state, three netlists             33 items each                     33 items each
   DRC, LVS                               clean                             clean
   =====================================  ================================  ================================

The spare flop's clock joins ``clk_leaf_free_1_19``, which then has 8
clock pins, the fanout limit. The worst clock pin slew at typical is still
112.1 ps at another leaf. ``make macro-access`` on the new RTL gave the
committed ``signoff/macro_access.toml`` again, and ``make power-breakdown``
attributes 83.409 mW, sign-off's total, with the held flops at 16.154 mW.

6. Testbench and fault bench
----------------------------

Against tag ``v1.2`` the top-level testbench changes three expected values,
each forced by the function change, and adds checks. No check is dropped or
loosened.

- Changed: the ID check (0x4241_01xx to 0x4241_02xx), the ID reset value of
  the register map test, and the INT_ENABLE field mask (0x0370 to 0x1370,
  bit 12 now writable).
- Added in ``test=spi_resets``: INT_ENABLE with BIST_FAIL alone reads back
  0x00001000 with ``irq`` low; a write of 1 to STATUS[12] with no fail
  leaves STATUS at 0 and ``irq`` low; all ones but bit 12 read back 0x370
  and all ones 0x1370 with ``irq`` low; the chip reset clears bit 12 with
  every other enable; with BOUND_ERROR and BUSY_ERROR set, BIST_FAIL alone
  raises no ``irq``.
- Added in ``test=bist``: a passing BIST with only INT_ENABLE[12] set gives
  no ``irq`` rise and STATUS 0x40 with BIST_RESULT 0; a write of 1 to
  BIST_DONE and BIST_FAIL then leaves STATUS at 0; INT_ENABLE keeps 0x1000
  during and after a soft reset.

The BIST fault bench (``scripts/bist_faults.sh``) keeps its 7 items and
adds 30 with the list's last fault standing: no ``irq`` with the enable
clear, ``irq`` on enabling a standing fail, kept over a write of 1 to
STATUS[12], lowered by clearing the enable, by START_BIST, by a soft reset
and by the chip reset, raised again at a failing end, and absent after a
passing BIST once the fault is removed. A pin-level bench cannot make a
memory fail, since sign-off's benches may not reach inside the design, so
these checks live in the fault bench, which runs on the RTL and on the
final netlist.

On release 1.2's RTL the new checks fail, for example::

   spi_resets: 44232.9 ns  ERROR  INT_ENABLE with BIST_FAIL alone, register 0x04: expected 0x00001000, got 0x00000000
   FAIL  irq_enable_raises            irq 0, expected 1
   FAIL  irq_fail_end_raises          irq 0 after 30000 clk cycles

The checks that a release 1.2 chip passes by having no such interrupt
(``irq`` absent, STATUS[12] clear) were seen to fail on scratch copies of
the new RTL with the interrupt raised by the enable alone, with STATUS[12]
inverted, and with INT_ENABLE[12] set at reset. No mutant of sign-off's
draw lies in the new logic, and none of the five survivors is in the
register file.

7. Not run
----------

- Pattern generation and fault simulation for the non-scan INT_ENABLE[12]
  flop. The 26 faults out of the chains' reach are counted from the
  netlist.
- The kit's extra DRC rules, at this size.
- ``v1.0`` and ``v1.1`` were not rebuilt for this release.
- The held-wire stage's check of markers between held wires against the
  base has not met such a marker in a real run.
