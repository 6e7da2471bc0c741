.. ------------------------------------------------------------------
.. route_17.rst    Route-17: the spared base through sign-off groups
.. ------------------------------------------------------------------

Route-17: the spared base
=========================

Route-17 is the first full build with the spare cells, the VERSION ties,
the second setup repair round, the gate repeaters and the early-region
branch sizing (record *Spare cells: placement and clock tree trials*, tree
trial cts-20). It was built by make at eight threads in the main checkout,
from placement (commit c208eee's flow; the stages before it depend only on
the RTL of commit bff4ac9) to the final stage and the chain hand-off. It is
not a release: its spare tie nets were named like their tie cells, which
sign-off cannot read (section 2), and the name was fixed after it in
commit 6e62ea4.

1. Build
--------

The clock tree stage repeated cts-20 exactly (region medians 3.092 to
3.248 ns on the fourth global route). The route stage took about 40
minutes, and the functional, setup, shift and clock fanout ECO stages and
the final stage together about 80 minutes. The flow's own figures on its
extraction:

   ============================================  ==========================
   Point                                         Route-17
   ============================================  ==========================
   after global route repair, setup              -0.85 ns
   after the functional ECO's last repair        +0.058 ns setup, +0.051 ns hold
   routed, clk sinks at slow                     3.054 to 3.428 ns
   after the setup buffers (23)                  +0.020 ns setup
   end of the clock fanout ECO stage             +0.518 ns setup, +0.049 ns hold
   design area                                   1,668,482 um2
   chains                                        1,094, 1,094, 1,093, 1,093
   spare flops listed                            84
   ============================================  ==========================

SHA-256 of ``10_final.odb`` ``b7c2f5ae...``, ``final.gds`` ``1f4b1c26...``,
``final.v`` ``03eb0516...``.

2. Sign-off groups on route-17
------------------------------

Each group ran alone with its own output folder. Placement, grid, macros,
antenna, routing, LVS and the timing checks other than parasitics passed.
Every other check failed on one cause::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 168 of 49758 loaded nets have no or partial
         parasitics (unrouted or open?): spare_grid_0_0_tie_0, ...
   ERROR equiv        ... ERROR: Cannot add cell `\spare_grid_0_0_tie_0'
         because a signal with the same name was already created

The 168 tie nets of the spare groups carried the name of their tie cell.
A SPEF node of such a net reads as a pin of the cell, and Yosys refuses a
netlist in which a wire and a cell share a name, so power, IR, gate-level
simulation and the logic checks could not run. ``flow/spares.tcl`` now
names each tie net after its cell with ``_net`` appended.

3. Route-17r: the tie nets renamed
----------------------------------

To read the figures before the next build, the tie nets of route-17's
final database were renamed in a scratch clone (``odb`` rename of the 168
nets, then ``write_db``, ``write_def`` and ``write_verilog`` as the final
stage does, with the GDS unchanged). These figures are estimates for the
release: the rebuild with the new names can place and route otherwise.

.. table:: Table 1  Route-17r against release 1.1 (route-16)

   ========================================  ============================  ============================
   Figure                                    Route-16                      Route-17r
   ========================================  ============================  ============================
   virus power                               78.979 mW                     83.397 mW, every macro access
   of it clock network                       15.439 mW                     15.131 mW
   registers                                 28.297 mW                     28.388 mW
   combinational                             11.239 mW                     11.002 mW
   macros                                    23.951 mW                     28.863 mW (4.913 mW settings)
   ``sg13g2_buf_16`` in the clock network    264, 7.663 mW                 191, 5.350 mW
   setup slow / typ / fast, func and bist    +0.178 / +2.778 / +4.270 ns   +0.141 / +2.854 / +4.273 ns
   setup slow / typ / fast, shift            +0.510 / +3.777 / +5.466 ns   +0.611 / +3.755 / +5.404 ns
   hold slow / typ / fast, every mode        +0.205 / +0.119 / +0.067 ns   +0.193 / +0.121 / +0.057 ns
   insertion / skew, slow                    3.385 / 0.347 ns              3.357 / 0.340 ns
   insertion / skew, typical                 2.171 / 0.226 ns              2.246 / 0.282 ns
   insertion / skew, fast                    1.493 / 0.169 ns              1.604 / 0.257 ns
   clock pin slew, typical                   112.4 ps                      112.1 ps
   port skew, shift / spi_sck, slow          0.292 / 0.482 ns              0.374 / 0.496 ns
   IR VDD at the virus load / 1.25 times     1.234% / 1.543%               1.313% / 1.642%
   IR VSS at the virus load / 1.25 times     0.806% / 1.008%               0.870% / 1.087%
   ========================================  ============================  ============================

The groups passed on route-17r: timing (8 of 8 checks), power and IR, the
gate-level testbench (24 of 24 items) and logic (size, structure,
equivalence, crossings and the RTL proof; frozen not applicable). The
macro access generator compared its count with the power check's table of
this run and passed: sign-off counted 23.915 mW on the coherent memories,
of which 23.325 mW is access power, against 27.832 mW from the count.
DRC ran on route-17's GDS, which the renaming does not change, and passed
(3 of 3 items, 3,060 s). Of the own checks on route-17r, the four-state
simulation of the final netlist (33 items), BIST with faulty macros
(7 items), the clock tree check and the shift power check (32.91 mW, 39.5%
of the virus power) passed. The scan shift passed 22 of 23 items: every
chain shifted and every position unloaded its flop, and ``order_source``
failed because the chain table names the hash of route-17's netlist, not
of the renamed one.

4. Not run or open
------------------

- Mutants, the release bars, the views, ``make views-faults`` and the
  metal-only ECO rehearsal were not run on route-17.
- The figures of section 3 come from a database edited after the flow,
  and are not sign-off of a build.
