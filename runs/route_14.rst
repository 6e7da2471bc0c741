.. ------------------------------------------------------------------
.. route_14.rst    Clean rebuild of the regional clock tree
.. ------------------------------------------------------------------

Clean rebuild: route-14
=======================

Route-14 is the clean rebuild of the regional clock tree (record *Clock
tree balance at the tree stage*, section 5), with the ECO stages' slew and
antenna repair (record *Antenna and slew repair in the ECO stages*) and
the clock power trim of the functional ECO stage (record *Route-13*,
section 3). It was built by make at eight threads from a fresh clone of
commit b181e55 with ``build/`` empty, in a folder under ``/var/cache``,
started at 10:09. Commits 9c888e4 to ea8fdc1, which changed records and
``signoff/pending`` only, were committed while it ran. The shift ECO stage ended
at 13:35, and make began the final stage of commit b181e55; that run was
stopped two minutes in, once the clock fanout stage (section 4) had been
written. The clone was then moved to commit 958e8bf, whose clock fanout
stage was stopped six minutes in to add its capacitance buffer, and then
to commit 5c2cdc1. Each time make found every earlier stage up to date by
its input sums and ran the clock fanout stage and the final stage, which
ended at 14:14. No stage other than those two changed its inputs.

1. Stage times
--------------

.. table:: Table 1  Stage times of route-14 (eight threads)

   ====================  ========  ==============================================
   Stage                 Time      Note
   ====================  ========  ==============================================
   synthesis             37 s
   floorplan             3 s
   scan replacement      0 s
   power grid            8 s
   global placement      292 s     CI beside it at four threads
   placement repair      215 s     CI beside it
   detailed placement    49 s
   scan chains           45 s
   clock tree            552 s     four global routes for the region balance
   route                 4,604 s   three antenna rounds
   macro edges           1,355 s
   functional ECO        2,692 s   clock power trim and three rounds
   setup ECO             1,191 s   9 buffers
   shift ECO             1,131 s   30 delay cells
   clock fanout ECO      831 s     3 buffer copies, 1 capacitance buffer
   final                 924 s     GDS, fill, seal ring, chain hand-off
   ====================  ========  ==============================================

The stages took 13,929 s (3 h 52 min) in all. The machine of this
session ran the same stages slower than route-13's (route 4,604 s
against 3,480 s, macro edges 1,355 s against 851 s).

2. Against the earlier builds
-----------------------------

``5_dpl.odb`` (SHA-256 ca75ac3f...) and ``6_chains.odb`` (9efe4c03...)
equal route-12's and route-13's byte for byte, and the tree stage
repeated route-13's and trial cts-8's lines (region medians 3.129 to
3.198 ns, clock pins 3.060 to 3.367 ns on the fourth global route). The
route stage read -0.73 ns of setup at the slow corner on its global route
and -0.38 ns (TNS -1.69 ns) after repair, as route-13 did.

3. ECO stages
-------------

Table 2 gives the ECO stages' own lines at the slow corner, on their own
extraction (resistance and capacitance scaled by 1.12, which reads about
0.13 ns more pessimistic for setup than sign-off on route-12).

.. table:: Table 2  Setup and hold in the ECO stages (ns)

   ==========================================  ========  ========
   Point                                       Setup     Hold
   ==========================================  ========  ========
   functional, before the ECO                  -1.057    -0.065
   functional, round 1 routed                  -0.439    +0.042
   functional, round 2 routed                  -0.261    +0.042
   functional, after round 3 (routed)          -0.240    +0.050
   setup stage, routed                         +0.053    +0.050
   shift stage, shift mode, routed             -0.046    +0.044
   clock fanout stage, shift mode, routed      -0.046    +0.044
   ==========================================  ========  ========

The functional stage's clock power trim removed 445 dummy loads, made 520
leaf ``sg13g2_buf_16`` ``sg13g2_buf_8``, and the 97 chain and 52 group
buffers ``sg13g2_buf_2`` and ``sg13g2_buf_4``. On the ECO extraction the
clk sinks spread from 2.803 to 3.122 ns before the trim and from 2.829 to
3.243 ns after the stage. The setup stage read seven pins over their slew
limit (six pads, which it leaves, and sample memory 0's ``A_REN`` at
0.75 ns against 0.6) and put nine ``sg13g2_buf_4`` beside drivers. The
shift stage put two delay cells on ``scan_en`` and 28 at single pins, and
made ``fanout22269`` an ``sg13g2_buf_2`` for its capacitance.

Sign-off's power, ir, antenna and electrical checks alone (``signoff run
--only``, each database in place of ``10_final.odb``, in a folder of its
own) ran on two of these databases while the later stages ran:

- on ``9_eco_func.odb``: 93.49 mW at the virus load (clock network
  29.55 mW, against 32.90 mW on route-12) and a drop of 1.493% on VDD and
  0.980% on VSS, both passing;
- on ``9_eco_setup.odb``: antenna and slew passed, and the electrical
  check failed on two clock buffers over the fanout limit of 8 in every
  mode and corner (``clkbuf_1_1_0_clk_region_bank1_2`` with 17 loads and
  ``clkbuf_1_0_0_clk_region_bank1_2`` with 16) and on ``fanout22269`` at
  337.8 fF against 300 in shift mode at slow, which the shift stage then
  resized.

4. Clock fanout stage
---------------------

The two buffers over the fanout limit come from the tree stage
(``7_cts.odb`` already has them): in region bank1_2 the builder hung
the 32 level-5 buffers and a memory's clock buffer directly on the two
level-1 buffers. Route-13 had the same tree, and no check had read its
fanout. Rebuilding from the tree stage did not fit in the time, so the
new stage ``flow/eco_clock.tcl`` (commits 6e82a47 to 5c2cdc1) repairs the
routed database: each buffer over the limit gets copies of itself, driven
from its own input net, each with a consecutive group of its loads along
the longer side of their bounding box, at the group's centre. It made
three copies (one for the 16 loads, two for the 17) and routed 28 nets
again. It loads the shift mode and holds the shift-only nets to their
capacitance limit once more: ``hold23374``, an ``sg13g2_dlygate4sd3_1``
of the route stage's hold repair with no larger drive, ended the shift
stage at 0.30 pF against 0.30 and got an ``sg13g2_buf_4`` beside it. The
cause in the tree stage stays open (section 6).

5. Sign-off
-----------

The whole run at commit 5c2cdc1, recorded with ``--record``, started at
14:14 beside the own checks that do not read its output, took about 101
minutes (its longest DRC deck about 84 of them) and ended::

   SIGNOFF PASS burnet_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 3 gives the main figures against route-12's.

.. table:: Table 3  Sign-off of route-14 against route-12

   ====================================  ====================  ====================
   Figure                                route-12              route-14
   ====================================  ====================  ====================
   setup, func, slow / typical / fast    +0.192 / +2.553 /     +0.200 / +2.727 /
                                         +4.040 ns             +4.216 ns
   hold, func, slow / typical / fast     +0.218 / +0.122 /     +0.213 / +0.122 /
                                         +0.040 ns             +0.064 ns
   setup, shift, slow / typical / fast   +0.433 / +3.717 /     +0.003 / +3.438 /
                                         +5.432 ns             +5.244 ns
   hold, shift, slow / typical / fast    +0.218 / +0.122 /     +0.213 / +0.122 /
                                         +0.040 ns             +0.064 ns
   port skew, shift, slow                0.970 ns              1.038 ns
   port skew, ``spi_sck``, func, slow    1.050 ns              1.081 ns
   clock pin slew, typical               136.8 ps              129.2 ps
   virus power (clock network)           97.00 mW (32.90)      93.57 mW (29.63)
   IR drop, VDD and VSS                  1.554%, 1.018%        1.494%, 0.981%
   antenna                               1 net over (open)     pass
   slew, capacitance, fanout             2 pins slew (open)    pass
   DRC, LVS                              clean, clean          clean, clean
   mutants                               86.7% (26 of 30)      86.7% (26 of 30)
   logic cells                           38,463                38,463
   ====================================  ====================  ====================

Shift setup at slow is met by 3 ps on the ``spi_miso`` output, launched
by the falling-edge ``miso_bit`` register half a 40 ns shift cycle after
the rising edge and held to a 10 ns output delay. Its clock passes the
SPI clock mux and five ``sg13g2_buf_8`` that the tree stage puts on that
branch (``clkbuf_spi_delay_0`` to ``_4``, 0.61 ns at slow), and arrives at
3.86 ns, the latest of the shift port registers (port skew 1.038 ns
against 1.2). No stage holds that path to a margin.

The own checks are given in the record *Own checks on good and faulted
inputs*, section 6, the clock tree in *Clock tree balance at the tree
stage*, section 6, the drop in *Static IR drop at the virus load*,
section 7, and the views in *Hand-off views*, section 7. ``make signoff``
was not run as one command: its parts ran as separate commands from the
clone, those that do not read the sign-off run's output beside it, and
the clock tree, IR statement and shift power checks after its parasitics
and report were written. ``signoff run --release`` was not run.

6. Open
-------

- The tree stage leaves region bank1_2's two level-1 buffers over the
  fanout limit; the clock fanout ECO stage repairs them after routing.
- The thin shift setup margin on ``spi_miso`` (section 5).
- The spoiled hand-off views were not built again for route-14.
