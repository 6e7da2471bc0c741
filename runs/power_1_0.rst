.. ------------------------------------------------------------------
.. power_1_0.rst    Virus power of route-14 by group and unit
.. ------------------------------------------------------------------

Power breakdown of release 1.0 (route-14)
=========================================

Release 1.0 is route-14, signed off at commit 5c2cdc1 (record *Clean
rebuild: route-14*). Its whole sign-off run, recorded with ``--record``,
gives 93.571 mW at the virus load, the bench's ``test=workload`` run with
every bank correlating at full rate. This record splits that figure by
group, by unit of the specification's Table 1, by clock tree level and cell
type, and lists the flops that hold their value and the macros' enables.
All figures are at the typical corner (1.20 V, 25 C) on sign-off's typical
parasitics, with the activity of the simulation window that sign-off
counts (93.06 us of the streaming part, from 1,189.92 to 1,282.99 us).

1. Run
------

The inputs are the files of that sign-off run, copied into one folder:
the power of every leaf instance written by its power check
(``power/instances.tsv``, from OpenSTA with the activity annotated), the
per-pin activity it annotated (``activity.tcl``), the typical SPEF and
``report.json``. The breakdown reads nothing else and took 9 s::

   make power-breakdown \
     POWER_TABLE=/var/cache/burnet/pwr14/power/instances.tsv \
     POWER_ACTIVITY=/var/cache/burnet/pwr14/activity.tcl \
     POWER_SPEF=/var/cache/burnet/pwr14/typ_1p20V_25C.spef \
     POWER_REPORT=/var/cache/burnet/pwr14/report.json

On the output folder of a whole sign-off run in ``build/signoff``,
``make power-breakdown`` needs no variables. It ended with::

   total 93.571 mW against sign-off's 93.571 mW, 1415 clock cells, 39409 cells attributed by their loads
   POWER BREAKDOWN PASS

Connectivity comes from the ``*CONN`` sections of the SPEF. The clock
network is every buffer, inverter, clock gate (``sg13g2_slgcp_1``) and
test clock mux (``sg13g2_mux2_1``) reached from net ``clk_core``, the clk
pad's core-side net, through the cells' clock inputs. The SPEF walk was
compared once with the same walk on ``final.odb`` in OpenROAD, which found
the same 1,415 cells at the same 20 levels. Registers are the kit's flops,
macros the SRAMs, pads the pad ring cells, and every other logic cell is
combinational. The script fails on a missing or unreadable input, a row or
SPEF connection it cannot read, an instance of the SPEF that the power
table lacks, a cell that fits no group, a flop or macro enable without
activity, a group that differs from sign-off's figure by more than
0.01 mW, and a total that differs from ``power_mw`` by more than 0.01 mW.

A power table cut off inside row 1,001 was made by
``tests/cases/truncated_power_table.py``, and the breakdown rejected it
(``make power-breakdown-truncated`` with the same four variables, which
passes only on that failure)::

   ERROR: build/burnet_acq/instances_truncated.tsv line 1003: 5 fields, 6 expected: _34353_ ...
   ERROR: ANTENNA_1 is in the parasitics but not in the power table
   ERROR: 48367 more instances of the parasitics are not in the power table
   ERROR: no clock cell is driven from clk_core
   POWER BREAKDOWN FAIL

2. By group
-----------

Every group equals sign-off's own figure to the last digit, as Table 1
shows.

.. table:: Table 1  Virus power by group, typical corner

   ======================  =======  =========  =====  ==================
   Group                   Cells    mW         %      Sign-off (mW)
   ======================  =======  =========  =====  ==================
   Clock network           1,415    29.632     31.7   29.632
   Registers               4,374    28.698     30.7   28.698
   Combinational           43,336   11.248     12.0   11.248
   Macros                  12       23.951     25.6   23.951
   Pads                    194      0.043      0.0    0.043
   Fill and antenna cells  92,890   0.000      0.0
   Total                   142,221  93.571     100.0  93.571
   ======================  =======  =========  =====  ==================

3. By unit
----------

Each instance whose name carries a module path of Table 1 belongs to that
unit, and the ``mbist_collar`` in every SRAM wrapper belongs to Memory
BIST. The clock tree, including the four bank clock gates and the two
test clock muxes, is a row of its own. Synthesis, repair and ECO cells
named without a hierarchy (``_N_``, ``holdN``, ``rebufferN``, ``wireN``,
``fanoutN``, ``load_slewN``, ``max_capN``, ``eco_*``) take the unit that
most of their loads belong to, following unnamed loads forward to named
ones, with ties going to the earlier unit of Table 1. The delay line's
fanout buffers and the sign-multiply gates therefore count to the tap
banks that they feed. These 39,409 cells take 11.25 mW. The loads of
1,614 of them (0.157 mW) lie in more than one unit, and 27 cells reach no
unit (the scan-out gates and pad-side ties, 0.000 mW). Table 2 gives the
result.

.. table:: Table 2  Virus power by unit (mW)

   =========================  =====  =======  =======  =======  =======  =====
   Unit                       Flops  Flops    Logic    Macros   Total    %
   =========================  =====  =======  =======  =======  =======  =====
   Front-end capture          129    0.000    0.000    0.000    0.001    0.0
   Capture writer             90     0.548    0.000    0.000    0.548    0.6
   Sample store               288    1.691    0.041    0.035    1.767    1.9
   Replay                     41     0.331    0.173    0.000    0.504    0.5
   Carrier NCO                72     0.532    0.247    0.000    0.780    0.8
   Delay line                 378    4.474    0.010    0.000    4.484    4.8
   Code generator             196    1.048    0.045    0.000    1.093    1.2
   Tap bank                   808    6.063    9.278    0.000    15.341   16.4
   Coherent accumulator       212    1.662    1.429    23.916   27.007   28.9
   Noncoherent accumulator    644    3.905    0.001    0.000    3.906    4.2
   Peak sort                  944    5.741    0.001    0.000    5.741    6.1
   Pass sequencer             113    0.692    0.021    0.000    0.713    0.8
   SPI target                 211    0.502    0.000    0.000    0.502    0.5
   Registers                  193    1.189    0.001    0.000    1.189    1.3
   Memory BIST                48     0.294    0.000    0.000    0.294    0.3
   Clocks and resets          7      0.025    0.001    0.000    0.026    0.0
   Clock network                              29.632            29.632   31.7
   Pads                                       0.043             0.043    0.0
   Unattributed                               0.000             0.000    0.0
   Total                      4,374                             93.571   100.0
   =========================  =====  =======  =======  =======  =======  =====

The units with four instances (code generator to peak sort) are summed
over the four banks.

4. Clock network
----------------

The tree has 20 levels below ``clk_core``. Levels 1 to 4 are the trunk.
Level 5 holds the four bank clock gates, the two test clock muxes and the
first cells of the ``sg13g2_buf_2`` delay chains that balance the regions.
The regional roots sit at levels 9 to 14, and the regional trees below
them reach the flops at levels 15 to 20. Every load of a clock cell is another
clock cell, a flop or one of the 32 macro clock pins, so no dummy load
remains. Table 3 gives the levels.

.. table:: Table 3  Clock network by level from net ``clk_core``

   =====  =====  ==========================================  =====  =========  =====
   Level  Cells  Cell types (``sg13g2_``)                    Loads  Registers  mW
   =====  =====  ==========================================  =====  =========  =====
   1      1      buf_16                                      2      0          0.030
   2      2      buf_16 x2                                   2      0          0.068
   3      2      buf_16 x2                                   2      0          0.060
   4      2      buf_16 x2                                   14     0          0.207
   5      14     buf_2 x8, slgcp_1 x4, mux2_1 x2             14     0          0.063
   6      14     buf_2 x8, buf_16 x4, buf_8 x2               18     0          0.146
   7      18     buf_16 x8, buf_2 x8, buf_8 x2               18     0          0.267
   8      18     buf_16 x8, buf_2 x8, buf_8 x2               22     0          0.304
   9      22     buf_2 x19, buf_8 x2, buf_16 x1              22     0          0.102
   10     22     buf_2 x18, buf_16 x2, buf_8 x2              23     0          0.140
   11     23     buf_2 x14, buf_16 x8, buf_8 x1              25     0          0.263
   12     25     buf_16 x14, buf_2 x10, buf_8 x1             31     0          0.394
   13     31     buf_16 x26, buf_2 x4, buf_8 x1              52     0          0.748
   14     52     buf_16 x52                                  163    0          1.694
   15     163    buf_16 x111, buf_8 x48, buf_4 x4            656    346        4.334
   16     308    buf_16 x155, buf_8 x143, buf_4 x10          1,418  1,088      7.065
   17     318    buf_8 x161, buf_16 x131, buf_4 x25, inv_1   1,570  1,354      6.388
   18     202    buf_16 x135, buf_8 x67                      858    680        3.718
   19     174    buf_8 x101, buf_16 x64, buf_4 x9            902    898        3.598
   20     4      buf_4 x4                                    8      8          0.044
   =====  =====  ==========================================  =====  =========  =====

Table 4 gives the same cells by type, with the share that drives flops
directly (leaf drivers).

.. table:: Table 4  Clock network by cell type

   ==================  =====  =====  =========  ======  ============  ============
   Cell                Cells  Loads  Registers  mW      Leaf drivers  Their mW
   ==================  =====  =====  =========  ======  ============  ============
   ``sg13g2_buf_16``   726    2,703  1,382      20.524  273           7.107
   ``sg13g2_buf_8``    533    2,858  2,845      8.103   520           8.102
   ``sg13g2_buf_4``    52     155    146        0.544   43            0.484
   ``sg13g2_buf_2``    97     97     0          0.428   0             0.000
   ``sg13g2_slgcp_1``  4      4      0          0.033   0             0.000
   ``sg13g2_mux2_1``   2      2      0          0.000   0             0.000
   ``sg13g2_inv_1``    1      1      1          0.000   1             0.000
   ==================  =====  =====  =========  ======  ============  ============

The 837 leaf drivers each drive one to eight flops, 5.2 on average, as
Table 5 shows.

.. table:: Table 5  Leaf drivers by the number of flops they drive

   =====  =======  ==========  =========  =========  ======
   Flops  Drivers  ``buf_16``  ``buf_8``  ``buf_4``  mW
   =====  =======  ==========  =========  =========  ======
   1      20       3           0          16         0.278
   2      54       24          20         10         1.037
   3      61       26          31         4          1.153
   4      154      63          90         1          1.861
   5      176      35          141        0          3.182
   6      175      66          108        1          3.871
   7      59       18          41         0          1.305
   8      138      38          89         11         3.008
   Total  837      273         520        43         15.694
   =====  =======  ==========  =========  =========  ======

The one flop on a single inverter is the falling-edge ``miso_bit``
register of the SPI target.

5. Flops that hold their value
------------------------------

A flop is counted as held when its Q toggles less than once in 100 clk
cycles of the window (below 1.40 x 10^6 toggles/s), and Table 6 also gives
those that never toggle. The power of a held flop is mostly the internal
power of its clock pin. The front-end capture flops run on ``fe_clk``,
which is stopped in the window, so they hold at no power.

.. table:: Table 6  Held flops per unit

   =========================  =====  ======  =====  =======  =========  =========
   Unit                       Flops  mW      Held   Held mW  No toggle  Their mW
   =========================  =====  ======  =====  =======  =========  =========
   Front-end capture          129    0.000   129    0.000    129        0.000
   Capture writer             90     0.548   90     0.548    90         0.548
   Sample store               288    1.691   222    1.355    222        1.355
   Replay                     41     0.331   22     0.126    8          0.055
   Carrier NCO                72     0.532   35     0.185    1          0.006
   Delay line                 378    4.474   2      0.013    0          0.000
   Code generator             196    1.048   80     0.419    20         0.123
   Tap bank                   808    6.063   200    1.037    0          0.000
   Coherent accumulator       212    1.662   92     0.562    88         0.540
   Noncoherent accumulator    644    3.905   644    3.905    644        3.905
   Peak sort                  944    5.741   944    5.741    944        5.741
   Pass sequencer             113    0.692   92     0.544    39         0.239
   SPI target                 211    0.502   211    0.502    110        0.390
   Registers                  193    1.189   193    1.189    184        1.135
   Memory BIST                48     0.294   48     0.294    48         0.294
   Clocks and resets          7      0.025   7      0.025    7          0.025
   Total                      4,374  28.698  3,011  16.445   2,534      14.357
   =========================  =====  ======  =====  =======  =========  =========

6. Macros
---------

Table 7 gives each macro's power and the share of the window in which
each enable is high. The pin names are those of the kit's SRAM Liberty.

.. table:: Table 7  Macro power and enables

   ===========================  =========  =====  =====  =====  =====  =====  =====  =====  =======
   Macro                        Cell       mW     A_MEN  A_REN  A_WEN  B_MEN  B_REN  B_WEN  BIST_EN
   ===========================  =========  =====  =====  =====  =====  =====  =====  =====  =======
   Coherent acc., bank 0        2P 256x32  5.979  0.825  0.825  0      0.844  0      0.844  0
   Coherent acc., bank 1        2P 256x32  5.979  0.825  0.825  0      0.844  0      0.844  0
   Coherent acc., bank 2        2P 256x32  5.981  0.825  0.825  0      0.844  0      0.844  0
   Coherent acc., bank 3        2P 256x32  5.977  0.825  0.825  0      0.844  0      0.844  0
   Noncoherent acc., banks 0-3  1P 256x32  0.000  0      0      0                           0
   Sample memory 0              1P 256x64  0.034  0.063  0.063  0                           0
   Sample memories 1 to 3       1P 256x64  0.000  0      0      0                           0
   ===========================  =========  =====  =====  =====  =====  =====  =====  =====  =======

No access happens that the workload does not use. Port B writes the 256
phases of each 304-cycle segment (256/304 is 0.842), port A reads the same
phases except in the first segment of each dump, which is not read (42 of
43 segments), sample memory 0 is read once per 16 samples, and the other
macros and every BIST port stay idle in the window.

7. What the breakdown shows
---------------------------

The clock network is the largest group at 29.63 mW, and 20.52 mW of it is
the 726 ``sg13g2_buf_16``. Of these, 453 drive no flop and take 13.42 mW,
11.64 mW of it in the inner levels of the regional trees. The other 273
are leaf drivers with 1,382 flops, 5.1 each, for 7.11 mW. The
520 leaf ``sg13g2_buf_8`` drive 2,845 flops for 8.10 mW. The coherent
accumulators' four two-port macros take 23.92 mW, a quarter of the total.
Of the 28.70 mW in flops, 16.45 mW goes to the 3,011 flops that hold their
value, among them every flop of the peak sorts (5.74 mW) and of the
noncoherent accumulators (3.91 mW), whose bank clocks run through the
whole window. The tap banks' adder trees and sign multiply take 9.28 mW,
most of the combinational power.

8. Not checked
--------------

- Sign-off's power step weights each macro access energy of the Liberty
  (a ``when`` condition on the clock pin) with the product of the enable
  duties, as if the enables were independent. On the coherent macros
  ``A_MEN`` and ``A_REN`` share one net and ``B_MEN`` and ``B_WEN``
  another, and on sample memory 0 both enables carry the same toggles and
  duty. Each access is therefore counted at the square of its share of
  cycles. Table 8 gives the difference from the kit's typical Liberty,
  worked by hand. It was not run through a power tool.

  .. table:: Table 8  Macro access power, counted and with equal enables

     ==========================  ======  ======  =======  ==============
     Access                      pJ      Share   Counted  Equal enables
     ==========================  ======  ======  =======  ==============
     Coherent read (port A)      26.006  0.825   2.477    3.003 mW
     Coherent write (port B)     33.450  0.844   3.338    3.954 mW
     Sample memory 0 read        49.634  0.063   0.027    0.436 mW
     ==========================  ======  ======  =======  ==============

  With four coherent macros this adds about 4.97 mW (98.54 mW in all). The
  counted rows leave 0.16 mW of each coherent macro's 5.98 mW for its other
  pins. Scaled with the total, the worst VDD drop of 1.494% would read
  about 1.573% at the virus load and 1.967% at 1.25 times, against 1.6%
  and 2%. No IR run was made at that power.
- The activity comes from a run without cell delays, so glitch power is
  left out, as in sign-off.
- Only the typical corner was broken down.
- The attribution by loads is a rule. The 0.157 mW whose loads lie in
  several units could be split otherwise.
