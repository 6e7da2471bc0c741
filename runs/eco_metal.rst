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

2. Not run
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
