==============================
Burnet-ACQ Integration Notes
==============================

1  Design
=========

Burnet-ACQ is a snapshot acquisition chip for the GPS L1 C/A signal in IHP
SG13G2. It stores up to 8 ms of 2-bit I/Q samples from an external front end,
searches the stored snapshot for four satellites at a time while the front
end is off, and holds the four strongest code-phase peaks of each satellite
for the host to read over SPI.

The die is 3,140.16 x 1,950.48 um inside a ring of 52 pads. The core is
2,400 x 1,209.6 um, with its south-west corner at (370.08, 370.44) um. All
coordinates here are die coordinates in micrometres from the die's south-west
corner, unless they are called core-relative. The pad ring, the core and the
kept corner are fixed by the floorplan script. The positions below are those
of run route-16, release 1.1 (the same as in route-14, release 1.0).


2  Pad ring
===========

2.1  Signal pads
----------------

The pad cells sit 140 um in from the die edge, behind the seal ring and the
bond pads. The pads of each side are centred on it at a pitch of 120 um, and
each pad cell is 80 um wide. Pads are numbered clockwise from the north-west
corner. The numbers run west to east along the north side, north to south
along the east side, east to west along the south side and south to north
along the west side.

Table 1 lists the 22 signal pads in ring order. The position is the centre of
the pad cell along its side (x on the north and south sides, y on the east and
west sides), as placed in run route-16. The load is the board capacitance that
each output is timed with, and inputs are timed with 1 ns edges at the pad.
Budgets count from the clock's edge at its own pad.

.. table:: Table 1  Signal pads in ring order

   ===  =================  =====  ========  ===========================  =========  ======  ==========================================
   No.  Port               Side   Position  Pad cell                     Direction  Load    Timing budget
   ===  =================  =====  ========  ===========================  =========  ======  ==========================================
   3    ``spi_sck``        north  1,090     ``sg13g2_IOPadIn``           in         none    period at least 50 ns, low when
                                                                                            ``spi_cs_n`` falls
   4    ``spi_cs_n``       north  1,210     ``sg13g2_IOPadIn``           in         none    0 to 10 ns after falling ``spi_sck``
   5    ``spi_mosi``       north  1,330     ``sg13g2_IOPadIn``           in         none    0 to 10 ns after falling ``spi_sck``
   10   ``spi_miso``       north  1,930     ``sg13g2_IOPadTriOut16mA``   out,       9.5 pF  valid 10 ns before rising ``spi_sck``,
                                                                         tri-state          changes after falling ``spi_sck``
   11   ``irq``            north  2,050     ``sg13g2_IOPadOut16mA``      out        10 pF   asynchronous, registered on ``clk``
   17   ``rst_n``          east   1,035     ``sg13g2_IOPadIn``           in         none    asynchronous, active low
   18   ``clk``            east   915       ``sg13g2_IOPadIn``           in         none    7.1428 ns (func, bist), 40 ns (shift)
   24   ``scan_out[3]``    south  2,470     ``sg13g2_IOPadOut16mA``      out        10 pF   valid 10 ns before rising ``clk`` in
                                                                                            shift, low while ``test_mode`` is 0
   25   ``scan_out[2]``    south  2,350     ``sg13g2_IOPadOut16mA``      out        10 pF   as ``scan_out[3]``
   26   ``scan_out[1]``    south  2,230     ``sg13g2_IOPadOut16mA``      out        10 pF   as ``scan_out[3]``
   27   ``scan_out[0]``    south  2,110     ``sg13g2_IOPadOut16mA``      out        10 pF   as ``scan_out[3]``
   34   ``scan_in[3]``     south  1,270     ``sg13g2_IOPadIn``           in         none    0 to 10 ns after rising ``clk`` in shift
   35   ``scan_in[2]``     south  1,150     ``sg13g2_IOPadIn``           in         none    as ``scan_in[3]``
   36   ``scan_in[1]``     south  1,030     ``sg13g2_IOPadIn``           in         none    as ``scan_in[3]``
   37   ``scan_in[0]``     south  910       ``sg13g2_IOPadIn``           in         none    as ``scan_in[3]``
   38   ``scan_en``        south  790       ``sg13g2_IOPadIn``           in         none    0 to 10 ns after rising ``clk`` in shift
   39   ``test_mode``      south  670       ``sg13g2_IOPadIn``           in         none    static, 0 in func and bist, 1 in shift
   44   ``fe_q[1]``        west   615       ``sg13g2_IOPadIn``           in         none    220 ns after rising ``fe_clk``
   45   ``fe_q[0]``        west   735       ``sg13g2_IOPadIn``           in         none    220 ns after rising ``fe_clk``
   48   ``fe_clk``         west   1,095     ``sg13g2_IOPadIn``           in         none    488.28125 ns nominal, at least 57.1 ns
                                                                                            and at least 8 ``clk`` periods
   49   ``fe_i[1]``        west   1,215     ``sg13g2_IOPadIn``           in         none    220 ns after rising ``fe_clk``
   50   ``fe_i[0]``        west   1,335     ``sg13g2_IOPadIn``           in         none    220 ns after rising ``fe_clk``
   ===  =================  =====  ========  ===========================  =========  ======  ==========================================

Every output uses a 16 mA pad, because the tables of the 4 mA pad end at
10 pF. The kit characterizes its tri-state pads only to 10 pF, with the pad's
own 0.25 pF inside that, so ``spi_miso`` is limited to 9.5 pF on the board.
``spi_miso`` is driven only while ``spi_cs_n`` is low and ``rst_n`` is high.
The SPI frame timing is given in the interface specification, section 2.

2.2  Supply pads
----------------

The ring holds six VDD and six VSS core supply pads and nine IOVDD and nine
IOVSS pads. The core supply pads sit nearest the middle of each side, facing
the matched filter, and feed the core ring on TopMetal1 and TopMetal2. The
I/O supply pads feed the pad ring by abutment. Table 2 lists the supply pads
in ring order, with positions as in Table 1.

.. table:: Table 2  Supply pads in ring order

   ===  =======================  =====  =====  ========  =========================
   No.  Instance                 Net    Side   Position  Pad cell
   ===  =======================  =====  =====  ========  =========================
   1    ``u_pad_iovdd_north0``   IOVDD  north  850       ``sg13g2_IOPadIOVdd``
   2    ``u_pad_iovss_north0``   IOVSS  north  970       ``sg13g2_IOPadIOVss``
   6    ``u_pad_vdd_north0``     VDD    north  1,450     ``sg13g2_IOPadVdd``
   7    ``u_pad_vss_north0``     VSS    north  1,570     ``sg13g2_IOPadVss``
   8    ``u_pad_vdd_north1``     VDD    north  1,690     ``sg13g2_IOPadVdd``
   9    ``u_pad_vss_north1``     VSS    north  1,810     ``sg13g2_IOPadVss``
   12   ``u_pad_iovdd_north1``   IOVDD  north  2,170     ``sg13g2_IOPadIOVdd``
   13   ``u_pad_iovss_north1``   IOVSS  north  2,290     ``sg13g2_IOPadIOVss``
   14   ``u_pad_iovss_east1``    IOVSS  east   1,395     ``sg13g2_IOPadIOVss``
   15   ``u_pad_iovdd_east1``    IOVDD  east   1,275     ``sg13g2_IOPadIOVdd``
   16   ``u_pad_vss_east0``      VSS    east   1,155     ``sg13g2_IOPadVss``
   19   ``u_pad_vdd_east0``      VDD    east   795       ``sg13g2_IOPadVdd``
   20   ``u_pad_iovss_east0``    IOVSS  east   675       ``sg13g2_IOPadIOVss``
   21   ``u_pad_iovdd_east0``    IOVDD  east   555       ``sg13g2_IOPadIOVdd``
   22   ``u_pad_iovss_south2``   IOVSS  south  2,710     ``sg13g2_IOPadIOVss``
   23   ``u_pad_iovdd_south2``   IOVDD  south  2,590     ``sg13g2_IOPadIOVdd``
   28   ``u_pad_iovss_south1``   IOVSS  south  1,990     ``sg13g2_IOPadIOVss``
   29   ``u_pad_iovdd_south1``   IOVDD  south  1,870     ``sg13g2_IOPadIOVdd``
   30   ``u_pad_vss_south1``     VSS    south  1,750     ``sg13g2_IOPadVss``
   31   ``u_pad_vdd_south1``     VDD    south  1,630     ``sg13g2_IOPadVdd``
   32   ``u_pad_vss_south0``     VSS    south  1,510     ``sg13g2_IOPadVss``
   33   ``u_pad_vdd_south0``     VDD    south  1,390     ``sg13g2_IOPadVdd``
   40   ``u_pad_iovss_south0``   IOVSS  south  550       ``sg13g2_IOPadIOVss``
   41   ``u_pad_iovdd_south0``   IOVDD  south  430       ``sg13g2_IOPadIOVdd``
   42   ``u_pad_iovdd_west0``    IOVDD  west   375       ``sg13g2_IOPadIOVdd``
   43   ``u_pad_iovss_west0``    IOVSS  west   495       ``sg13g2_IOPadIOVss``
   46   ``u_pad_vdd_west0``      VDD    west   855       ``sg13g2_IOPadVdd``
   47   ``u_pad_vss_west0``      VSS    west   975       ``sg13g2_IOPadVss``
   51   ``u_pad_iovdd_west1``    IOVDD  west   1,455     ``sg13g2_IOPadIOVdd``
   52   ``u_pad_iovss_west1``    IOVSS  west   1,575     ``sg13g2_IOPadIOVss``
   ===  =======================  =====  =====  ========  =========================

VDD is the 1.2 V core supply, and timing is checked at 1.08 V (slow), 1.2 V
(typical) and 1.32 V (fast). The pads are timed with the kit's I/O libraries
at an IOVDD of 3.0 V (slow), 3.3 V (typical) and 3.6 V (fast). The
specification sets no order in which the two supplies come up.

At the virus load, with all four banks correlating at full rate, the chip
takes 78.98 mW at the typical corner, of which 15.44 mW is in the clock
network and 23.95 mW in the memories (route-16 sign-off, release 1.1). The
static drop at that load is 14.8 mV (1.234%) on VDD and 9.7 mV (0.806%) on
VSS (route-16). Release 1.0 (route-14) took 93.57 mW.
The drop is counted from the pad pins, so the drop in the package and on the
board adds to it.


3  Clocks, resets and power-up
==============================

3.1  Clocks
-----------

Table 3 lists the three clock pads. The three clocks are asynchronous to each
other, and every crossing between them is synchronized inside the chip.

.. table:: Table 3  Clocks

   ===========  ==============================  ===================================  ==========================================
   Clock        Frequency                       Period                               Use
   ===========  ==============================  ===================================  ==========================================
   ``clk``      140 MHz or 150 MHz (func,       7.1428 ns or 6.6666 ns, 40 ns        core, memories, BIST and every scan chain
                bist), 25 MHz (shift)
   ``fe_clk``   2.048 MHz nominal               488.28125 ns, at least 57.1 ns       forwarded by the front end with its
                                                and at least 8 ``clk`` periods,      samples
                                                high and low from 15% to 85% of
                                                the period
   ``spi_sck``  20 MHz at most                  at least 50 ns                       SPI mode 0, low when ``spi_cs_n`` falls
   ===========  ==============================  ===================================  ==========================================

The ``clk`` frequency of func and bist is set by the part's speed grade
(section 9). ``fe_clk`` may stop while no capture runs, because the front-end logic is held
in reset while CONTROL.CAPTURE_ENABLE is 0. In test mode the ``fe_clk`` and
``spi_sck`` domains are clocked from ``clk`` through their clock muxes, so
those two pads are not used there.

3.2  Resets
-----------

``rst_n`` is the chip reset. It asserts asynchronously in every domain. Its
release reaches the ``clk`` domain through a two-flop reset synchronizer
(``reset_sync``), which lets the domain run on the second rising ``clk`` edge,
so ``clk`` must run for the chip to leave reset. The ``fe_clk`` domain has a
synchronizer of its own, and the SPI target is released at once, because
``spi_sck`` is low when ``spi_cs_n`` falls and its first rising edge already
carries the first command bit. The core soft reset (CONTROL.SOFT_RESET), the front-end reset
(CONTROL.CAPTURE_ENABLE at 0) and the SPI frame reset (``spi_cs_n`` high) act
inside the chip. What each reset clears is given in the specification,
section 9, and its outcome in mid-traffic in the interface specification,
section 6.

3.3  Power-up
-------------

After power-up the host brings the chip into operation as follows:

1. Hold ``rst_n`` low while the supplies come up, with ``test_mode`` and
   ``scan_en`` low, ``spi_cs_n`` high and ``spi_sck`` low. Start ``clk``
   before ``rst_n`` is released. ``spi_miso`` is high impedance while
   ``rst_n`` is low.
2. Release ``rst_n``. Every register then holds its reset value, and
   SNAPSHOT_WORDS is 0.
3. Keep ``spi_cs_n`` high for at least 50 ns after ``rst_n`` rises before the
   first frame. A frame that is in progress when ``rst_n`` rises is ignored.
4. Read ID (address 0x00). It reads 0x42410230 at the 48 taps of this chip.
5. If required, run the memory BIST (section 4.3).
6. Set INT_ENABLE with bit 12 clear, then capture a snapshot by setting
   CONTROL.CAPTURE_ENABLE.
   A search start before the first capture is refused with BOUND_ERROR,
   because the search must fit in the captured snapshot.

The memories need no clearing after power-up, because the first dump of a
search writes its sums without reading them, and the peak tables are cleared
when the last dump's noncoherent phase starts. Capture and search are
described in the interface specification, section 4.


4  Test
=======

4.1  Test mode
--------------

``test_mode`` high selects ``clk`` for the ``fe_clk`` and ``spi_sck``
domains, bypasses the reset synchronizers and masks every reset but
``rst_n``. SOFT_RESET, CAPTURE_ENABLE and ``spi_cs_n`` are masked because a
shifted 1 in the first two or a free ``spi_cs_n`` would otherwise clear flops
in the middle of a shift. ``scan_out[3:0]`` is held low while ``test_mode`` is
0. Table 4 gives the pin settings for a scan test.

.. table:: Table 4  Pin settings in scan test

   ==================  ========================================================
   Pin                 Setting
   ==================  ========================================================
   ``test_mode``       1 for the whole test
   ``rst_n``           low pulse before the first load, then 1
   ``clk``             25 MHz (40 ns)
   ``scan_en``         1 to shift, 0 for a capture cycle
   ``scan_in[3:0]``    chain data, changed 0 to 10 ns after rising ``clk``
   ``scan_out[3:0]``   chain data, strobed in the last 10 ns before rising
                       ``clk``
   ``spi_cs_n``        1
   ==================  ========================================================

``test_mode`` must change only while ``clk`` is low, because the clock muxes
are plain multiplexers and would otherwise add a clock edge of their own. A
low pulse on ``rst_n`` with ``test_mode`` high clears every flop that has a
reset, and the scan shift check holds it low for two shift periods. The flops
keep the last scan load when ``test_mode`` falls, so the chip returns to
functional use only through a chip reset with ``test_mode`` low.

4.2  Scan shift
---------------

Every flop but one is a scan flop in a chain, and the flops form four chains
stitched in placement order, with no compression between the pads and the
chains. The exception is the flop that holds INT_ENABLE[12] in release 1.3,
a non-scan flop (section 7.6). Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``. Position 0 is the flop that drives
``scan_out``, so shift cycle k presents chain position k. Table 5 gives the
chain lengths of release 2.0 (run r23, whose flops and order are r21's) and
of releases 1.0 to 1.3 (runs route-14, route-16 and step-1, which share
flops, order and places), read
from their chain order files and confirmed by the scan shift check on each
final netlist. Release 2.0 holds one flop more, INT_ENABLE[12] (register
``u_reg_file.int_enable[5]``, chain 2, position 754), and its chains are
balanced again by place.

.. table:: Table 5  Scan chains

   =====  =================  ==================  ===========  ============
   Chain  Input              Output              Flops, 2.0   Flops, 1.3
   =====  =================  ==================  ===========  ============
   0      ``scan_in[0]``     ``scan_out[0]``     1,094        1,094
   1      ``scan_in[1]``     ``scan_out[1]``     1,094        1,094
   2      ``scan_in[2]``     ``scan_out[2]``     1,094        1,093
   3      ``scan_in[3]``     ``scan_out[3]``     1,093        1,093
   =====  =================  ==================  ===========  ============

A full load takes 1,094 shifts, which is 43.76 us at 25 MHz. Shift and capture
are both timed at 25 MHz, so ``scan_en`` may fall for a capture cycle without
a change of clock. The only flop clocked on the falling edge (the ``spi_miso``
register) sits at the ``scan_in`` end of its chain, so every chain shifts
without a lockup latch. Shift runs on the core clock pad at 25 MHz to keep the
shift power below the virus power.

4.3  Memory BIST
----------------

The memory BIST runs March C- on all 12 memories in parallel at the
functional ``clk``, with ``test_mode`` low. It is started and read
over SPI with the registers of Table 6.

.. table:: Table 6  BIST registers

   ===========  =======  =====  ==============  ===================================================
   Register     Address  Bits   Field           Use
   ===========  =======  =====  ==============  ===================================================
   COMMAND      0x02     1      START_BIST      write 1 to start the BIST
   STATUS       0x03     2      BIST_BUSY       1 while the BIST runs
   STATUS       0x03     6      BIST_DONE       set at the end, write 1 to clear
   STATUS       0x03     12     BIST_FAIL       OR of BIST_RESULT[11:0]
   INT_ENABLE   0x04     6      BIST_DONE       1 puts BIST_DONE onto ``irq``
   INT_ENABLE   0x04     12     BIST_FAIL       1 puts BIST_FAIL onto ``irq``
   BIST_RESULT  0x0D     3:0    SAMPLE          sample memories 0 to 3, 1 means fail
   BIST_RESULT  0x0D     7:4    COHERENT        coherent memories of banks 0 to 3
   BIST_RESULT  0x0D     11:8   NONCOHERENT     noncoherent memories of banks 0 to 3
   ===========  =======  =====  ==============  ===================================================

The host writes 0x00000040 to INT_ENABLE and 0x00000002 to COMMAND, waits for
``irq`` or polls STATUS until BIST_DONE is set, then reads BIST_RESULT and
clears BIST_DONE by writing 0x00000040 to STATUS. From release 1.3 a host can
instead write 0x00001000 to INT_ENABLE, to be woken by a failure alone. On
``irq`` it reads STATUS and BIST_RESULT, clears BIST_DONE and writes INT_ENABLE
again with bit 12 clear. BIST_FAIL stays set until the next accepted START_BIST
or a soft reset, so its interrupt stays until the enable is cleared. The start
is refused with BUSY_ERROR while a capture or search runs or SOFT_RESET is 1. A
run takes the number of ``clk`` cycles given in the specification, section
15.2. The BIST overwrites the memories and sets SNAPSHOT_WORDS to 0, so a new
capture is needed before the next search. A soft reset aborts the BIST and
clears BIST_RESULT.


5  Kept corner
==============

The south-east corner of the core is kept clear for the analog group's
process monitor. Table 7 gives its extent.

.. table:: Table 7  Kept corner

   ==============  ======================  ====================
   Frame           x (um)                  y (um)
   ==============  ======================  ====================
   Core-relative   2,100 to 2,400          0 to 300
   Die             2,470.08 to 2,770.08    370.44 to 670.44
   ==============  ======================  ====================

The corner has no rows, cells, signal routing, power straps or metal fill on
Metal1 to Metal5 and their vias, up to and including TopVia1. The floorplan
places a placement blockage and a routing obstruction on each of those layers
there, and the fill steps leave the corner out. Only TopMetal1 and TopMetal2
may cross it. In run route-10 the corner holds the VDD and VSS straps of the
core grid on those two layers and the TopVia2 vias between them, and no
instance. The floorplan check found no cell, row or metal below TopMetal1 in
the corner on the placed database of run route-16.


6  Hand-off views
=================

Table 8 lists the hand-off views. ``make views`` writes them into
``build/stepping/views`` from the final routed database that also wrote the
GDS, one corner a session, and ``make views-check`` reads each one back in a
fresh session (record Hand-off views). The run column names the database
that the released views come from.

.. table:: Table 8  Hand-off views

   ==========================  ==============================  ======================  ===================
   View                        File in ``views/``              Target                  Run
   ==========================  ==============================  ======================  ===================
   GDS with seal ring, fill    ``burnet_acq.gds``              ``make stepping``       step-1
   Final netlist               ``burnet_acq.v``                ``make stepping``       step-1
   Abstract (LEF)              ``burnet_acq.lef``              ``make views``          step-1
   Liberty, slow corner        ``burnet_acq_slow.lib``         ``make views``          step-1
   Liberty, typical corner     ``burnet_acq_typ.lib``          ``make views``          step-1
   Liberty, fast corner        ``burnet_acq_fast.lib``         ``make views``          step-1
   SPEF, slow corner           ``burnet_acq_slow.spef``        ``make views``          step-1
   SPEF, typical corner        ``burnet_acq_typ.spef``         ``make views``          step-1
   SPEF, fast corner           ``burnet_acq_fast.spef``        ``make views``          step-1
   SDC, func mode              ``burnet_acq_func.sdc``         ``make views``          step-1
   SDC, bist mode              ``burnet_acq_bist.sdc``         ``make views``          step-1
   SDC, shift mode             ``burnet_acq_shift.sdc``        ``make views``          step-1
   Scan chain order            ``../scan_chains.tsv``          ``make stepping``       step-1
   ==========================  ==============================  ======================  ===================

The SPEF files are extracted with the flow's rules, with the capacitance
scaled by 1.12 at the slow corner, 1.00 at the typical corner and 0.88 at the
fast one and the resistance unscaled, as sign-off scales its own extraction. The Liberty models time the func mode and leave
out the 5% timing derates of the chip's constraints, so a top level that
uses them must add about 0.6 ns of margin at the ports at the slow corner or
time the chip flat (record Hand-off views).


7  Scan chains for failure analysis
===================================

Burnet-ACQ has four scan chains, from ``scan_in[i]`` to ``scan_out[i]``, that
together hold all 4,375 scan flops of release 2.0 (4,374 in releases 1.0 to
1.3). There is no compression between the pads
and the chains, so a bit that fails at the tester belongs to exactly one flop.
The chain hand-off ``scan_chains.tsv`` names that flop for every chain and
shift cycle, with its RTL register, its clock and its place on the die. The
make step that writes ``final.gds`` writes the table from the same final
database (``10_final.odb``), after the GDS, so a table and a GDS always belong
together. Its header records the SHA-256 sums of both.

7.1  Shift and unload
---------------------

In shift mode (``test_mode`` and ``scan_en`` high) every chain shifts on the
``clk`` pad, including the ``fe_clk`` and ``spi_sck`` flops, which reach
``clk`` through their test clock muxes. ``scan_out`` is held low while
``test_mode`` is low.

Position 0 is the flop that drives ``scan_out``. After capture it is
presented at ``scan_out`` before the first unload shift, and position k
appears after k shift clocks. The position therefore equals the unload shift
cycle counted from 0. A tester that counts unload cycles from 1, as the
mapping in *ATE fail log to defect location via scan chains*, section 3.3,
does, subtracts one. Chains 0 to 2 hold 1,094 flops and chain 3 holds 1,093
in release 2.0 (chains 2 and 3 hold 1,093 in releases 1.0 to 1.3). A load of
1,094 shifts serves all four, and cycle 1,093 of a shorter chain then
carries a bit of the next load rather than a flop.

7.2  File format
----------------

The table is tab-separated text with one row per scan flop, ordered by chain
and then by position. Lines that begin with ``#`` are comments. The first
comment lines give the database, the GDS and the netlist that the table was
written with, each with its SHA-256 sum, followed by the chain lengths and the
units. A line of column names follows the comments. Table 9 lists the
columns.

.. table:: Table 9  Columns of scan_chains.tsv

   ===============  =============================================================
   Column           Content
   ===============  =============================================================
   chain            0 to 3, the index of ``scan_in`` and ``scan_out``
   position         0 at ``scan_out``, equal to the unload shift cycle
   instance         hierarchical instance name in the final netlist, without
                    escape characters
   register         RTL register as a hierarchical path (section 1.3)
   bit              bit of that register, or ``-`` for a one-bit register
   cell             library cell of the flop
   clock            functional clock pad: ``clk``, ``fe_clk`` or ``spi_sck``
   edge             ``rising`` or ``falling``, the edge of that pad which
                    clocks the flop in func mode
   clock_gate       instance of the clock gate cell between the pad and the
                    flop, or ``-``
   inverted         ``yes`` if ``scan_out`` shows the inverse of the flop's
                    state, else ``no``
   origin_x_um,     origin of the cell, the point where the GDS places the
   origin_y_um      cell's own (0, 0), in um on the die
   centre_x_um,     centre of the cell's placement outline, in um on the die
   centre_y_um
   orientation      ``R0``, ``MX`` (mirrored about the x axis), ``MY`` or
                    ``R180``
   ===============  =============================================================

Coordinates carry three decimals. The kit's database unit is 1 nm, so they
are exact. The origin and the orientation together give the cell reference in
the GDS. An ``MX`` cell therefore has its origin at the top edge of its
outline. On route-10 the origins of three flops, one of them ``MX``, were
compared with their cell references in ``final.gds`` and matched.

7.3  How the columns are derived
--------------------------------

Every column comes from the final database, none from a report of the scan
insertion step.

Synthesis names each flop after its register bit and appends the cell type,
so ``u_core.u_fe_capture.word[49]$_DFFE_PP_`` is bit 49 of the register
``u_core.u_fe_capture.word``. A one-bit register has no index
(``u_core.u_spi_target.read_ack$_DFFE_PN0P_``) and gets ``-`` as its bit. The
one kit flop that the RTL instantiates by name,
``u_core.u_clock_reset.u_frame_armed``, is listed with that instance as the
register and ``-`` as the bit. A name that fits none of these rules would get
``?`` in both columns and a warning in the log. The route-16 table has none.

The bit is the index in the name that synthesis gave. For a vector and for a
packed array it is the bit of the whole vector in the RTL. Some unpacked
arrays keep both indices in their names (``node[3][5]`` in the adder trees),
and the register is then given as the element (``node[3]``) with the bit
after it. Synthesis joins
the elements of the other unpacked arrays into one vector with element 0 at
the top. For an array of N elements of W bits, index k is then element
N - 1 - floor(k / W), bit k mod W. Table 10 lists the registers of route-10 to
which this applies.

.. table:: Table 10  Registers joined from unpacked arrays

   ======================================  =========  =====  ===========
   Register                                Elements   Bits   Flops
   ======================================  =========  =====  ===========
   ``g_bank[b].u_peak_sort.entry_power``   4          32     128 a bank
   ``g_bank[b].u_peak_sort.entry_phase``   4          8      32 a bank
   ``u_pass_sequencer.nco_pipe``           3          4      12
   ``u_pass_sequencer.phase_pipe``         6          2      12
   ``u_pass_sequencer.swap_pipe``          4          1      4
   ``u_pass_sequencer.tail_pipe``          3          1      3
   ======================================  =========  =====  ===========

The clock is traced from the flop's clock pin back to an input pad through
buffers, inverters, clock gates and the test clock muxes. At a mux the input
that is selected while ``test_mode`` is low is followed, and the port on the
pad reached is the clock. Every kit scan flop takes the rising edge at its
own clock pin, so the edge is falling when the path holds an odd number of
inverters. The clock gate is the one nearest the flop. Of the 4,374 flops,
4,112 are on ``clk`` (2,608 of them behind the four bank clock gates), 131 on
``fe_clk`` and 131 on ``spi_sck``. One of the ``spi_sck`` flops,
``u_core.u_spi_target.miso_bit``, takes the falling edge. It is the first
flop after ``scan_in`` in chain 2, so it still shifts once a cycle.

The inversion is traced from each ``scan_out`` pad back to its ``scan_in``
pad. The trace counts the inverters on the way, and it counts the flop's own
output when the chain leaves the flop by ``Q_N``. A flop is inverted when the
count from its output pin to ``scan_out`` is odd. On route-16 every chain
leaves each flop by ``Q`` and passes only buffers, delay cells and the
``test_mode`` gate in front of ``scan_out``, so no flop is inverted.

The table is not written when a trace fails. This happens when a chain meets
any other cell or an undriven net, when a clock does not reach a pad, when a
chain inverts between ``scan_in`` and its last flop, or when the chain
lengths differ by more than one flop. The ``final.gds`` step then fails as
well.

7.4  Matching table, GDS and netlist
------------------------------------

A fail must be located in the layout that was made from the same database as
the netlist that the patterns were generated on, or the located flop is not
the one that failed (*Layout-aware logic diagnosis*, section 4). The SHA-256
sums in the header must therefore match the GDS and the netlist in use.

The scan shift simulation of the final netlist reads the table and checks it.
It fails unless the table names the simulated netlist. It then loads two
random patterns and a pattern of ones, and after every shift from the first
full load on it compares each flop with the bit that leaves ``scan_out`` as
many cycles later as the flop's position, with the flop's inversion. On
route-12 this makes 2,190 comparisons per position in chains 0 and 1 and
2,192 in chains 2 and 3, and all matched. With positions 516 and 517 of chain
2 swapped in a copy of the table, the same run failed at exactly those two
positions.

7.5  Example
------------

This example uses the table of release 1.1, written from the route-16
database with SHA-256 sum ``6aba6e34c0ebbda8d904e837dc9589cda70c9c803d90bff17c5c7ba5408acae3``,
its GDS with sum ``93a6265416ccec2c9b832492828142ea638ee513f66b90ac6abace5a4d6c772c``
and its netlist with sum ``230bbfce2eabd26ae8b78d450b217e45d267757c605e0c6bab8c4835ae39dec8``.
The GDS carries a fixed date in place of the time it was written, so a
rebuild of the release gives the same sum.
The flop, its place and position 517 are the same in route-14's table (release 1.0).

A pattern fails on chain 2 at unload shift cycle 517, counted from 0. No
compression lies between pad and chain, so the failing bit is position 517 of
chain 2. Table 11 shows that row of the table.

.. table:: Table 11  Chain 2, position 517 on route-16

   ===============  ===========================================================
   Column           Value
   ===============  ===========================================================
   instance         ``u_core.g_bank[3].u_peak_sort.entry_power[33]$_DFFE_PN0P_``
   register         ``u_core.g_bank[3].u_peak_sort.entry_power``
   bit              33
   cell             ``sg13g2_sdfrbpq_1``
   clock            ``clk``
   edge             rising
   clock_gate       ``u_core.g_bank[3].u_clock_gate.u_gate``
   inverted         no
   origin           (1743.840, 952.560) um
   centre           (1752.240, 954.450) um
   orientation      R0
   ===============  ===========================================================

In the RTL, ``entry_power`` is declared in ``peak_sort`` as 4 elements of 32
bits, so Table 10 applies. Bit 33 is element 4 - 1 - 1 = 2, bit 1. The flop
is therefore bit 1 of ``entry_power[2]`` in the peak sort of bank 3, which is
bit 1 of PEAK_POWER for bank 3, entry 2 (register 0x2C). It captures on
rising ``clk`` behind bank 3's clock gate. It is not inverted, so the bit that
the tester saw is the flop's captured value. The cell is 16.8 x 3.78 um and
placed at R0, so its outline spans x from 1743.840 to 1760.640 um and y from
952.560 to 956.340 um.

If the chain test itself fails from cycle 517 on, the defect lies in this
flop or in the link from its output to the scan input of position 516. This
is the chain diagnosis that *Layout-aware logic diagnosis*, section 2, makes
before any logic diagnosis. On route-10 that link is a single net without
buffers, and position 516
(``u_core.g_bank[3].u_peak_sort.entry_power[67]$_DFFE_PN0P_``, placed ``MX``)
has its centre at (1731.120, 980.910) um, 21.1 um west and 26.5 um north of
this flop's centre.

7.6  INT_ENABLE[12] in release 1.3 and 2.0
------------------------------------------

Release 1.3 held INT_ENABLE[12] in the spare flop
``spare_pass_sequencer_0_flop_0``, which was in no chain and took its
functional next state at every shift clock. Its 13 pins (26 stuck-at faults)
were out of the chains' reach, and patterns for release 1.3 had to declare
it as a non-scan flop.

Release 2.0 is a new implementation of the same RTL, so INT_ENABLE[12] is a
chain flop like every other register, and no non-scan flop remains. Its
chains, positions and places are new, as for every flop, so patterns and
chain tables of release 1.3 must not be used on release 2.0. New patterns
are generated from release 2.0's final netlist and its ``scan_chains.tsv``.


8  Release 1.3 for release 1.2 software
=======================================

Release 1.3 differs from release 1.2 at the pins in three ways. ID reads
0x42410230 (VERSION 0x02), INT_ENABLE[12] reads back as written, and a failing
BIST raises ``irq`` while INT_ENABLE[12] is 1. Software should compare only
IDENT (ID[31:16], 0x4241), accept any VERSION from 0x01 on, and write only the
enables that it uses. A release 1.2 driver that writes all ones to INT_ENABLE
enables BIST_FAIL, and after a failing BIST ``irq`` then stays high until the
driver clears bit 12 or starts BIST again.


9  Speed grades
===============

Release 2.0 comes in two speed grades from one layout and one mask set: the
140 MHz product and the 150 MHz grade. Both have the same pins, pads,
function and registers, and both read ID 0x42410230, because the function
and the host software are release 1.3's. A board or its software cannot
tell the grades apart from the chip. The grade is given by the part's
marking and order code, and a board design records the grade it needs
with the part number in its bill of materials.

A 150 MHz part runs at any ``clk`` from 70 MHz up to 150 MHz, so it can replace
a 140 MHz part. A 140 MHz part runs at any ``clk`` from 70 MHz up to 140 MHz.
Software that sets timeouts from the pass time uses 13,556 cycles at 48 taps,
which covers every ``clk`` from 70 MHz (96.8 us at 140 MHz and 90.4 us at
150 MHz), and takes the clock from the board's own configuration. Scan shift
runs at 25 MHz in both grades, and the memory BIST runs at the grade's
``clk``.

