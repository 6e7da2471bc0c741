.. ------------------------------------------------------------------
.. route_13.rst    First rebuild with the regional clock tree (stopped)
.. ------------------------------------------------------------------

Route-13: first rebuild with the regional clock tree (stopped)
==============================================================

Route-13 was the first build of the regional clock tree (record *Clock
tree balance at the tree stage*, section 5) with the ECO stages' slew
and antenna repair (record *Antenna and slew repair in the ECO stages*).
It was built by make at eight threads from a fresh clone of commit a5d752e,
with ``build/`` empty. The clone was moved three times to a later commit,
each time before make reached the first stage whose inputs the new commit
changed:

- 8e426cb (the regional tree) after ``make chains``, before the tree
  stage;
- b76ca66 (the clock power trim in the functional ECO stage) during the
  macro edges stage, after route-13's routed database had been measured
  (section 3);
- b181e55 after the functional ECO stage of b76ca66 stopped on a removed
  dummy load's stale handle 25 minutes in; ``make final`` then found every
  earlier stage up to date by its input sums and ran again from the
  functional ECO stage.

The machine was shut down while that second functional ECO stage ran,
and the build folder was lost with it. Route-13 therefore has no final
database and no sign-off run. What it decided is the clock power trim
(section 3); the clean rebuild of commit b181e55 is route-14.

1. Stage times
--------------

.. table:: Table 1  Stage times of route-13 (eight threads)

   ====================  ========  ==============================================
   Stage                 Time      Note
   ====================  ========  ==============================================
   synthesis to chains   494 s     ``make chains``; synthesis 34 s, placement 178 s
   clock tree            520 s     four global routes for the region balance
   route                 3,480 s   three antenna rounds; trials beside it
   macro edges           851 s
   functional ECO        --        stopped twice (above)
   ====================  ========  ==============================================

2. Against the saved databases
------------------------------

``6_chains.odb`` (SHA-256 9efe4c03...) and ``5_dpl.odb`` (ca75ac3f...)
equal route-12's byte for byte, although ``flow/config.tcl`` changed in a
comment. The tree stage repeated trial cts-8 line for line (its four
global routes read the same medians and spreads).

3. The routed database before the ECO stages
--------------------------------------------

The route stage read -0.73 ns of setup at the slow corner on its global
route and -0.38 ns (TNS -1.69 ns) after repair (route-12: -0.92 and
-0.44 ns, TNS -3.63 ns). Two checks ran on its ``9_route.odb`` while the
macro edges stage ran:

- the own clock tree check on the ECO stages' extraction (resistance and
  capacitance scaled by 1.12 at slow and 0.88 at fast): skew 0.315 ns
  (2.805 to 3.120 ns) at slow and 0.153 ns at fast, insertion 3.120 and
  1.318 ns;
- sign-off's power and ir checks alone (``signoff run --only power,ir``,
  the routed database in place of ``10_final.odb``): 102.7 mW at the virus
  load and a VDD drop of 1.639% (19.7 mV at a bank 2 tree buffer) against
  1.6, which failed.

The tree's extra buffers had raised the virus power by 5.7 mW over
route-12's 97.00 mW. On the tree stage's database, at the typical corner
with the placement estimate, the clock group read 39.7 mW against
route-12's 33.0 mW: 1,274 ``sg13g2_buf_16`` against 1,107, 97 delay chain
and 52 group buffers (2.0 mW) and 445 dummy loads (1.6 mW). The functional
ECO stage now trims that power before its first round (commit b76ca66,
``eco_trim_clock_power`` in ``flow/eco_lib.tcl``): it removes the dummy
loads, makes 520 leaf ``sg13g2_buf_16`` on nets under 100 um
``sg13g2_buf_8``, and the chains ``sg13g2_buf_2`` and the group buffers
``sg13g2_buf_4``.

The first functional ECO stage (commit b76ca66) trimmed the tree and read
-0.161 ns of setup and +0.050 ns of hold at the slow corner before its
first round's routing, then stopped when it deleted a dummy load that its
list of locked cells still held (fixed in commit b181e55). No figure of
the trimmed tree's power or drop came out of route-13.
