.. ------------------------------------------------------------------
.. eco_metal.rst    Metal-only ECO stage: first runs
.. ------------------------------------------------------------------

Metal-only ECO stage: first runs
================================

``flow/eco_metal.tcl`` takes a released final database and a change file,
rewires spares and tie partners, routes the touched nets again on Metal1
to Metal5 and writes the database, DEF, netlist and GDS into
``build/eco_metal`` (``make eco-metal``). It stops if any cell's name,
master, place, orientation or status changes, if any supply shape
changes, on any router marker, on a touched net left without wire, and on
any antenna violation, since a diode would be a new cell.
``flow/eco_metal_fill.py`` keeps the released GDS's Activ, GatPoly and
TopMetal fill and redoes the Metal1 to Metal5 fill only, and stops unless
every shape outside Metal1 to Metal5 and Via1 to Via4 equals the
released GDS's. ``signoff/burnet_acq_eco.toml`` is the sign-off
configuration of the change, with a ``[frozen]`` table whose held layers
are TopVia1 to TopMetal2 and whose kept items include ``base_layers``.
Every check of the stage was seen to stop on a bad input: an unknown key,
a non-spare given a role, a missing pin, an input left open, a net with
two drivers, a spare already in use, a moved cell, a deleted supply shape
and a GDS with one cell moved.

1. Runs
-------

.. table:: Table 1  Runs of the stage

   ===================================  ====================================  =========  ==========================================
   Database                             Change                                Time       Result
   ===================================  ====================================  =========  ==========================================
   route-17 ``9_route.odb``             VERSION bits 0 and 1, a spare nand2   14.9 min   158 router markers to 0, antennas 0,
                                        on two register bits into a spare                100 nets rewired (69 clock nets)
                                        inverter
   route-17 ``10_final.odb``            VERSION bits 0 and 1                  12.7 min   67 markers to 0, antennas 0, 2 touched
                                        (``eco/version_only.tcl``)                       nets and 17 clock nets rewired
   ===================================  ====================================  =========  ==========================================

The router finds Metal1 spacing markers of its own on a fresh read of the
released database and reroutes around them, which is why clock nets that
the change does not touch were rewired. On the run from ``10_final.odb``
all 167,795 placements and the 374 shapes outside Metal1 to Metal5 equal
the released GDS's, and the DEF's special nets, components and pins are
the base's. Sign-off's drc passed on the ECO GDS (0 markers, 44 min), as
did routing (no violation, open or short) and antenna.

``[frozen]`` could not read route-17's netlists, whose spare tie nets are
named like their tie cells (record *Route-17*). On copies with those 168
nets renamed as the flow now names them, it passed 11 of 11 items.

2. Rehearsal trials on route-17r
--------------------------------

The rehearsal's change (VERSION 0x02 and BIST_FAIL as an interrupt
source enabled by INT_ENABLE[12], ``eco/bist_fail_irq.patch``) was tried
on route-17r, route-17's database with its spare tie nets renamed, before
the release database existed. ``eco/bist_fail_irq_resolve.tcl`` wrote each
change file from that database. Sign-off ran the rehearsal configuration
with ``-D eco_dir`` and ``-D base_dir`` pointing at the trial's folders.

.. table:: Table 2  Rehearsal trials on route-17r

   =========  ==========================================  ==========  ====================================================
   Trial      Spares                                      ECO stage   Sign-off (logic, timing)
   =========  ==========================================  ==========  ====================================================
   eco-r17-1  all in ``spare_mbist_ctrl_0``, 409.4 um     10 min,     FAIL: setup -0.924 ns at slow on the read of
              from the ID cells                           clean       STATUS to ``bus_rdata[12]``; slew 3.33 ns (limit
                                                                      2.51) on the BIST_RESULT NOR (``_32694_``)
   eco-r17-2  register, mux and buffer in                 10 min,     14 of 14 groups pass: setup +0.141 ns, hold
              ``spare_pass_sequencer_0`` (353.7 um);      clean       +0.058 ns, frozen 12 of 12 with the spare flop
              six gates in ``spare_grid_3_2``                         excepted from clock_tree, equiv and rtl pass
   =========  ==========================================  ==========  ====================================================

In eco-r17-1 every gate sat 400 um from the logic it joins. The STATUS
select's inverter and the new OR-AND gate each drove such a wire on the
read path (0.86 and 1.99 ns at slow), and a four-input NOR drove one to the
BIST_FAIL gate. Eco-r17-2 keeps only the register, its next-state mux and a
buffer for its output in the far group. The gates on the read and
interrupt paths go into the group nearest the cells whose nets they take,
and the resolver now chooses both groups. The directed test
(``scripts/eco_rtl.sh test``) passed its 32 checks on the ECO netlist of
each trial. On eco-r17-2 the spare flop's clock came from
``clk_leaf_free_1_19``, a leaf of 7 registers 163 um away, 19 cells from
the clk pad. At fast it arrived 0.124 ns after INT_ENABLE[4]'s clock and
0.147 ns after ``bus_write``'s (``eco/spare_clock.tcl``). Sign-off counted
43 nets rerouted, 25 of them touched by the change. Its layout and decks
groups then passed on eco-r17-2 as well: placement, antenna, grid,
macros, power, routing, IR, LVS (24 of 24 items) and DRC (3 of 3 items,
2,865 s). The power and IR checks of that run did not yet add the macro
access settings (78.494 mW), which the rehearsal configuration has
included since, as the release's does.

3. Rehearsal on route-18 (release 1.2)
--------------------------------------

Route-18's ``10_final.odb`` and ``final.gds`` were copied into
``build/burnet_acq/`` of a second clone of commit c35561b, and the
rehearsal ran there with the commands of ``make eco-change``, ``make
eco-rtl``, ``make eco-metal`` and ``make eco-signoff`` (their targets would
have rebuilt the flow in a clone without its stamps). The rehearsal
configuration took the macro access settings from commit 65cfd4a on.

``eco/bist_fail_irq_resolve.tcl`` wrote a change file equal byte for
byte to the one committed from route-17r::

   [INFO FLW-0191] far group spare_pass_sequencer_0: 380.8 um from INT_ENABLE's registers, 353.7 um from the nearest ID cell
   [INFO FLW-0195] near group spare_grid_3_2: 126.1 um from the centre of the cells it joins
   [INFO FLW-0192] spare flop clock: clk_leaf_free_1_19 (7 loads, driver 163.3 um away), root clk_pad
   [INFO FLW-0193] spare flop reset: net19700 (4 loads, driver 219.5 um away), root u_core.chip_rst_n

Table 3 gives the spares. The far group's three cells lie at least
353.7 um from every VERSION tie of the ID register, and the six near
gates sit next to the read and interrupt logic that they join. The two
VERSION bits moved to their partner ties.

.. table:: Table 3  Spares of the rehearsal

   ==================================  ====================  ==============================================
   Spare                               Cell                  Role
   ==================================  ====================  ==============================================
   ``spare_pass_sequencer_0_flop_0``   ``sdfrbpq_1``         INT_ENABLE[12]
   ``spare_pass_sequencer_0_mux2_0``   ``mux2_1``            its next state: hold, or ``bus_wdata[12]``
   ``spare_pass_sequencer_0_buf_0``    ``buf_1``             drives INT_ENABLE[12] to the near group
   ``spare_grid_3_2_nand2_0``          ``nand2_1``           BIST_FAIL from the BIST_RESULT NOR terms
   ``spare_grid_3_2_ao21_0``           ``a21oi_1``           interrupt next state, inverted
   ``spare_grid_3_2_inv_0``            ``inv_1``             interrupt next state, to ``irq``'s D
   ``spare_grid_3_2_inv_1``            ``inv_1``             BIST_FAIL inverted
   ``spare_grid_3_2_nand2_1``          ``nand2_1``           read of INT_ENABLE[12], inverted
   ``spare_grid_3_2_oa21_0``           ``o21ai_1``           read data bit 12 in place of the STATUS term
   ``spare_version_0`` and ``_1``      ``tielo``, ``tiehi``  VERSION bits 0 and 1, 0x01 to 0x02
   ==================================  ====================  ==============================================

The stage took 14.3 minutes at four threads. It created 9 nets, routed 25
touched nets again, and ended with no router marker and no antenna
violation. All 144,652 cells and 104,925 supply shapes were unchanged, as
were the 167,795 placements and the 374 shapes outside Metal1 to Metal5
against the released GDS.

The directed test passed on the patched RTL and on the stage's
``final.v``: ``final: ECO TEST PASS (32 checks)``.

Sign-off of ``signoff/burnet_acq_eco.toml`` with ``--only
logic,timing,layout,decks`` ended ``SIGNOFF PARTIAL burnet_acq_eco (not
signed off): 23 passed``, with no check failed:

.. table:: Table 4  Sign-off of the rehearsal

   ================================  ==========================================================
   Check                             Result
   ================================  ==========================================================
   frozen                            12 of 12; ports, clock_tree (one except, the spare flop),
                                     placement, base_layers, pins, pin_order, outline and
                                     TopVia1 to TopMetal2 with 0 changes; 43 nets rerouted,
                                     cells_added and cells_removed 2 each (not traced, while
                                     the stage found every cell unchanged)
   equiv, rtl                        pass against ``build/eco/1_synth.v`` and the patched RTL
   structure, crossings, size        pass
   setup, slow                       +0.141 ns func and bist, +0.611 ns shift
   setup, typical and fast           +2.854 and +4.274 ns func, +3.755 and +5.404 ns shift
   hold, slow / typical / fast       +0.193 / +0.121 / +0.058 ns, every mode
   clocks                            pass; clock pin slew 127.6 ps at typical
   power, ir                         83.41 mW; VDD 1.314%, VSS 0.870% at the virus load
   routing, antenna, grid            pass
   DRC                               3 of 3, 2,944 s
   LVS                               24 of 24, 880 s
   ================================  ==========================================================

``eco/spare_clock.tcl`` on sign-off's parasitics gave the spare flop's
clock. Its pin went onto ``clk_leaf_free_1_19``, whose ``sg13g2_buf_2``
driver stands 163 um away and whose path from the clk pad has 19 cells. The
leaf then held 8 clock pins, the fanout limit. Table 5 gives its arrival
against the registers it exchanges data with. The worst hold path into it
at fast (from ``bus_wdata[12]``) had +0.239 ns.

.. table:: Table 5  Clock arrival at the spare flop less that at its neighbours (ns)

   ===========================  =======  =======  =======
   Register                     slow     typical  fast
   ===========================  =======  =======  =======
   spare flop, absolute         3.306    2.178    1.535
   ``int_enable[4]``            +0.085   +0.116   +0.124
   ``irq``                      +0.108   +0.123   +0.123
   ``bus_rdata[12]``            +0.081   +0.113   +0.123
   ``bus_wdata[12]``            +0.113   +0.132   +0.132
   ``bus_write``                +0.155   +0.155   +0.147
   ===========================  =======  =======  =======

The new sink's wire raised that leaf's clock pin slew at typical from
112.1 ps to 127.6 ps, the largest in the rehearsal, within the 150 ps
target. The resolver and the clock report were each seen to fail on a
bad input: the resolver on a release 1.1 database (``0 VERSION tie cells
found, not 16``), and the clock report on the unchanged base (``0 spare
flops on a clock, not 1``).

4. Held wires on release 1.2
----------------------------

The stage now routes only the nets that the change touches. It writes the
patched design as DEF and starts itself a second time on it. In that
scratch session every other signal net is made special, with its wire as
special wires, and the router routes the listed nets around them. Their
wiring is then written from the scratch session's DEF into the database
read from the base, so the written ``10_final.odb`` stays the release's
database with the change applied. Every signal net's wire is recorded
before the edits as its raw opcodes and data, and compared after the
splice. The change file takes a new key, ``parked``: each tie output that
a move leaves open gets a net of its own, with one driver, no load and no
wire, so that sign-off does not count the tie as removed.

The run used a copy of ``eco/bist_fail_irq.tcl`` with the two VERSION
ties parked (``u_bit0/L_HI`` on ``eco_version_0_parked`` and
``u_bit1/L_LO`` on ``eco_version_1_parked``), at four threads. In the
first round the router left four Metal2 spacing markers on routed nets,
each against a held wire beside a newly connected pin::

   [WARNING FLW-0209] round 1: 4 markers on routed nets, held neighbours released: _32798_ spare_grid_3_2_tie_0_net net18713

With the router's default of three access points a pin, the same round
left eight markers, four of them shorts, which stayed from the third
iteration to the 64th (17.7 minutes). The scratch session therefore asks
for eight access points and stops after ten iterations, and the main
session releases each held net that a marker on a routed net names. The
second round, with those three nets released, ended clean::

   [INFO FLW-0202] router markers: 0 on routed nets, 0 between held wires (0 on the unchanged base, 0 added)
   [INFO FLW-0210] 26 nets routed (3 held neighbours released: _32798_ spare_grid_3_2_tie_0_net net18713), listed in build/eco_metal/eco_metal_routed_nets.txt
   [INFO FLW-0208] 49769 held signal nets keep their wires exactly

Table 6 compares the run with the rehearsal of section 3.

.. table:: Table 6  Whole-block route against held wires on release 1.2

   ================================  ===================  ===================
   Item                              Rehearsal            Held wires
   ================================  ===================  ===================
   Stage time at four threads        14.3 min             13.6 min
   Time to the written database      not recorded         5.3 min
   Nets routed                       25 touched (43 by    23 touched and 3
                                     sign-off's count)    released neighbours
   Other nets with changed wires     not checked          0 of 49,769
   Router markers at the end         0                    0
   Antenna violations                0                    0
   Cells, supply shapes              unchanged            unchanged
   ================================  ===================  ===================

Besides the 26 routed nets, the two parked nets are new and two touched
nets lost their wires because one pin was left on each
(``_32697_``, whose load ``_46206_/C`` moved, and
``spare_grid_3_2_tie_3_net``). The DEF written by the stage equals the
release's ``final.def`` in every section (components, pins, special nets,
regions, groups, vias, non-default rules, blockages) and in every net
except those 30. The 26 routed nets' statements equal the scratch
session's byte for byte. In the two databases every existing net keeps
its signal type, special flag, dont_touch flag, wire type and
non-default rule, and every instance its dont_touch flag, group, region
and placement status.

The fill script now counts each routing layer of the new GDS against the
released one, flattened, with polygons matched by exact geometry and
texts by string, and writes ``eco_metal_masks.tsv``. It took 184 s of the
stage on the 117 MB GDS. Table 7 gives the layers that changed. Pin, text
and ``res`` layers of Metal1 to Metal5 had no change, and Metal1 fill had
none either.

.. table:: Table 7  Routing layers that changed against the released GDS

   ================  =======  =========  =========  =======  =====
   Layer             GDS      Release    Now        Removed  Added
   ================  =======  =========  =========  =======  =====
   Metal1.drawing    8/0      8,029,995  8,030,002  11       18
   Via1.drawing      19/0     3,152,672  3,152,679  11       18
   Metal2.drawing    10/0     4,258,495  4,258,597  191      293
   Metal2.filler     10/22    353,354    353,314    116      76
   Via2.drawing      29/0     1,847,027  1,847,072  59       104
   Metal3.drawing    30/0     1,772,493  1,772,683  117      307
   Metal3.filler     30/22    257,276    257,255    40       19
   Via3.drawing      49/0     1,013,831  1,013,886  2        57
   Metal4.drawing    50/0     183,532    183,683    6        157
   Metal4.filler     50/22    451,557    451,189    2,041    1,673
   Via4.drawing      66/0     464,725    464,766    2        43
   Metal5.drawing    67/0     72,275     72,343     5        73
   Metal5.filler     67/22    496,908    496,893    381      366
   ================  =======  =========  =========  =======  =====

Each new check was seen to stop on a bad input. A parked net named like
an existing net stopped with FLW-0185, and a parked pin that still had a
net with FLW-0186. On a copy of the stage whose router call copies
prepared outputs, a report with markers on routed nets stopped with
FLW-0174 after the second round, a marker between two held nets that the
base check lacked stopped with FLW-0203, and a held wire removed after
the splice stopped with FLW-0207 naming that net. The fill script exited
with status 1 on a base GDS without the design's cell, on a missing input
GDS (a Python exception), and on two GDS without any routing shape.
KLayout 0.30.8 exits with status 1 after an uncaught Python exception in
``klayout -zz -r``, so the script is not wrapped.

5. Not run
----------

- The base check of markers between held wires ran as a scratch session
  on its own and ran to its end, but no ECO run has yet had such a marker,
  so the comparison itself was seen only on prepared reports.
- The router stops without a net to route (DRT-0626), so the base check
  routes the routed nets that the base has, and a change that only adds
  nets cannot take it.

Sign-off of the held-wire stage's output is in the record *Release 1.3*,
where the stepping step-1 equals held-2 byte for byte.
