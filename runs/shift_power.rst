.. ------------------------------------------------------------------
.. shift_power.rst    Scan shift power of route-10 against the virus
.. ------------------------------------------------------------------

Scan shift power against the virus power
========================================

The specification states that scan shift at 25 MHz on the core clock pad
keeps shift power below the virus power. No run had shown it. The shift
power check (``scripts/shift_power.sh``, ``make shift-power``, part of
``make signoff``) measures it on route-10's final netlist and database at
commit a659006.

1. Method
---------

``tests/shift_power_tb.sv`` runs in Icarus on ``final.v`` with
``test_mode``, ``scan_en`` and ``spi_cs_n`` high, ``rst_n`` released after
two cycles, ``clk`` at 40 ns and a random bit on each ``scan_in`` every
shift. The first load of 1,094 shifts from reset is left out. The dump
then covers the next 1,094 shifts (43,760 ns), during which that load
flushes out and a second one fills every chain, and each ``scan_out`` is
compared with its ``scan_in`` delayed by the chain's length.

``scripts/shift_power.tcl`` reads the kit's typical Liberty (cells, pads
and SRAMs at 1.20 V and 25 C), ``10_final.odb``, the typical SPEF of the
sign-off run that gave the virus power, the board loads and input edges of
``constraints/pads.sdc`` and the dump. The clock that ``read_vcd`` needs is
removed once the dump is read, so that every pin keeps its simulated
activity, as in sign-off's power check. The virus power is the
``power_mw`` figure of the power check in that run's ``report.json``, whose
total item must name the typical corner. The check fails on any of the
items below, on a missing input, tool or report section, and on a
simulation whose chains do not shift.

.. table:: Table 1  Items of the shift power check

   ==============  ======================================================
   Item            Rule
   ==============  ======================================================
   virus_power     the report holds a passed power check at the typical
                   corner with a power_mw figure
   chain_0 to 3    every bit out of ``scan_out`` in the window is the bit
                   shifted in one chain length before
   parasitics      drivers without parasitics number at most 1% of the
                   nets, and none is partly annotated
   annotated       at least 95% of the signal pins take their activity
                   from the dump
   clock_period    ``clk`` runs at 40 ns in the dump, within 1%
   scan_flops      every flop of the chain order is in the database
   scan_toggles    every scan flop's Q toggles at least once every four
                   shifts (random data gives one in two)
   shift_power     shift power below the virus power
   ==============  ======================================================

2. Runs
-------

Route-10's typical SPEF was not kept, so the virus power and the
parasitics come from a power-only sign-off run on route-10's
``10_final.odb``, ``final.v`` and ``final.gds``, made with
``signoff run signoff/burnet_acq.toml --only power --out build/so_power``
(the route-10 power run). It took 178 s and printed::

   PASS  power        5 of 5 items passed, 178 s
           pass annotated: 100 % (at least 95), of 156474 pins
           pass total: 97.29 mW on the run test=workload +fe_period_ns=488.28125, mode func, corner typ_1p20V_25C

That is route-10's whole-run figure (97.29 mW). The shift power check then
ran on the same database with that run's ``parasitics/typ_1p20V_25C.spef``
and ``report.json``, and passed::

   PASS  chain_0                1094 flops, 1095 bits out as shifted in
   PASS  annotated              99.17% of 156474 pins from the simulation, 1294 without (at least 95%)
   PASS  scan_toggles           Q toggles per flop: lowest 505, mean 537.1 over 1094 shifts (at least 274 each)
   PASS  shift_power            36.74 mW in shift at 25 MHz against the virus power of 97.29 mW (...), 37.8%
   SHIFT POWER PASS (36.74 mW against 97.29 mW), 285 s

The check took 211 to 303 s on four threads in four runs, of which the
simulation takes 2.5 to 4 minutes and the power step about one minute. The
dump holds 275 MB and is deleted after a pass.

3. Result
---------

Table 2 compares the two loads at the typical corner. The groups are each
tool's own. The shift check's groups are those of ``report_power``, which
with no clock defined counts clock buffers as combinational, and its clock
network row (1,327 cells driving ``clk``) lies within the groups above it.
Sign-off's groups do not overlap.

.. table:: Table 2  Shift power and virus power, route-10, typical corner

   ========================  ============================  ============================
   Figure                    Shift, 25 MHz                 Virus, 140 MHz
   ========================  ============================  ============================
   Total                     36.74 mW                      97.29 mW
   Registers (sequential)    9.81 mW                       28.71 mW
   Combinational             13.00 mW, clock buffers in    11.40 mW
   Clock network             6.63 mW, within the above     33.18 mW
   Macros                    10.07 mW                      23.95 mW
   Pads                      3.86 mW                       0.05 mW
   Core rail (VDD)           32.88 mW, 27.4 mA             97.24 mW, 81.0 mA
   Run                       shift power check, route-10   route-10 power run
   ========================  ============================  ============================

Shift power is 37.8% of the virus power. Half of every chain's flops
toggle each shift, but the clock runs at 25 MHz against 140 MHz, so the
clock network, the largest group of the virus power, takes a fifth of its
virus figure. The pads take more in shift, because the four ``scan_out``
pads switch 10 pF of board load at random.

4. Failing inputs
-----------------

Each committed bad input was run once, and Table 3 gives the results.

.. table:: Table 3  Bad inputs

   ====================================  ==========================================================
   Input                                 Result
   ====================================  ==========================================================
   ``shift_power_virus_low.json``        fail in 303 s with ``FAIL shift_power 36.74 mW in shift at
                                         25 MHz against the virus power of 30.00 mW ..., 122.5%``
   ``shift_power_no_power.json``         fail in 0.4 s, before the simulation, with ``FAIL virus_power
                                         tests/cases/shift_power_no_power.json holds no power
                                         check`` (also in CI)
   ``final.v`` through                   fail in 38 s with all four chains wrong (1,095 of 1,095 bits
   ``shift_power_scan_en_low.sed``       on chain 0) and ``FAIL scan_toggles ... lowest 0, mean 1.1
                                         over 1094 shifts ..., 4368 flops below``, while the power,
                                         5.06 mW, would have passed
   ====================================  ==========================================================

The last case is the reason for the toggle count. With ``scan_en`` held
low the chains capture every cycle, little switches, and the comparison
alone would pass.

5. Not checked
--------------

- Only the typical corner is run, as for the virus power. The slow and
  fast corners were not.
- Capture cycles are not simulated. The window holds shifts only, and the
  first load from reset is left out.
- The kit's SRAM Liberty gives the data outputs a clock arc only, through
  which OpenSTA does not carry activity. Their 640 outputs and 654 pins
  behind them (the 1,294 pins without activity) are counted as still,
  although the dump shows about 118,600 bit changes on the outputs in the
  window. Sign-off's power step reads SRAM Liberty with those arcs edited,
  as the scripts in its output folder show. The same dump read with that
  SRAM Liberty annotates every pin and gives 36.76 mW, 0.02 mW more.
- Sign-off's power step also reads a copy of the cell Liberty of an
  earlier revision (0.1.3, the kit holds 0.1.4). With both of its files
  the same dump gives 36.39 mW, so the kit's cell Liberty puts the shift
  figure 0.37 mW higher. The check keeps the kit's files.
- The simulation has no cell delays, so glitches are not counted, as in
  the virus power.
- The typical SPEF is the power-only run's, extracted from the same
  database as route-10's whole run. ``make signoff`` takes the SPEF and the
  report of its own whole run.

6. Route-12
-----------

On route-12, the release candidate, ``make shift-power`` read the typical
SPEF and the report of route-12's whole sign-off run and passed in 255 s.
Table 4 compares it with the virus power of the same run.

.. table:: Table 4  Shift power of route-12, typical corner

   ===================================  ==========
   Figure                               mW
   ===================================  ==========
   shift power at 25 MHz                36.67
   of which sequential                  9.81
   of which combinational               12.93
   of which macros                      10.07
   of which pads                        3.86
   virus power (sign-off)               97.00
   ===================================  ==========

Shift power is 37.8% of the virus power. Every scan flop's output toggled
at least 505 times in the 1,094-shift window, and 99.17% of the pins took
their activity from the simulation.

On route-14, the release candidate, ``make shift-power`` read the typical
SPEF and the report of route-14's whole sign-off run (commit 5c2cdc1) and
passed in 288 s. Table 5 compares it with the virus power of the same run.

.. table:: Table 5  Shift power of route-14, typical corner

   ===================================  ==========
   Figure                               mW
   ===================================  ==========
   shift power at 25 MHz                35.91
   of which sequential                  9.79
   of which combinational               12.19
   of which macros                      10.07
   of which pads                        3.86
   virus power (sign-off)               93.57
   ===================================  ==========

Shift power is 38.4% of the virus power. Every scan flop's output toggled
at least 505 times in the 1,094-shift window (mean 537.1), and 99.17% of
the pins took their activity from the simulation.
