.. ------------------------------------------------------------------
.. own_checks.rst    Own checks on good and faulted inputs
.. ------------------------------------------------------------------

Own checks on good and faulted inputs
=====================================

The project's own checks cover what the sign-off command does not measure.
The four-state simulation after reset, the clock insertion delay and skew
from the pad, and the scan shift through every chain were first run on the
netlists and databases that existed at commit 4fa74ee, before any database
was routed. Each was shown to fail on faulted copies, which were written in
a scratch folder and not kept. The BIST fault run came later and was run on
the RTL and on route-10's final netlist with the committed fault lists.

1. Four-state simulation
------------------------

``scripts/four_state.sh`` runs ``tests/four_state_tb.sv`` in Icarus and checks
``irq``, ``spi_miso`` (high impedance while ``spi_cs_n`` is high), ``scan_out``
and 29 internal resets and control flops after reset, plus two SPI reads.

.. table:: Table 1  Four-state runs

   ==========================================  ============================================
   Input                                       Result
   ==========================================  ============================================
   RTL                                         pass, 33 items, 2 s
   ``build/burnet_acq/1_synth.v``              pass, 33 items, 8 s
   netlist of a clock-tree database            pass
   RTL with the sequencer state reset removed  fail, ``sequencer_state`` unknown from 192.8 ns
   netlist with the ``spi_miso`` pad enable    fail, 12 items, "0 with spi_cs_n high at
   tied high and a BIST state reset tied off   21.4 ns" and ``bist_state`` unknown
   ==========================================  ============================================

The top's pad outputs are declared ``wire``, because Icarus joins an inout
pad pin only to a net.

2. Clock insertion delay and skew
---------------------------------

``scripts/clock_tree.tcl`` traces all 3,972 clock pins of clk (registers and
every SRAM clock pin) back to ``u_pad_clk``, one corner per session. On the
placed database without a tree it fails with "no clock tree is built: 3972 of
3972 pins are reached from the pad with no clock buffer". On a trial clock
tree that put the SRAMs on their own early tree it failed on skew (1.907 ns
slow, 0.846 ns fast). On the first clock tree of the back-end flow it read
2.254 ns insertion and 0.324 ns skew at the slow corner, and 1.021 ns and
0.153 ns at the fast corner, with placement-estimated parasitics.

3. Scan shift
-------------

``scripts/scan_shift.sh`` shifts at 40 ns with ``test_mode``, ``scan_en`` and
``spi_cs_n`` high and checks each chain's latency against the order file,
the balance, and every flop's bit after two random loads and an all-ones
load. The loads put a 1 at the soft reset and capture enable flops (review
finding R3). On a netlist of the first clock-tree database with its order
file (chains of 1,051, 1,051, 1,050 and 1,050 flops) it passed 18 items in
130 to 159 s. It failed on a netlist whose soft reset also cleared the core
in test mode (about 2,100 of 3,155 bits wrong), on an order file with two
flops swapped (position 500 of chain 2), on an order file one flop short
(balance and latency), and on a netlist without chains.

The kit's flop models switch Q with no delay, so behind a clock tree a chain
loses bits in simulation. The script gives Q and Q_N 100 ps in a copy of the
cell models that it writes into its run folder.

4. BIST with faulty macros
--------------------------

``scripts/bist_faults.sh`` runs ``tests/bist_faults_tb.sv`` in Icarus. It
starts the BIST over SPI once clean, once for each fault of its list, and
once clean again, with one macro read data bit forced for each faulty run
(specification, section 15.2). In a netlist it finds each macro among the
netlist's 12 macro instances by its RTL name and checks the cell.

.. table:: Table 2  BIST fault runs

   =====================================================  ==========================================
   Input                                                  Result
   =====================================================  ==========================================
   RTL, ``tests/cases/bist_faults.tsv``                   pass, 7 items, 18 s
   route-10 ``final.v``, ``tests/cases/bist_faults.tsv``  pass, 7 items, 274 s
   RTL, ``tests/cases/bist_faults_unreported.tsv``        fail, 2 of 5 items, 17 s
   route-10 ``final.v``, the same list                    fail, 2 of 5 items, 173 s
   =====================================================  ==========================================

Each fault run of the good list read STATUS 0x00001040 (BIST_DONE and
BIST_FAIL) and only the faulty macro's BIST_RESULT bit, for example::

   PASS  bist_coherent_3_b            STATUS 0x00001040, BIST_RESULT 0x00000080, expected 0x00000080 with BIST_FAIL

The failing list forces nothing for its first fault and names coherent
memory 2 for a fault in coherent memory 1::

   FAIL  bist_sample_2_none           STATUS 0x00000040, BIST_RESULT 0x00000000, expected 0x00000004 with BIST_FAIL
   FAIL  bist_coherent_1_wrong        STATUS 0x00001040, BIST_RESULT 0x00000020, expected 0x00000040 with BIST_FAIL
   BIST FAULTS FAIL (3 passed, 2 failed, exit 0, 17 s, build/checks/bist_faults_rtl_bist_faults_unreported/run.log)

CI runs both RTL lists. ``make bist-faults`` runs the good list on the RTL and
on ``build/burnet_acq/final.v``. Only read data faults are injected. A fault
in a storage cell, or one that shows only on a write, was not modelled.

5. Route-12
-----------

The own checks were run again on route-12, the release candidate, beside its
whole sign-off run. Table 3 gives the results.

.. table:: Table 3  Own checks on route-12

   =========================================  ===============================================
   Check                                      Result
   =========================================  ===============================================
   four-state, RTL, synthesized and final     pass, 33 items each
   scan shift of ``final.v``                  pass, 23 items, 193 s
   BIST faults, RTL and ``final.v``           pass, 7 items each, 209 s on the netlist
   floorplan check of ``5_dpl.odb``           pass, 15 items
   clock tree on sign-off's SPEF              fail: skew 0.964 ns slow, 0.712 ns typical
   =========================================  ===============================================

The clock tree check now also runs at the typical corner, and reads the SPEF
of every corner from the last whole sign-off run. It failed on route-10's
SPEF folder, which holds no typical file (``parasitics_typ``: the file is
missing). The SPEF files that sign-off writes for its three corners hold
the same extracted values under a different capacitance unit (``C_UNIT``
1.12 pF at slow, 1 at typical, 0.88 at fast), so this check, like
sign-off's timing, reads the capacitance scaled for the corner and the
resistance unscaled.

6. Route-14
-----------

The own checks were run again on route-14, the release candidate, from
its clone at commit 5c2cdc1: those that do not read the sign-off run's
output beside its whole run, and the clock tree and shift power checks
once its parasitics and report had been written. Table 4 gives the
results.

.. table:: Table 4  Own checks on route-14

   =========================================  ===============================================
   Check                                      Result
   =========================================  ===============================================
   four-state, RTL, synthesized and final     pass, 33 items each
   scan shift of ``final.v``                  pass, 23 items, 206 s
   shift, chain 2's 516 and 517 swapped       fails as it must, at exactly those positions
                                              (21 passed, 2 failed), 222 s
   BIST faults, RTL and ``final.v``           pass, 7 items each, 541 s on the netlist
   floorplan check of ``5_dpl.odb``           pass, 15 items
   clock tree on sign-off's SPEF              pass: skew 0.419 ns slow, 0.266 ns typical,
                                              0.198 ns fast; insertion 3.210 ns at most
   shift power                                pass: 35.91 mW at 25 MHz, 38.4% of the virus
                                              power of 93.57 mW, 288 s
   IR statement                               pass: VDD 1.494%, VSS 0.981%; 1.868% and
                                              1.226% at 1.25 times (limit 2%)
   hand-off views, read back                  pass, 41 arcs a corner within 20 ps, 406 s
   =========================================  ===============================================
