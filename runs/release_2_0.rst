.. ------------------------------------------------------------------
.. release_2_0.rst    Release 2.0: the 150 MHz grade on new masks
.. ------------------------------------------------------------------

Release 2.0: the 150 MHz grade on new masks
===========================================

Release 2.0 is a new implementation of release 1.3's function, with every
mask new. The flow closes the core clock at 150 MHz (6.6666 ns) at the slow
corner in func and bist, and the same database is signed off twice: as the
150 MHz grade (``signoff/burnet_acq_150.toml``) and as the 140 MHz product
at the specification's limits (``signoff/burnet_acq.toml``). The RTL and
the testbench are release 1.3's, and INT_ENABLE[12] is now an ordinary scan
flop. Run r21 (section 12) is the last database that sign-off passed, and
run r22 (section 14), with antenna diodes at the memories and the core
ring's nets 5 um apart, is what the flow builds now; it misses sign-off's
hold goal by 0.9 ps.

1. Path classes of release 1.3 at 6.6666 ns
-------------------------------------------

Before any change, release 1.3's database (step-1) was timed with clk at
6.6666 ns in func and bist, on step-1's sign-off parasitics at the slow
corner, with its uncertainty and 5% derates and the cell Liberty that
sign-off reads (``scripts/path_classes.tcl``). Each endpoint under 0.10 ns
of setup slack is put in the class of the first rule that its startpoint
and endpoint match. Table 1 gives the classes in func. Bist has the same
counts but for the code replica row, which is func's alone.

.. table:: Table 1  Release 1.3 at 6.6666 ns, func, slow corner

   ================  =======  ========  ==========  ===================================================
   Class             Failing  Under     Worst (ns)  Worst path
                              0.10 ns
   ================  =======  ========  ==========  ===================================================
   SRAM read         0        1         +0.043      coherent memory 3 ``B_DOUT[31]`` to ``a_rdata[31]``
   BIST compare      1        1         -0.332      sample memory 1 read register to the collar's
                                                    ``fail`` flop
   Delay line        6        7         -0.261      ``g_mask.tail[0]`` to a level-3 register of bank
                                                    2's Q tree
   Accumulate        7        33        -0.078      noncoherent square to ``rows_carry[22]``, bank 3
   Peak sort         138      215       -0.233      ``previous[16]`` to ``entry_phase[14]``, bank 0
   Register access   26       41        -0.264      ``bus_addr[4]`` to the read mux (``bus_rdata[27]``)
   Replay and NCO    2        3         -0.204      ``offset_select[0]`` to ``sample[3]``
   Code replica      1        1         -0.071      ``filling`` to bank 3's clock gate enable
   All               181      302       -0.332      worst negative slack sum -19.103 ns
   ================  =======  ========  ==========  ===================================================

No crossing, recovery or sequencer path came within 0.10 ns. The tool's
lines for the three worst classes show their causes:

::

   rdata[49]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)  fanout 3, 0.154 pF   1.041  4.259
   _48359_/Y (sg13g2_nor4_1)                 1 0.050 pF            1.312  6.411
   _48365_/Y (sg13g2_nand4_1)                1 0.077 pF            1.736  8.147
                                                    -0.332   slack (VIOLATED)

   _60775_/Y (sg13g2_a221oi_1)               1 0.065 pF            1.281  6.587
                                                    -0.233   slack (VIOLATED)

   bus_addr[4]$_DFFE_PN0P_/Q                 fanout 3              0.631  3.765
   fanout20670 .. fanout19041 (buf_1, buf_2)                       3.524  8.289
                                                    -0.264   slack (VIOLATED)

The BIST compare, the peak sort and the register read are single gates
driving long wires at the smallest size, left so because they met 7.1428 ns.
The delay line class is the matched filter's known fanout. The SRAM read
path met with the macro clocked 0.39 ns after its read register, whose
clock-to-output at slow is 5.57 ns with the derate. None of the classes
needs a new register: sizing and placement at the new period reach each of
them, and the clock change takes the one class that sizing cannot.

2. Attempts
-----------

Table 2 lists every run of this release, failed ones too. Each started
from an empty ``build/`` at eight threads.

.. table:: Table 2  Runs of release 2.0

   ========  ========================================  =====================================================
   Run       Commit and change                         Result
   ========  ========================================  =====================================================
   g150-1    af73c3c: synthesis from ``rtl/``, the     placement repair +0.238 ns (flow view), then
             flow at 6.6666 ns                         legalization failed (DPL-0017) on a tree register
   g150-2    604dd1f: macro clocks one level up, the   global placement ended with no spot for the
             filter region sized for 30% growth        mbist_ctrl spare group (FLW-0061)
   g150-3    062c3d8: unit spare groups search up to   legalized (largest move 137 um), clock tree
             four times their reach                    -0.36 ns, stopped in the timing ECO at -1.018 ns
                                                       after its second round (flow view, section 3)
   r20       9775039, cloned fresh, and 425a5a7        release run: equal to g150-3 byte for byte up to
             before its timing ECO: registers moved    the clock tree database, then the ECO with the
             beside their data                         registers moved (section 4)
   ========  ========================================  =====================================================

In g150-1 the group filled 52% of its region, and no 40 um bin around the
failing register held more than 39% cells. The local cause was not found.
The same flow with the region grown from 20% to 30% legalized, as the
earlier runs place-rc3, route-5 and spares-1 had after each growth.

3. Registers far from their data
--------------------------------

In g150-3 the timing ECO's sizing rounds went from -1.786 ns (flow view,
before the ECO) to -1.295 ns once the first round was routed, where
release 1.3 had reached -0.040 ns. The classes of that database, timed as
in section 1 on its own extraction, show one cause:

.. table:: Table 3  Run g150-3 after the first ECO round, func, slow corner

   ================  =======  ========  ==========
   Class             Failing  Under     Worst (ns)
                              0.10 ns
   ================  =======  ========  ==========
   BIST compare      1        1         -0.199
   Delay line        10       11        -1.098
   Peak sort         0        4         +0.070
   Register access   0        2         +0.086
   Other             2        2         -0.113
   All               13       20        -1.098
   ================  =======  ========  ==========

The peak sort, register access, SRAM read and replay classes of section 1
were cleared by the new period's placement and sizing. The delay line
class was the level-3 registers of three banks' trees. Global placement had
put each beside the next level, 380 to 600 um from the adder that feeds
it, and the last adder drove that wire at its smallest size::

   _55624_/Y (sg13g2_xnor2_1)      1  0.116 pF  slew 1.526  delay 1.542  10.459
   u_core.g_bank[0].u_tap_bank.u_tree_q.g_level[3].node[4][4]$_DFF_P_/D
                                                       -1.873   slack (VIOLATED)

Release 1.3's placement had 146 such tree registers with their D driver
over 200 um away, and g150-3's 144, so the structure is the placer's and
not new. The same registers had 1.2 to 2.9 ns to spare at Q. The timing
ECO therefore moves a register beside its D pin's driver when it misses
the margin at D, stands over 100 um away and has over 1 ns at Q, before
its first sizing round. On g150-3's first-round database this picked 15
registers (14 tree registers and ``u_replay.sample[2]``).

4. Timing ECO on r20
--------------------

R20 took the database of its clone up to the legal placement, then
stitched the chains again with the clock rule of section 5 and ran the
remaining stages. Its timing ECO moved 26 registers beside their data
before the first sizing round (the rule of section 3). After the functional
stage three endpoints still failed at sign-off's view, and the setup stage,
which buffers slow drivers of failing paths, moved three more registers
that still missed with room at Q.

The sizing rounds still lost in each routed round what they had gained
before routing (-0.429 ns before routing, -0.651 ns routed, flow view). The
cause was the matched filter region. The legalizer clears an exclusive
region of every cell outside its group, and the ECO stages' new buffers
joined no group, so a buffer put beside a filter gate was pushed past the
region's edge. On the setup stage's database the worst path's three setup
buffers and one rebuffer cell stood 150 to 190 um from the gates they
serve::

   1946.4    963.9 eco_setup_buffer_426055     (region from y = 975.2 um)
   1909.9   1334.3 eco_setup_buffer_626057     (region to y = 1315.4 um)
   1953.1    956.3 rebuffer25616
   1949.3   1118.9 _55511_                     (the gates of the path)

The setup and clock delay stages now return such buffers to the centre of
their pins and add every new cell inside the region to its group before
legalization (``flow/filter_group.tcl``). The placement stage had done the
same for its own repair cells since release 1.0.

5. Scan chains between spi_sck and fe_clk
-----------------------------------------

G150-3's flow view showed a func path from ``u_spi_target.phase[0]``
(spi_sck) into the scan input of the fe_clk reset synchronizer, timed with
0.781 ns between the two clocks' edges::

   u_core.u_spi_target.phase[0]$_DFF_PN1_/Q                 0.432  8302.748
   u_core.u_clock_reset.u_fe_reset_sync.sync_stage2$_DFF_PN0_/SCD
                                                            -0.336   slack (VIOLATED)

The two domains meet nowhere in the function, so no constraint bounds a
path between them, and the chains, stitched by place, had joined two of
their flops. The stitching now parts such a pair with the next clk flop of
the chain. In r20 one pair was parted (chain 1, position 154), and the four
chains kept 1,094, 1,094, 1,094 and 1,093 flops.

6. State of r20
---------------

With the cells kept inside the region, the setup stage took the flow's
view from -0.860 to +0.075 ns, and sign-off's view of that database
(section 1's method, on the flow's extraction) had no endpoint under
0.10 ns, worst +0.174 ns. The clock delay stage found no register short
at D and inserted no buffer, and its sizing round left +0.090 ns (flow
view). The clock stage gave 15 leaf copies to clock pins over 0.22 ns of
slew, most of them on the moved registers' leaves. R20's final stage wrote
the GDS and the chain hand-off (1,094, 1,094, 1,094 and 1,093 flops, 4,375
in all, INT_ENABLE[12] among them; 84 spare flops, no spare used):

.. table:: Table 4  Files of r20

   ===============================  ====================================================================
   File                             SHA-256
   ===============================  ====================================================================
   ``build/burnet_acq/10_final.odb``  ``22a468f21e5b4d20165ff0ca62b90bb076d4010330d46ddfb0e2744106834e75``
   ``build/burnet_acq/final.gds``     ``5e12defcdb31573518d887c1925d9d20c314728df67eb56f472d92d12ceda6b0``
   ``build/burnet_acq/final.v``       ``74a9d4c41cf9127c5b4f52a09510842197f27225fef672a546ae7efcc711966b``
   ===============================  ====================================================================

R20 was cloned at 9775039 and brought to 5000a03 stage by stage as the
causes above were found. Each stage ran from the commit whose change it
needed, and the stages before it had inputs equal to that commit's, so a
fresh clone of 5000a03 builds the same files at eight threads. Timed as in
section 1 on the flow's own extraction of the final database (an estimate
until sign-off extracts it), func and bist have no failing endpoint and one
under 0.10 ns: ``u_replay.sample[3]`` to ``u_carrier_nco.wiped_i[3]`` at
+0.074 ns, in the replay and NCO class. No whole sign-off run
had been made on r20 at that point. Section 7 gives its sign-off.

7. Sign-off of r20
------------------

A fresh clone of 25909c5 at eight threads (run f20) built the same three
files as r20, byte for byte. Both configurations then ran whole, without
``--record``, on r20's files. Every group passed but three: clocks,
goals and record (the record holds release 1.3's figures). The extra DRC
rules of the kit ran inside both runs (``drc``, 3 of 3 items) and found
no marker. Table 5 gives the figures that failed or bind.

.. table:: Table 5  Sign-off of r20

   ============================  ============  ============  ==============
   Figure                        Product       Grade         Goal or limit
   ============================  ============  ============  ==============
   Setup at slow, func and bist  +0.560 ns     +0.084 ns     +0.10 ns
   Setup at slow, shift          +0.820 ns     +0.820 ns     +0.10 ns
   Hold at fast, every mode      +0.036 ns     +0.036 ns     +0.05 ns
   Clock pin slew at typical     440.5 ps      440.5 ps      150 ps
   Pins over the slew limit      92 of 4,375   92 of 4,375   none
   Power at the virus load       83.72 mW      89.70 mW      85.0, 91.0 mW
   ============================  ============  ============  ==============

Every failing clock pin was behind one of the clock stage's 15 leaf
copies. The timing ECO had moved registers up to 615 um from their leaf,
and the clock stage gave all slow pins of a leaf one copy at their common
centre, so a copy drove pins up to 460 um apart::

   clkbuf_leaf_bank0_2_14_slew (sg13g2_buf_2)  sinks 8, over 8
      ...g_level[3].node[4][2]$_DFF_P_/CLK  0.386 ns at (1858, 1134)
      ...g_level[3].node[4][3]$_DFF_P_/CLK  0.381 ns at (1398, 1134)

That copy also stood 23 um below the matched filter region, since the
clock stage added no cell to its group. The worst hold path was a moved
register on such a copy, whose late clock met the scan path from its new
neighbour::

   clkbuf_leaf_bank0_2_14_slew/X  slew 0.211  1.4115
   u_core.g_bank[0].u_tap_bank.u_tree_i.g_level[3].node[4][6]$_DFF_P_/CLK
                                  slew 0.239  1.4726
                                              0.0361   slack (MET)

The grade's worst setup path ran from ``u_replay.sample[3]``, another
moved register, whose copy's 0.57 ns clock slew put its launch 0.63 ns
after the capture clock of ``u_carrier_nco.wiped_i[3]``.

8. Clock stage and final stage
------------------------------

The clock stage now parts a leaf's slow pins into clusters of at most
eight within 60 um, and the final ECO stage (``flow/eco_final.tcl``, new)
repairs functional setup and hold after it. Each trial in Table 6 ran on
r20's routed database from the clock stage on, and was judged by sign-off
of the grade, groups ``clocks`` and ``slack`` alone. The first form was
stopped before its routing, once its log showed copies on a leaf's output
net for pins beside the leaf.

.. table:: Table 6  Trials of the clock and final stages, grade at 6.6666 ns

   =====  ===============================================  =========  =======  ===================
   Trial  Change                                           Setup      Hold     Clock pins over
                                                                                150 ps at typical
   =====  ===============================================  =========  =======  ===================
   r20    one copy for all slow pins of a leaf             +0.084     +0.036   92, up to 440 ps
   ct-1   a copy on the leaf's input net for each          -0.051     +0.020   6, up to 320 ps
          cluster, near pins kept on the leaf
   ct-2   far clusters behind a relay beside the leaf,     -0.076     +0.039   0
          diodes follow, hold repair on the extraction
   ct-3   final stage: setup to 0.15 ns, hold to 0.06 ns   +0.231     +0.011   0
   ct-4   final stage with a second hold round, 0.08 ns,   +0.248     +0.065   0
          on the routed extraction
   =====  ===============================================  =========  =======  ===================

In ct-1 the far registers were clocked about 0.1 ns earlier than on r20's
long wires, and the moved ``u_replay.position[12]`` missed at D. A diode
left 640 um out on a leaf kept its long wire, and the six registers left
on it read 320 ps. In ct-2 the relay, a copy of the leaf beside it on
the leaf's input net, drives the long wires to one copy at each far
cluster, so those registers keep about the clock that the setup stages
timed. The clock stage made 20 copies and 15 relays, kept 81 near pins on
their leaves and moved one diode. But ``u_replay.sample[3]``, kept on its
leaf, now met its D path at 1.92 ns of slew through an ``sg13g2_o21ai_1``
driving 128 fF, with no setup stage left to repair it::

   _50564_/Y (sg13g2_o21ai_1)   1  128.094  1.9223  1.5415  8.6411
   u_core.u_replay.sample[3]$_DFF_P_/D                   -0.0760   slack (VIOLATED)

The final stage times func on the clock stage's extraction, buffers
drivers slower than 0.5 ns on paths within 0.15 ns (11 in ct-4), sizes
with the same margin (28 cells up) and repairs hold to 0.06 ns. Its margin
lies above the goal because the earlier stages' triggers (0.05 and
0.10 ns) had left r20 at +0.084 ns. In ct-3 the sizing made
``u_capture_writer.wr_data[55]`` an ``sg13g2_sdfrbpq_2``, whose faster Q
met sample memory 2's A_DIN[55] hold (0.372 ns of hold time at fast) by
0.011 ns after routing, although the repair had seen 0.06 ns on the
placement estimate of that net. The second hold round on the routed
extraction added 100 delay buffers and closed ct-4 at +0.065 ns.

9. Record runs on ct-4
----------------------

Both configurations ran whole with ``--record`` on ct-4's files (commit
970f910, eight threads), with every own check of ``make signoff``. A
fresh clone of 970f910 with ``build/`` empty (run f21) built the same
three files byte for byte (Table 9). Both
ended SIGNOFF PASS, 29 groups each, the extra DRC rules included. Table 7
gives the timing by mode and corner, worst setup and worst hold in ns.

.. table:: Table 7  Timing of ct-4

   ======  ========  ===============  ===============  =====
   Mode    Corner    Setup, product   Setup, grade     Hold
   ======  ========  ===============  ===============  =====
   func    slow      +0.724           +0.248           0.242
   func    typical   +3.124           +2.647           0.157
   func    fast      +4.387           +3.911           0.082
   bist    slow      +0.724           +0.248           0.242
   shift   slow      +0.915           +0.915           0.242
   shift   fast      +5.582           +5.582           0.065
   ======  ========  ===============  ===============  =====

Bist equals func at every corner. The worst hold at fast is set by the
tester's input timing of ``scan_in[1]`` into the first flop of chain 1 in
shift mode, which meets it by the port's input delay against 1.29 ns of
clock latency::

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_core.u_sample_store.g_sample[2].u_ram.rdata[19]$_DFFE_PP_
     clkbuf_leaf_free_0_15/X (sg13g2_buf_2)                   1.2834
                              -0.0992    1.2363   library hold time
                                          0.0650   slack (MET)

The path classes of 2.0 at 6.6666 ns (section 1's method on the grade's
sign-off parasitics) have no failing endpoint and none under 0.10 ns. The
worst of each class, func at slow:

.. table:: Table 8  Path classes of ct-4, func, slow corner

   ================  =====================  ==========
   Class             Endpoints under 0.5 ns  Worst (ns)
   ================  =====================  ==========
   Recovery          16                     +0.248
   Register access   41                     +0.260
   BIST compare      3                      +0.275
   Peak sort         173                    +0.276
   SRAM read         114                    +0.315
   Accumulate        28                     +0.369
   Delay line        1                      +0.468
   Replay and NCO    1                      +0.478
   Code replica      2                      +0.464
   Sequencer         1                      +0.476
   Other             1                      +0.456
   ================  =====================  ==========

Power at the virus load is 83.765 mW for the product and 89.750 mW for the
grade (clock network 15.050 and 16.125, registers 28.426 and 30.457,
macros 28.877 and 30.940 mW). Static drop is 1.303% on VDD and 0.857% on
VSS at the product's load (1.628% and 1.072% at 1.25 times), and 1.396%
and 0.919% at the grade's (1.745% and 1.148%). Shift power is 33.20 mW.
The clock pin slew at typical is 131.4 ps at most, and the port skew
0.589 ns. Mutants were caught at 86.7% (95% of control), and coverage is
98.6% of lines and 97.5% of branches.

The clock tree check failed at the slow corner::

   FAIL  insertion_slow       3.613 ns (limit 3.5) at u_core.u_replay.sample[2]$_DFF_P_/CLK
   FAIL  skew_slow            0.909 ns (limit 0.6), from 2.704 to 3.613 ns
   PASS  insertion_typ        2.281 ns (limit 3.5) at u_core.u_replay.sample[2]$_DFF_P_/CLK
   PASS  skew_typ             0.539 ns (limit 0.6), from 1.742 to 2.281 ns
   PASS  insertion_fast       1.532 ns (limit 3.5) at u_core.u_replay.sample[2]$_DFF_P_/CLK
   PASS  skew_fast            0.333 ns (limit 0.6), from 1.199 to 1.532 ns

``u_replay.sample[2]`` is a moved register behind a relay and a far copy,
one stage more than its leaf (review case G23). Sign-off's own clock
check judges only the pin slew and the port skew, so both runs passed.
Release 2.0 is therefore not released on ct-4. The next trial, ct-5,
hangs each far copy on the leaf's input net, so that far registers keep
the leaf's stage count, and leaves setup to the final stage.

The files of ct-4:

.. table:: Table 9  Files of ct-4

   ===============================  ====================================================================
   File                             SHA-256
   ===============================  ====================================================================
   ``build/burnet_acq/10_final.odb``  ``77c4c97b95368458b199fe26ee1de2d388c3a18332db70df7085b4591e12c79a``
   ``build/burnet_acq/final.gds``     ``0aaf5e60e88f5527fa04e1e25d68c2092e2c17cf72b60b5b3ea9ddadb1052c13``
   ``build/burnet_acq/final.v``       ``e634b63d2a37032a35dff843d8966aa4536ace5433e61fcaf12709cfb54114cd``
   ===============================  ====================================================================

The rehearsal stepping (``make stepping
ECO_CHANGE=tests/cases/version_step.tcl``) on ct-4 first stopped on the
metal-only stage's own check (FLW-0203): it read the router's markers as
a Tcl list, which dropped the backslashes of ``id_version_value\[0\]``, so
a short between that routed net and its held neighbour was classed as one
between held wires. With the sources split on spaces, the stage released
the neighbour in its second round and ended with no marker (2 nets
routed, 1 spare used). Sign-off was not run on the rehearsal's GDS.

10. Trial ct-5 and the clock skew at slow
-----------------------------------------

Trial ct-5 hung each far copy on its leaf's input net, without a relay,
and left setup to the final stage (20 copies, one on a leaf's output net
because the input net was full). It ran on ct-4's database from the clock
stage on. Its clock stage change is not committed, since the skew below
does not depend on it.
Sign-off of the grade, groups ``clocks`` and ``slack`` alone, passed with
setup +0.163 ns and hold +0.063 ns, and the clock tree check on its
parasitics gave::

   PASS  insertion_slow       3.390 ns (limit 3.5) at u_core.u_replay.position[7]$_DFFE_PP_/CLK
   FAIL  skew_slow            0.678 ns (limit 0.6), from 2.712 to 3.390 ns
     earliest    2.712 ns  u_core.u_sample_store.g_sample[0].u_ram.u_macro/A_CLK
     latest      3.370 ns  u_core.u_sample_store.g_sample[3].u_ram.rdata[20]$_DFFE_PP_/CLK

The earliest pins are the sample memories' clocks, which 2.0 hangs one
tree level above their nearest leaf (section 2) so that their read
reaches its register sooner. The check counts the 32 macro clock pins
with the 4,113 registers, as in every release. Release 1.3 spread from
3.018 to 3.361 ns. In 2.0 the macros arrive about 0.3 ns earlier, and
ordinary registers such as the sample memory read registers still arrive
at 3.37 ns, so the skew at slow is over 0.6 ns whatever the clock stage
does with the moved registers. R20 and ct-4 had the same earliest pin
(2.704 ns). The cause is therefore the macro clock change of the clock
tree stage, and its fix (a macro clock that is at most 0.6 ns ahead of the
latest register) rebuilds from the clock tree stage on. It was not
started in this session.

11. Run r21: operation ends, legalization and the memory clocks
---------------------------------------------------------------

Run r21 builds 2.0 from an empty ``build/`` at eight threads with three
changes: the RTL in which capture and search end at one edge (commit
7fa8ee9), far slew clusters on leaf copies hung on the leaf's input net
(no relay), and memory clocks held within 0.5 ns of the latest register on
the tree stage's global route. Table 10 lists its attempts.

.. table:: Table 10  Attempts of r21

   ======  ==========================================  ==================================================
   Run     Change                                      Result
   ======  ==========================================  ==================================================
   r21-1   RTL mend, region for 30% growth             repair -0.801 ns (flow view), then legalization
                                                       stopped (DPL-0017) on a tree register
   r21-2   region for 40% growth                       repair -0.668 ns, legalization stopped again
                                                       (DPL-0017, ``_56068_``, a nand3 in the region)
   r21     the legalizer runs without the group        legalized, routed with 0 violations, the files
                                                       below
   r21b    r21 with the memory clocks within 0.4 ns    the route stage crashed removing rebuffer cells
                                                       (signal 11 in ``grt::GlobalRouter::removeNet``)
   ======  ==========================================  ==================================================

The group of r21-2 filled 45% of its region, and its densest 40 um bin
82%, with every group cell inside the region and no other cell in it. The
legalizer still stopped, and it stopped even on a placement already made
legal without the group. With ``-max_displacement {1500 300}`` it passed,
but it moved cells 51 um on average and the wire length grew by 119%, the
pattern of spares-2. The same placement without the group legalized with
2.9 um on average and 5% more wire length. The cause is the legalizer's
handling of the group, so every stage now takes the group off while the
legalizer runs (``legalize`` in ``flow/config.tcl``). Afterwards 15 cells
lay across the region's edge. They are put on their group's side and
legalized again, and the group is rebuilt from the cells inside the
region::

   [INFO FLW-0170] legalization round 1: 15 cells across the filter region's edge
   [INFO FLW-0170] legalization round 2: 1 cells across the filter region's edge
   [INFO FLW-0172] filter group: 45 cells joined, 8 left

The rebuild skips fixed cells. The macro edge stage locks every cell
while it legalizes, so after it the group held no cell, until the clock
stage's group rule (``join_filter_group``) put the 17,643 cells inside
the region back in it. Placement does not depend on the group any more,
since the legalizer never sees it, but the group is not what the stages
between edges and clock intend. The fix changes ``flow/config.tcl``,
which every stage reads, so it waits for the next build.

The tree stage's global route gave the memory clock pins 2.848 to
3.073 ns against a latest register of 3.389 ns, so no memory took a delay
buffer at a lead of 0.5 ns. After the early register groups were padded
the route read registers at 3.069 to 3.440 ns and memories at 2.859 to
3.049 ns. The clock stage found no clock pin over its slew trigger (0
copies). On the clock stage's extraction the clock tree check at slow
read insertion 3.441 ns and skew 0.562 ns, from 2.879 ns at bank 1's
noncoherent memory to 3.441 ns at a bank 3 tree register.

Trial r21b asked for a lead of 0.4 ns and got a delay buffer at seven
memories. Its first version inserted them in the resizer's session and
stopped on an estimate error (EST-0104), and with the buffers added after
the register padding the route stage crashed in the global router while
removing rebuffer chains, as route-6 had. It was not continued. The
committed tree stage keeps r21's order, which stops on EST-0104 whenever a
memory needs a delay buffer. r21 needed none, and the order of r21b
changes the tree stage's script, so it waits for the next build as well.

12. Sign-off of r21
-------------------

The release bars of both configurations ran on r21's files (``signoff run
CONFIG --release -j 3``) beside the record runs of ``make signoff``. Each
passed 29 groups and failed ``record``, which compares the run with
``runs/signoff.csv``, still ct-4's record at the time::

   FAIL  record       22 of 24 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_bist_cycles
           fail excepted_endpoints: 2102, recorded as 2006 (within 0.02)

Table 11 gives their figures. The clock tree check ran on the SPEF of the
product's release run.

.. table:: Table 11  Sign-off of r21, release bar runs

   ==========================================  ==================  ==================
   Figure                                      140 MHz             150 MHz
   ==========================================  ==================  ==================
   Setup at slow, func and bist                +0.634 ns           +0.158 ns
   Setup at slow, shift                        +0.884 ns           +0.884 ns
   Setup at typical and fast, func             +3.026, +4.242 ns   +2.550, +3.766 ns
   Hold at fast, shift and func                +0.052, +0.067 ns   +0.052, +0.067 ns
   Hold at typical and slow                    +0.147, +0.241 ns   +0.147, +0.241 ns
   Power at the virus load                     84.347 mW           90.373 mW
   Drop VDD and VSS at 1.25 times              1.635%, 1.070%      1.752%, 1.146%
   Clock pin slew at typical                   120.0 ps            120.0 ps
   Port register skew                          0.677 ns            0.677 ns
   Clock insertion and skew at slow            3.402, 0.548 ns     the same
   Clock insertion and skew, typical and fast  2.197, 0.373 ns;    the same
                                               1.527, 0.281 ns
   BIST cycles, one pass cycles                10,256, 13,554      10,255, 13,553
   ==========================================  ==================  ==================

Hold at fast in shift is the closest figure to its goal (+0.05 ns).
Against ct-4, setup at 6.6666 ns is 0.090 ns lower (+0.248 to +0.158 ns),
and the final stage left the flow's own view at +0.050 ns. The record runs of ``make signoff`` on the same files gave SIGNOFF PASS
for both configurations, 29 groups each with the kit's extra DRC rules,
with the same figures, and wrote ``runs/signoff.csv``. The own checks
that follow them in ``make signoff`` (drop statement, macro access, shift
power, power breakdown) had not finished when the work was landed, and the
release bars were not run again against the new record. Section 13 gives
the whole run of ``make signoff`` on the same files.

13. Whole sign-off of r21 (so-21)
---------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 6"`` ran on r21's files, in a
clone of commit e03f4df whose flow inputs are those of 473fc52, so no
stage was built again (every stage's input digest matched). The record
runs' folders were set aside first. Both sign-off runs compared their
figures with ``runs/signoff.csv``, r21's record, and the target ended
with status 0::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS burnet_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS burnet_acq_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The drc group ran the kit's extra rules and passed 3 of 3 items in both.
The figures are those of Table 11. The own checks of the target passed:

.. table:: Table 12  Own checks of so-21

   ========================  ===============================================  ===============================================
   Check                     140 MHz product                                  150 MHz grade
   ========================  ===============================================  ===============================================
   Four-state                33 items, RTL, synthesis and final netlist       the same run
   Scan shift                23 items                                         the same run
   BIST faults               37 items, RTL and final netlist                  the same run
   Floorplan                 15 of 15, filter region 45.4%                    the same run
   Views read back           41 arcs at each corner, 0 failing                41 arcs at each corner, 0 failing
   Drop statement            VDD 1.635%, VSS 1.070% at 1.25 times             VDD 1.752%, VSS 1.146% at 1.25 times
   Macro access              4.9129 mW missed, settings equal the committed   5.2610 mW missed, settings equal the committed
                             ``signoff/macro_access.toml``                    ``signoff/macro_access_150.toml``
   Clock tree                slow 3.402, 0.548 ns; typical 2.197, 0.373 ns;   the same database
                             fast 1.527, 0.281 ns
   Shift power at 25 MHz     33.21 mW against 84.35 mW, 39.4%                 33.21 mW against 90.37 mW, 36.7% (by hand)
   Power breakdown           84.347 mW against sign-off's 84.347 mW           90.373 mW against sign-off's 90.373 mW
   ========================  ===============================================  ===============================================

``make signoff`` compares shift power with the product's virus power only.
The grade's row is ``scripts/shift_power.sh`` with so-21's grade report
and typical SPEF, run by hand (``CHECK_DIR`` apart), on the same netlist,
chain order and database. Shift power at typical by group::

   GROUP Total             33.208 mW  internal   22.216  switching   10.980  leakage   0.0117
   GROUP Sequential         9.765 mW  internal    8.280  switching    1.482  leakage   0.0033
   GROUP Combinational      9.680 mW  internal    3.529  switching    6.144  leakage   0.0066
   GROUP Macro              9.951 mW  internal    9.949  switching    0.000  leakage   0.0018
   GROUP Pad                3.812 mW  internal    0.457  switching    3.354  leakage   0.0001
   GROUP clock_network      2.938 mW  1118 cells, within the groups above

Before so-21, the same own checks had run by hand on the record runs'
folders (macro access at both clocks, clock tree, shift power, power
breakdown of both, drop statement) with the same results. The release
bars, ``make views-faults``, the drop maps and the path classes were not
run on r21's record.

14. Two kit rules outside sign-off, and run r22
-----------------------------------------------

A clean checkout of a3c4885 was found to break two of the kit's rules
that sign-off does not judge: an antenna ratio on one memory address net,
measured on the GDS with the metal and gates inside the memories, and the
space TM2.bR between the core ring's two nets on TopMetal2. Both were
reproduced here on run f22, a fresh clone of a3c4885 built by ``make
final`` at eight threads with ``build/`` empty, whose ``10_final.odb``,
``final.gds`` and ``final.v`` equal r21's byte for byte (``7f6fb424...``,
``c26d1788...``, ``c5358bfc...``).

**Antennas.** ``scripts/antenna_strict.sh`` (``make antenna-strict``)
runs the kit's antenna deck on the whole GDS with two changes, made in a
copy in its output folder: a diode counts for a layer only where the metal
up to that layer joins it to the gate, and every ratio is held to the
limit without a diode (200). The kit's own deck counts a diode that only
a higher metal joins. On f22 the check took 30 minutes and found two
nets, each over 200 on every layer from its first::

   FAIL  Ant.b_Metal2: 2 markers
           at (1986.77, 1494.60) to (1986.90, 1495.58), cumulative ratio 241.5
           at (1986.77, 1496.62) to (1986.90, 1497.18), cumulative ratio 241.5
   FAIL  Ant.b_Metal3: 4 markers
           ...
           at (1364.50, 565.67) to (1364.63, 566.41), cumulative ratio 200.1
           at (1365.38, 563.94) to (1365.52, 564.94), cumulative ratio 200.1

The first pair are gates inside coherent memory 1
(``u_core.g_bank[1].u_coherent_acc.u_ram.u_macro``) on ``A_ADDR[7]``
(net ``net23454``), of which 240.6 is Metal2: the memory's own wire
(its view's ANTENNAMAXAREACAR of 82.4 on that pin) and the router's
Metal2 from the pin, which reached the driver only through a higher
layer. The second pair are gates of the sample read register
``u_sample_store.g_sample[0].u_ram.rdata[47]``, at 196.3 of Metal3. The
flow's ``check_antennas`` passed both nets.

**TM2.bR.** The ring ran 12 um wide on both nets and 4 um apart, and the
rule wants 5 um beside a TopMetal2 line wider than 5 um over a run of
more than 50 um. The kit's deck checks TopMetal2 against its own wide
lines with a two-layer check that takes each line as shielded by its
copy, so it marks no pair of wide lines; on two lines 12 um wide and
4 um apart (``tests/cases/tm2_wide_gds.py``) it gave no marker.
``scripts/tm2_wide_space.drc`` (``make tm2-space``) makes the same check
transparent. On f22 it marked the south and north ring pairs, each from
both sides::

   FAIL  TM2.bR: 4 markers
           at (349.08, 348.44) to (2791.08, 352.44)
           at (349.08, 348.44) to (2791.08, 352.44)
           at (349.08, 1598.04) to (2791.08, 1602.04)
           at (349.08, 1598.04) to (2791.08, 1602.04)

**Changes (commit fd5baa2).** The ring's nets are 5 um apart on both
layers (``flow/pdn.tcl``). Before global routing, ``flow/macro_diodes.tcl``
puts an ``sg13g2_antennanp`` under each memory input, just outside the
halo, and one beside each gate that a memory output drives, then
legalizes: 3,616 diodes, 2,976 at memory inputs and 640 at the gates of
the memories' outputs, with 0.7 um of average and 36.4 um of largest
displacement. Both checks also run on small layouts in CI, which they
must refuse or pass (``make antenna-strict-faults``, ``make
tm2-space-faults``).

**Run r22.** The flow from the power grid on ran in a clone of fd5baa2's
flow inputs at eight threads; synthesis, floorplan and scan were f22's
files, whose inputs are the same. Table 13 compares it with r21.

.. table:: Table 13  r21 and r22

   ==============================================  ================  ================
   Figure                                          r21 (f22)         r22
   ==============================================  ================  ================
   Global route wire, first pass                   3,588,897 um      3,702,722 um
   Setup at global route, before repair            -2.49 ns          -2.78 ns
   Setup and hold at global route, after repair    -0.12, 0.00 ns    -0.15, -0.02 ns
   Nets over the ratio after the first detailed    36                25
   route (check_antennas)
   Design area after the route stage               1,676,370 um2     1,698,676 um2
   Flow's setup and hold after the final stage     +0.050, +0.070    +0.074, +0.073
   Router markers after the final stage            0                 0
   Strict antenna check                            22 markers, two   8 markers, one
                                                   nets              net
   TM2.bR                                          4 markers         0 markers      
   ==============================================  ================  ================

The strict antenna check of r22 ran in ``make signoff`` (two KLayout
threads) and found no memory net and one net over the limit::

   FAIL  Ant.b_Metal4: 2 markers
           at (1946.09, 866.34) to (1946.22, 867.34), cumulative ratio 200.7
           at (1946.35, 868.07) to (1946.48, 868.81), cumulative ratio 200.7
   (the same two gates on Metal5, TopMetal1 and TopMetal2)
   ANTENNA STRICT FAIL

They are gates of ``u_core.g_bank[3].u_coherent_acc.u_ram.u_collar.test_addr[2]``,
a BIST collar address register, on its D net ``net24129``, which
``wire24130`` drives to the same register of banks 0, 1 and 3 over 763 um
of Metal5, 461 um of Metal4, 190 um of Metal2 and 46 um of Metal3 (read
from r22's DEF). Of the ratio, 164.8 is Metal4 that reaches the driver
only through Metal5. ``check_antennas`` passed the net, and it is
listed as a known issue; no repair of it was run.

**Whole sign-off of r22 (so-22).** ``make signoff THREADS=8
SIGNOFF_FLAGS="-j 6 --record"`` ran on r22's files. Both configurations
ended SIGNOFF FAIL on one goal, with every other group passing (28 groups
each, drc 3 of 3 with the extra rules)::

   FAIL  goals        11 of 12 items passed, 0 s
           fail hold_slack_ns: 0.0491 (at least 0.05)
   SIGNOFF FAIL burnet_acq (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL burnet_acq_150 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The miss is shift hold at the fast corner, 0.9 ps under the goal, from
``u_capture_writer.flag_seen`` through one ``sg13g2_dlygate4sd3_1`` of
the shift ECO stage to the SCD pin of ``u_fe_capture.sample_count[3]``,
which the fe_clk test mux clocks (case G19: no shift hold repair follows
the final ECO stage). Table 14 gives so-22's figures; the record
``runs/signoff.csv`` now holds them.

.. table:: Table 14  Sign-off figures of r22 (so-22)

   ===========================================  ======================  ======================
   Figure                                       140 MHz product         150 MHz grade
   ===========================================  ======================  ======================
   Setup at slow, func and bist (ns)            +0.597                  +0.121
   Setup at slow, shift (ns)                    +0.893                  +0.893
   Setup at typical and fast, func (ns)         +2.948, +4.243          +2.472, +3.767
   Hold at fast, func and bist (ns)             +0.079                  +0.079
   Hold at fast, shift (ns)                     +0.0491 (goal 0.05)     +0.0491 (goal 0.05)
   Power at the virus load (mW)                 84.569 (limit 85.0)     90.611 (limit 91.0)
   Drop at 1.25 times, VDD and VSS              1.645%, 1.072%          1.762%, 1.149%
   TM2.bR (``make tm2-space``)                  0 markers               the same GDS
   Strict antennas (``make antenna-strict``)    1 net, 200.7 on Metal4  the same GDS
   ===========================================  ======================  ======================

The other own checks of the target passed on r22: four-state (33 items on
the RTL, the synthesis and the final netlist), scan shift (23 items,
chains of 1,094, 1,094, 1,094 and 1,093 flops in r21's order), BIST
faults (37 items), floorplan (15 of 15), the views of both grades read
back (41 arcs at each corner, 0 failing), the drop statements, the macro
access settings of both clocks (4.9129 and 5.2610 mW missed, equal to the
committed settings), the clock tree on so-22's SPEF (slow insertion
3.464 ns and skew 0.583 ns, typical 2.262 and 0.407 ns, fast 1.591 and
0.314 ns), shift power (33.35 mW against 84.57 mW) and the power
breakdowns (84.569 and 90.611 mW, equal to sign-off's). The target ended
with status 1, from the strict antenna check.
