.. ------------------------------------------------------------------
.. gatesim_first.rst    First gate-level simulation of the bench
.. ------------------------------------------------------------------

First gate-level simulation
===========================

The bench was run for the first time on netlists with
``signoff run signoff/burnet_acq.toml --only gatesim``, on the synthesized
netlist and on a netlist that sign-off writes from the placed database
(``build/burnet_acq/5_dpl.odb``). Neither is a final netlist yet.

1. Bus ports
------------

The first run (commit 1b39786) stopped before simulating::

   error synth/build: the synth netlist lacks the RTL's ports fe_i, fe_q, scan_in, scan_out
   error final/build: the final netlist lacks the RTL's ports fe_i, fe_q, scan_in, scan_out

``flow/synth.tcl`` ended with ``splitnets -ports``, which turned every bus
port into single-bit ports named like ``fe_i[0]``. The script now splits
only internal nets, so the netlist keeps the RTL's bus ports. The placed
timing did not move (setup WNS +0.430 ns, TNS 0, hold -0.270 ns), and the
floorplan check passed all 15 items again.

2. Results after the fix
------------------------

Table 1 gives the second run (commit of this record, 8 cores, 188 s).

.. table:: Table 1  Gate-level runs

   ======================  =========  =============================================
   Netlist                 Runs       Result
   ======================  =========  =============================================
   Synthesized             12 of 12   pass from three random starts and from ones
   Placed, before stitch   0 of 12    every run reads 0 for the ID register
   ======================  =========  =============================================

The placed netlist fails the first SPI read in every run::

   ERROR  ID without its tap count: expected 0x42410100, got 0x00000000

In the placed database every flop is already a scan flop, but the chains
are not stitched, so the scan enable and scan data pins of 4,201 flops have
no net. The failure is expected there and is to be checked again on the
stitched and routed netlist. It is not yet shown that stitching clears it.
