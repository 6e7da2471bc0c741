.. ------------------------------------------------------------------
.. bist_enable_net.rst    Slew on the sample memories' BIST enable
.. ------------------------------------------------------------------

BIST enable net
===============

Run ``rsz-2`` left a slew of 1.56 ns against the macros' 1.0 ns limit on
the four ``A_BIST_EN`` pins of the sample memories. Run ``rsz-3`` repairs
the net.

1. Diagnosis
------------

Synthesis merged the four collars' enable flops into one, which sits in
the middle band and drives the four macros and six gates over 0.15 pF of
wire. The func constraints hold that flop's output at 0 by case analysis,
and ``repair_design`` skips a net that is constant. The net switches in
bist mode, where sign-off checks it too::

   Net u_core.bist_settle
    Wire capacitance: 0.150-0.150
    Number of loads: 10
   u_core.u_sample_store.g_sample[2].u_ram.u_macro/A_BIST_EN  1.00  1.56  -0.56 (VIOLATED)

A first attempt took the flops from the fan-in query of the constraints
and freed nothing, because once the case analysis is set the fan-in
search stops at the constant pins and returns the macro pins themselves.

2. Fix
------

``flow/repair.tcl`` takes the drivers of the nets on every ``?_BIST_EN``
pin and removes their case analysis for the whole repair session, so both
the func and bist paths through the collars are repaired together. The
stage stops if it finds no such driver. The report stage reads the func
constraints unchanged.

3. Result
---------

The table compares the runs.

=====================  ============  ============
Item                   rsz-2         rsz-3
=====================  ============  ============
WNS (ns)               +0.071        +0.071
Slew violators         10            6
Capacitance violators  2             2
Buffers inserted       2,738         2,741
=====================  ============  ============

The violators left are the six output pads' outside pins, two of them
also over their capacitance limit, all under the 10 pF board load. Timing
in bist mode was not reported.
