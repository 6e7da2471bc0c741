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
              six gates in ``spare_grid_3_2``                          excepted from clock_tree, equiv and rtl pass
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

3. Not run
----------

- The rehearsal of the full change (VERSION 0x02 and BIST_FAIL as an
  interrupt source, ``eco/bist_fail_irq.patch``) on a release database:
  its change file ``eco/bist_fail_irq.tcl`` is a draft that names nets by
  the registers around them and must be resolved on that database, and
  the clock of its spare flop needs an ``except`` entry with its reason
  in ``[frozen]``.
- Timing, power, IR, LVS, equivalence and structure of an ECO database.
- The configuration's ``design`` is the frozen RTL, so its rtl check needs
  a design description of the patched copy.
- The holding of untouched wires described in the closing notes was not
  built, so the whole-block detailed route can move other nets' wires.
- ``flow/fill_gds.py`` exits with status 0 on its own errors inside
  KLayout; the ECO fill script exits with 1.
