.. ------------------------------------------------------------------
.. ir_virus.rst    Static IR drop at the virus load, route-10
.. ------------------------------------------------------------------

Static IR drop at the virus load (route-10)
===========================================

The static drop of the core rails was analysed on the route-10 database
at the power of the virus load, the bench's ``test=workload`` run with
every bank correlating at full rate. The specification allows 2% per rail
at 1.25 times that power. Static drop is linear in the load current, so
the sign-off limit is 1.6% at the measured power. Route-10 is not the
release candidate, and the run must be repeated on the release
candidate's database.

1. Run
------

The analysis is sign-off's own, run on the route-10 files copied into
``build/burnet_acq/`` (``10_final.odb``, ``final.gds``, ``1_synth.v``),
with the sign-off configuration and constraints of commit 1a6f8a3::

   signoff run signoff/burnet_acq.toml --only power,ir --out build/so_ir

A first run with ``--only ir`` gave the same drops (VDD 1.5584%, VSS
1.0154%), but its report holds no power figure, which the IR statement
needs, so the run was repeated with the power check. Its lines::

   PASS  power        5 of 5 items passed, 180 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 316 s
           note: the pads' own current is left out
           note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
           note: static, with ideal supplies: VDD over its 6 pin shapes on TopMetal2, at pads; VSS over its 6 pin shapes on TopMetal2, at pads
   figures: power_mw=97.294

The power is 97.29 mW at the typical corner (clock 33.18 mW, macros
23.95 mW), counted over 93.1 us of the workload's streaming part. The run
leaves ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` (the voltage at
each cell and macro supply pin, 141,353 on VDD), ``ir/NET.current.csv`` (each
grid segment's current), the analysis logs ``ir/NET.log`` and
``power/instances.tsv``.

2. Drop per rail
----------------

The worst drop of each rail and the statement at 1.25 times the power
(``python3 scripts/ir_statement.py build/so_ir/report.json``) are given
in Table 1.

.. table:: Table 1  Worst static drop at the virus load

   ====  ===========  =====================  ================  =====  =======
   Rail  Worst (mV)   Of 1.2 V, virus load   At 1.25 x power   Limit  Verdict
   ====  ===========  =====================  ================  =====  =======
   VDD   18.7         1.558%                 1.948%            2%     pass
   VSS   12.2         1.015%                 1.269%            2%     pass
   ====  ===========  =====================  ================  =====  =======

The statement's own lines::

   virus load power 97.294 mW (sign-off's power check)
   VDD  1.558% at the virus load, 1.948% at 1.25 times, limit 2.0%: pass
   VSS  1.015% at the virus load, 1.269% at 1.25 times, limit 2.0%: pass
   IR AT VIRUS LOAD PASS

VDD is 0.5 mV under its limit at the virus load (0.052% of the supply at
1.25 times), so the release candidate's grid must not lose straps over
the middle band.

3. Drop against the floorplan
-----------------------------

``scripts/ir_map.py`` reads the run's voltage files and places each pin
against the floorplan of ``final.def``: the matched filter region
(870.24 to 2,270.40 um by 990.36 to 1,296.54 um in die coordinates), the
12 macros and the kept corner (2,470.08 to 2,770.08 um by 370.44 to
670.44 um). Its lines for this run::

   VDD: worst 18.7 mV (1.558% of 1.20 V) at clkbuf_4_4_0_u_core.g_bank[3].bank_clk (1313.0, 987.1),
        3 um from the matched filter region, 140 um from accumulator macro u_core.g_bank[2].u_coherent_acc.u_ram.u_macro
   VSS: worst 12.2 mV (1.015% of 1.20 V) at FILLER_245_2879 (1752.2, 1300.3),
        4 um from the matched filter region, 143 um from accumulator macro u_core.g_bank[1].u_coherent_acc.u_ram.u_macro

The worst and mean drop of the pins in each area are given in Table 2.

.. table:: Table 2  Drop by floorplan area (mV)

   ==============================  ==========  =========  ==========  =========
   Area                            VDD worst   VDD mean   VSS worst   VSS mean
   ==============================  ==========  =========  ==========  =========
   Matched filter region (39,995)  18.1        17.5       11.8        11.2
   Accumulator macros' pins        17.3        16.3       11.1        9.9
   Sample macros' pins             16.8        16.5       10.3        10.1
   Kept corner                     no pin      no pin     no pin      no pin
   50 um round the kept corner     15.9        15.5       9.4         9.1
   ==============================  ==========  =========  ==========  =========

Both worst points lie just outside the long edges of the matched filter
region, in the bands between the region and the accumulator rows where
the bank clock buffers sit. VDD peaks 3 um south of the region at bank
3's clock buffer, VSS 4 um north of it beside bank 0's clock buffer
(sign-off names ``clkbuf_4_10_0_u_core.g_bank[0].bank_clk`` at (1746.0,
1299.9), and a filler's pin 6 um away reads the same 12.2 mV). The region's
own pins lie 0.4 to 1.2 mV below the peak (worst and mean), and the drop
falls towards the east and west supply pads. The kept corner holds no
supply pin, and the cells round it see 2.8 mV less than the worst on both
rails.

4. Drop maps
------------

``runs/ir_vdd.png`` and ``runs/ir_vss.png`` are generated files, written
by ``make ir-map IR_RUN=build/so_ir``
(``python3 scripts/ir_map.py build/so_ir build/burnet_acq/final.def
runs``). Each 10 um square shows the worst pin drop in it, on a scale
from the least drop of a core pin (left of the bar) to the rail's worst
(right). The white box is the matched filter region, grey boxes are the
macros, the red box is the kept corner and the black cross is the worst
pin. Squares without a supply pin are dark grey, and inside the macros
only their supply pins are drawn.

.. image:: ir_vdd.png

.. image:: ir_vss.png

On the release candidate the maps are made again with ``make ir-map``
and the out folder of its sign-off run (``IR_RUN``), and the statement
with ``python3 scripts/ir_statement.py`` on that run's report.

5. Not checked
--------------

- The analysis is static, with ideal supplies at the core pads. Dynamic
  drop and the package were not analysed.
- Current density is not judged by sign-off, and ``ir/NET.current.csv``
  was not compared with the technology LEF's limits here.
- The power comes from a run without cell delays, so glitch power is left
  out, and it is the typical corner's.
- IOVDD and IOVSS were not analysed, and the pads' own current is left
  out.
- The factor of 1.25 scales the measured drop. No run at 1.25 times the
  load was made.
- ``scripts/ir_map.py`` stops with ``IR MAP FAIL`` on a missing voltage
  file or log, or a line it cannot read. On an empty folder it printed
  ``ERROR: cannot read build/nonexistent/ir/VDD.log``. The maps are a
  picture of sign-off's figures and are not a check.

6. Route-12
-----------

The whole sign-off run of route-12, the release candidate, gave the drops
of Table 3 at 97.0 mW of virus power (typical corner), and
``make ir-map IR_RUN=build/signoff/burnet_acq`` drew the maps in
``runs/ir_vdd.png`` and ``runs/ir_vss.png`` from it. The worst points lie
where route-10's did: on VDD at bank 3's clock buffer ``clkbuf_4_4_0``
(1313.0, 987.1) um, 3 um south of the matched filter region, and on VSS 8 um
north of it, beside a clock tree load cell. The pins within 50 um of the
kept corner drop at most 15.8 mV on VDD and 9.4 mV on VSS.

.. table:: Table 3  Worst static drop at the virus load, route-12

   ======  ==================  =======  ================  =====
   Rail    Worst drop          Limit    At 1.25 times     Limit
   ======  ==================  =======  ================  =====
   VDD     18.6 mV, 1.554%     1.6%     1.94%             2%
   VSS     12.2 mV, 1.018%     1.6%     1.27%             2%
   ======  ==================  =======  ================  =====

7. Route-14
-----------

The whole sign-off run of route-14, the release candidate (commit
5c2cdc1), gave the drops of Table 4 at 93.57 mW of virus power (typical
corner), and ``make ir-map IR_RUN=build/signoff/burnet_acq`` drew the maps
in ``runs/ir_vdd.png`` and ``runs/ir_vss.png`` from it. The regional clock
tree first raised the virus power to 102.7 mW and the VDD drop to 1.639%
on route-13's routed database; the functional ECO stage's clock power
trim brought the clock network from 32.90 mW (route-12) to 29.63 mW. The
worst VDD point is the free tree's region buffer
``clkbuf_4_4__f_clk_region_free_4`` at (1326.5, 987.1) um, 3 um from the
matched filter region, and the worst VSS point a filler at (1544.2,
1307.9) um, 11 um from it. The pins within 50 um of the kept corner drop
at most 15.2 mV on VDD and 9.0 mV on VSS. No Metal5 straps were added
over the matched filter region.

.. table:: Table 4  Worst static drop at the virus load, route-14

   ======  ==================  =======  ================  =====
   Rail    Worst drop          Limit    At 1.25 times     Limit
   ======  ==================  =======  ================  =====
   VDD     17.9 mV, 1.494%     1.6%     1.87%             2%
   VSS     11.8 mV, 0.981%     1.6%     1.23%             2%
   ======  ==================  =======  ================  =====

8. Route-16 (release 1.1)
-------------------------

The whole sign-off run of route-16 with ``--record`` (commit e2d78a8,
record *Release 1.1: route-16*) gave the drops of Table 5 at 78.979 mW of
virus power (typical corner), and ``make ir-map`` drew the maps in
``runs/ir_vdd.png`` and ``runs/ir_vss.png`` from it; they replace
route-14's. The worst VDD point is the hold buffer ``hold23516`` at
(1505.0, 986.3) um, 4 um from the matched filter region, and the worst
VSS point a filler at (1464.2, 1307.9) um, 11 um from it. The region's
pins read at most 14.6 mV on VDD and 9.5 mV on VSS, and the pins within
50 um of the kept corner at most 12.9 mV and 7.6 mV.

.. table:: Table 5  Worst static drop at the virus load, route-16

   ======  ==================  =======  ================  =====
   Rail    Worst drop          Limit    At 1.25 times     Limit
   ======  ==================  =======  ================  =====
   VDD     14.8 mV, 1.234%     1.6%     1.543%            2%
   VSS     9.7 mV, 0.806%      1.6%     1.008%            2%
   ======  ==================  =======  ================  =====
