.. ------------------------------------------------------------------
.. eco_antenna_slew.rst    Antenna and slew repair in the ECO stages
.. ------------------------------------------------------------------

Antenna and slew repair in the ECO stages
=========================================

Route-12 ended sign-off with two open items that no stage repaired: one
net over the antenna ratio and one routed net over its slew limit. Both
changes were tried on route-12's saved databases at 4 threads before
they went into the flow (commit f60b2d9), and are first built in full by
route-13.

1. Slew
-------

``_48779_`` (``sg13g2_nand3_1``, sample memory 0's collar) drove 314 um
of wire to ``_48781_/A1`` at 3.54 ns against its 2.51 ns limit at the
slow corner in every mode. The cell has no larger size. The functional
ECO stage read it over the limit in each round, but only resized for
capacitance. The setup stage (``flow/eco_setup.tcl``) now also puts a
buffer beside the driver of every routed net over its slew limit, as it
does for slow drivers on failing paths; pads, whose board side is judged
against the pad pins' own limits, and clock nets are left out.

.. table:: Table 1  Setup stage on route-12's 9_eco_func.odb

   ==================  ===========  ============  =========================
   Run                 Buffers      Setup (ECO)   Slew misses after
   ==================  ===========  ============  =========================
   route-12            5            +0.018 ns     ``_48779_``, pads
   trial, f60b2d9      6            +0.018 ns     pads only
   ==================  ===========  ============  =========================

Setup is the ECO extraction's worst slack at the slow corner, which reads
about 0.13 ns worse than sign-off (route-12).

2. Antenna
----------

``net21376``, the output of a repair buffer into three collars'
``test_write`` registers, ran a 340 um piece of Metal3 into the D pin of
sample memory 2's collar and joined its driver only on Metal4 (ratio
340.6 against 200). The shift ECO stage's three rounds of diode repair
inserted 4, 3 and 3 diodes; in the final database two of them stand 11
and 30 um from the pin, yet the report credits no diode to that Metal3
piece (its required ratio stays 200), so the detailed route joined them
elsewhere on the net.
The kit's other repair, a jumper to a higher layer, was tried too.

.. table:: Table 2  Repairs tried on route-12's 9_eco.odb (shift view)

   ===================================  ===============================
   Repair                               Nets over the ratio after
   ===================================  ===============================
   ``repair_antennas -jumper_only``     1 (net21376)
   two diode rounds                     0 (cleared in the second round)
   buffer beside the pin, no diodes     0
   ===================================  ===============================

The diode rounds cleared the net on this database but not in the stage
that made it, so they cannot be relied on. The ECO stages now run two
diode rounds and then give every pin still over the ratio an
``sg13g2_buf_8`` beside it: its input has 3.2 times the gate area of a
flop's D pin (0.7254 against 0.2262 um2), and the pin is left on a short
net. If a pin is still over after that, the stage warns (FLW-0103) and
sign-off's antenna check reports it.
