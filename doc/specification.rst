==========================
Burnet-ACQ Specification
==========================

1  Design
=========

Burnet-ACQ is a snapshot acquisition chip for the GPS L1 C/A signal, built in
IHP SG13G2. It stores up to 8 ms of 2-bit I/Q samples from an external front
end and then searches the stored snapshot for four satellites at a time while
the front end is switched off. The host reads the four strongest code-phase
peaks of each satellite over SPI and computes the fix itself.

The chip is one flat level, ``burnet_acq``, inside a ring of 52 pads. It
contains 12 SRAM macros and about 39,000 standard cells. The core clock runs at
140 MHz (7.1428 ns) at the slow corner (1.08 V, 125 C), and hold is also
checked at the fast corner. From release 2.0 the same layout is also a
150 MHz grade (6.6666 ns), which the flow closes and which is signed off
beside the 140 MHz product (section 8.1). There is no hardened partition, so every sign-off
figure and the whole IR-drop budget belong to this one level.

The number of code taps per bank is the parameter ``TAPS`` in ``acq_pkg``, and
it is 48. The plan allowed 48 to 96 taps and asked for the count nearest
30,000 cells. Trial synthesis gave 38,263 logic cells at 48 taps, 40,243 at 64
and 56,195 at 96 (slow-corner mapping, buffers and ties aside), so every count
lay above 30,000 and the smallest was taken. The runs are recorded in *Trial
synthesis and the choice of TAPS*. The cell limit of sign-off is 60,000, and
the ID register reports ``TAPS``.


2  Units and data flow
======================

2.1  Units
----------

The front end delivers one 2-bit I and one 2-bit Q sample per ``fe_clk``
period (2.048 MS/s). Capture packs them into 64-bit words and writes the words
into four single-port sample memories. A search replays the stored samples one
per cycle from any offset, wipes one Doppler bin off them with a carrier NCO
and feeds them into a delay line that is common to the four tap banks. Each
bank holds a segment of one satellite's code, multiplies the delay line by it
and sums the products in an I and a Q adder tree. Every cycle each bank thus
delivers one partial correlation for one code phase. The partial correlations
are summed coherently per code phase over a dump, squared and summed
noncoherently over the dumps, and the last dump's noncoherent sums feed the
peak sort.

Table 1 lists the units in data-flow order. Each unit is one RTL module in a
file of its own.

.. table:: Table 1  Units in data-flow order

   ========================  ==========================  ===========  =========================================
   Unit                      Module                      Clock        Function
   ========================  ==========================  ===========  =========================================
   Front-end capture         ``fe_capture``              fe_clk       Registers ``fe_i`` and ``fe_q``, packs 16
                                                                      samples into a word, toggles a word flag
   Capture writer            ``capture_writer``          clk          Synchronizes the word flag, writes each
                                                                      word, counts words up to the set length
   Sample store              ``sample_store``            clk          Four 256x64 single-port memories, 1024
                                                                      words or 16,384 samples (8 ms)
   Replay                    ``replay``                  clk          One sample per cycle from any offset, one
                                                                      word read per 16 samples
   Carrier NCO               ``carrier_nco``             clk          32-bit phase accumulator and 3-bit
                                                                      cos/sin table, wipes one Doppler bin
                                                                      into the head of the delay line
   Delay line                ``delay_line``              clk          ``TAPS`` - 1 further stages of wiped I
                                                                      and Q, common to the four banks
   Code generator            ``gold_code`` (x4)          clk          C/A code at 2.048 MS/s, fills the idle
                                                                      half of its bank's code buffer
   Tap bank                  ``tap_bank`` (x4)           clk, gated   Double-buffered code segment, sign
                                                                      multiply, I and Q trees (``adder_tree``)
   Coherent accumulator      ``coherent_acc`` (x4)       clk, gated   Read-modify-write of 16-bit I and Q per
                                                                      phase in a two-port 256x32
   Noncoherent accumulator   ``noncoherent_acc`` (x4)    clk, gated   I² + Q² added per phase into a
                                                                      single-port 256x32
   Peak sort                 ``peak_sort`` (x4)          clk, gated   Four strongest peaks of the bank
   Pass sequencer            ``pass_sequencer``          clk          Segments, milliseconds, dumps, start
                                                                      phase, search end
   SPI target                ``spi_target``              spi_sck      Mode 0 shift register and frame decode
   Registers                 ``reg_file``                clk          Configuration, status, request checks,
                                                                      peak table read, interrupt
   Memory BIST               ``mbist_ctrl``,             clk          March C- through the BIST ports of the
                             ``mbist_collar`` (x12)                   12 macros
   Clocks and resets         ``clock_reset``             all          Reset synchronizers and test clock muxes
   ========================  ==========================  ===========  =========================================

Every memory, clock gate, clock mux and synchronizer is reached through a
wrapper (``sram_1p_256x64``, ``sram_2p_256x32``, ``sram_1p_256x32``,
``clock_gate``, ``clock_mux``, ``sync_bit``, ``reset_sync``). The pads are
instantiated in ``burnet_acq``, and ``acq_core`` contains everything else. The
four per-bank clock gates also sit in ``acq_core``.

``spi_target`` and ``reg_file`` meet on a core bus in the clk domain. A write
is a one-cycle ``bus_write`` pulse with ``bus_addr[6:0]`` and
``bus_wdata[31:0]``. A read is a one-cycle ``bus_read`` pulse with
``bus_addr``, and ``reg_file`` registers ``bus_rdata`` at that edge, so the data
is valid from the next cycle until the next read. ``reg_file`` makes every
check of the interface specification, section 5, and hands the core one-cycle
``start_search`` and ``start_bist`` pulses that have already passed them.

2.2  Matched filter
-------------------

The carrier NCO registers each wiped sample, and that register is the head of
the delay line. ``delay_line`` holds the further ``TAPS`` - 1 stages. Tap t of
every bank reads the sample T - 1 - t places behind the head, so tap 0 holds
the oldest sample of the segment, as in section 4.4.

Every wiped value v is odd, so the line carries h = (v - 1) / 2 in 4 bits
instead of v in 5. A code weight of -1 turns h into its bitwise complement,
because -v = 2(-h - 1) + 1. The sign multiply is therefore an XOR of h with the
code bit, and the partial correlation of a segment is 2 x sum(h') + L, where h'
are the multiplied values and L is the number of live taps. At 48 taps L is 48
in segments 0 to 41 and 32 in segment 42, whose last 16 taps carry weight
zero. For those taps the delay line forces h to 0 and ``gold_code`` loads a
code bit of 0, so they add nothing. Their mask flag passes along a chain of
registers, one per group of eight masked taps, to avoid one net driving them
all. Group g is masked g cycles late, inside the fill cycles of the segment.

Half of L enters the trees as a constant. Half the live taps of the last
segment (16 at 48 taps) enter as carries into the first adders of the first
level, and the rest of a full segment (8 at 48 taps) is added at the root in
the segments before the last. The low bit of L becomes the LSB of the partial
correlation, and it is 0 at 48 taps. The last segment flag travels with the
tree stages, so the root correction meets the sums of its own segment.

Each tree is binary over ``TAPS`` leaves and widens one bit per level, so it
has 6 levels at 48 taps and its sum is 10 bits wide. A register closes every
third level counted from the leaves, where the node count has already fallen,
and the root level is always registered (``LEVELS_PER_STAGE`` = 3 in
``acq_core``). This gives two tree stages at 48 and 64 taps and three at 96.


3  Number formats
=================

Each 2-bit sample value is sign and magnitude. Bit 1 is the sign (1 means
negative) and bit 0 the magnitude (1 means 3, 0 means 1), so a value is one of
-3, -1, +1 and +3. ``fe_i[1]`` is the sign of I and ``fe_q[1]`` the sign of Q.

Table 2 gives the width and range of each quantity on the search path.

.. table:: Table 2  Number formats

   ======================  ===========================  ==================================
   Quantity                Format                       Range
   ======================  ===========================  ==================================
   Sample I, Q             2-bit sign and magnitude     -3, -1, +1, +3
   Carrier cos, sin        table entry                  -2, -1, +1, +2
   Wiped I', Q'            5-bit two's complement, odd  -9 to +9
   Delay line entry h      4-bit two's complement,      -5 to +4
                           (v - 1) / 2 of wiped v
   Code weight             sign, or zero past tap 2047  -1, 0, +1
   Partial correlation     11-bit two's complement      at most 9 x ``TAPS`` in magnitude
                                                        (432 at 48 taps)
   Coherent sum C_I, C_Q   16-bit two's complement,     -32,768 to +32,767
                           saturating at every add
   Power C_I² + C_Q²       32-bit unsigned              at most 2\ :sup:`31`
   Noncoherent sum         32-bit unsigned, saturating  0 to 2\ :sup:`32` - 1
   Peak power              32-bit unsigned              0 means an empty entry
   Peak phase              8-bit unsigned               0 to 255 (half-chip samples)
   ======================  ===========================  ==================================

The carrier table gives ``|cos| + |sin| = 3`` at every index, so a wiped value
never exceeds 9 in magnitude. One of cos and sin is odd and the other even, so
every wiped value is odd. The partial correlation is 5 + ceil(log2 T) bits
wide, which is 11 bits at 48 taps. One millisecond contributes at most
9 x 2048 = 18,432 to a coherent sum, so the 16-bit saturation can be reached
only in dumps of 2 ms or more. Two dumps of the largest power already exceed
2\ :sup:`32` - 1, so the noncoherent saturation is reachable from N = 2.


4  Search definition
====================

This section defines the search bit for bit. The reference model and the RTL
implement this definition and nothing else.

4.1  Parameters
---------------

Table 3 lists the search parameters and the registers that hold them.

.. table:: Table 3  Search parameters

   ======  ==================================  ==============================
   Symbol  Meaning                             Register
   ======  ==================================  ==============================
   W       first sample of the window, 0 to    SEARCH_WINDOW[13:0]
           16,383
   N       dumps per search, 1 to 7            SEARCH_DUMPS[2:0]
   D       milliseconds per dump, 1 to 7       SEARCH_DUMPS[10:8]
   F       carrier phase step per sample       DOPPLER_STEP[31:0]
   P0      carrier phase of sample W           DOPPLER_PHASE[31:0]
   PRN     satellite of each bank, minus one   BANK_PRN, 5 bits per bank
   E       bank enables                        BANK_ENABLE[3:0]
   T       taps per bank                       ``TAPS`` = 48 in the RTL
   S       segments per millisecond,           ``SEGMENTS`` = 43 in the RTL
           ceil(2048 / T)
   ======  ==================================  ==============================

4.2  Samples and carrier wipe-off
---------------------------------

Sample index j counts from the window start (j = 0 is sample W). Snapshot
sample s is held in capture word s >> 4 at nibble s & 15, and word w is held in
sample memory w >> 8 at address w & 255. The raw sample used at index j is::

   r(j)   = snapshot[(W + j) mod 16384]

Reads past sample 16,383 wrap to sample 0. The window bound of section 5.2
allows a wrap only for taps of weight zero.

The carrier phase is a function of the sample index alone, so the wipe-off is
continuous in sample time and does not depend on the order of replay::

   phi(j) = (P0 + j * F) mod 2^32
   c      = phi(j)[31:29]
   I'(j)  = I * cos[c] + Q * sin[c]
   Q'(j)  = Q * cos[c] - I * sin[c]

Table 4 gives the carrier table.

.. table:: Table 4  Carrier table

   ==========  ==  ==  ==  ==  ==  ==  ==  ==
   c           0   1   2   3   4   5   6   7
   ==========  ==  ==  ==  ==  ==  ==  ==  ==
   cos[c]      2   1   -1  -2  -2  -1  1   2
   sin[c]      1   2   2   1   -1  -2  -2  -1
   ==========  ==  ==  ==  ==  ==  ==  ==  ==

A negative Doppler bin is set by the two's complement of its step.

4.3  Code replica
-----------------

The code is the GPS L1 C/A Gold code of IS-GPS-200, with the G2 output taps of
each PRN from its Table 3-Ia. Both shift registers start at all ones, and chip
0 is the first chip out. The replica has 2048 samples per code period, and
sample n carries the weight::

   chip(n) = floor(n * 1023 / 2048)                     n = 0 .. 2047
   w(n)    = +1 if CA[chip(n)] = 0, -1 if CA[chip(n)] = 1
   w(n)    = 0                                          n >= 2048

Taps with n of 2048 or more occur only in the last segment, when T does not
divide 2048.

4.4  Segments and partial correlations
--------------------------------------

Milliseconds are numbered q = 0 to N x D - 1. Millisecond q belongs to dump
d = q / D (integer division) and is millisecond m = q mod D of that dump. Each
millisecond is cut into S segments of T taps. For code phase p (0 to 255) and
segment k (0 to S - 1), the partial correlations are::

   partial_I(q, k, p) = sum over t = 0 .. T-1 of  w(kT + t) * I'(2048q + kT + t + p)
   partial_Q(q, k, p) = sum over t = 0 .. T-1 of  w(kT + t) * Q'(2048q + kT + t + p)

Code phase p is counted in samples, which are half chips.

4.5  Coherent accumulation
--------------------------

Each enabled bank keeps C_I(p) and C_Q(p) for the 256 phases. Within a dump
the partial correlations are added in the order of q and then k. The first
segment of a dump (m = 0, k = 0) writes ``sat16(partial)`` and every later
segment writes ``sat16(C + partial)``, where ``sat16`` limits to -32,768 and
+32,767. Because the limit applies at every add, the order of addition is part
of the definition.

4.6  Noncoherent accumulation
-----------------------------

At the end of each dump, phase by phase from 0 to 255, the bank forms::

   pow(p) = C_I(p)^2 + C_Q(p)^2                   32-bit unsigned

The first dump of a search writes ``NC(p) = pow(p)`` without reading the
memory. Every later dump writes ``NC(p) = min(NC(p) + pow(p), 2^32 - 1)``.
Nothing from an earlier search or from power-up therefore reaches the result.

4.7  Peak sort
--------------

The peak table of a bank is cleared when the noncoherent phase of the last dump
starts, and it sees only that dump's NC values, in phase order. With
NC(-1) = NC(256) = 0, phase p is a peak when::

   NC(p) >= NC(p - 1)   and   NC(p) > NC(p + 1)

Phase 0 is therefore a peak when NC(0) > NC(1), and phase 255 when
NC(255) >= NC(254) and NC(255) > 0. Across a flat top the last phase of the
run of equal values is the peak. The table keeps the four peaks of largest
power, entry 0 the largest. Among equal powers the lower phase ranks first, so
a new candidate goes below the entries of equal power already held. An unused
entry reads power 0 and phase 0. A peak always has a power above 0, so power 0
marks an empty entry.

The sort registers the sequencer's controls and the bank's power sum at its
input, beside the bank, because they cross the core and the compare and
insert take most of a clock period (run place-rc1 read -0.926 ns of setup on
the sorter's entries at placement). The table therefore settles one cycle
after the last sum arrives, and the bank's clock runs through the
SEARCH_DONE cycle, so the last insert lands with the edge that ends it.

4.8  Disabled banks
-------------------

A bank whose BANK_ENABLE bit is 0 is clock-gated for the whole search. Its
memories and its peak table keep their previous contents, and the rules of
sections 4.5 to 4.7 apply to enabled banks only. With every BANK_ENABLE bit 0
a search still runs its whole schedule, sets SEARCH_DONE and changes no table.


5  Pass and dump sequencing
===========================

5.1  Sequence
-------------

A pass searches one Doppler bin and a window of 256 code phases, for four PRNs,
over one millisecond (2048 samples, one code period). For segment k of
millisecond q the replay streams T + 255 samples from index 2048q + kT. After
T - 1 fill cycles each bank delivers one partial correlation per cycle, for
phases 0 to 255 in order. Segments follow each other without a gap cycle.
The replay reads a word at each segment start and at each word boundary, and
its read pipeline hides the jump to the next segment's first sample. Each code
buffer is double buffered, so while a bank correlates segment k from one half
of its code buffer, its ``gold_code`` fills the other half with segment k + 1.

The coherent accumulator reads each entry through port A and writes the
saturated sum through port B. The first segment of a dump is not read. After
the last millisecond of a dump the pipeline drains, and the noncoherent phase
then reads every coherent entry once, squares I and Q and updates the
noncoherent memory with one read and one write per phase on alternate cycles.
The next dump starts after the noncoherent phase ends. During the last dump's
noncoherent phase the peak sort sees the final sums, and the search ends with
SEARCH_DONE when the phase is complete.

Each ``gold_code`` must hold segment 0 in the idle half of its buffer before a
search starts. After a reset or a BANK_PRN write it fills that half within
``TAPS`` plus a few cycles, and a start waits for it. At legal SPI rates the
fill is always complete first, because a start frame takes 40 ``spi_sck``
periods. During a search each enabled bank loads segment 0 again in the last
segment of every millisecond, so it is ready for the next millisecond, the
next dump and the next search.

5.2  Start checks
-----------------

A start is accepted only when the search fits in the captured part of the
snapshot::

   N >= 1,  D >= 1,  W + 2048 * N * D + 255 <= 16 * SNAPSHOT_WORDS

The last sample with a non-zero weight is W + 2048 N D + 254, so the bound
keeps every such sample inside the words actually captured since the last
accepted capture start, not merely inside the memory. With a full capture
(1024 words) N x D can reach 7 for every window up to 1793. The outcome of a
refused start is given in the interface specification.


6  Cycle budgets
================

6.1  One pass
-------------

One pass (N = D = 1, four banks) must take at most S x (T + 256) + 512 cycles
from the start command to the search end, which is 13,584 cycles at 48 taps.
The testbench measures the pass in clk rising edges from the rising
``spi_cs_n`` that ends the START_SEARCH write to the rising edge of ``irq``
with SEARCH_DONE enabled.

The sequencer spends S x (T + 255) cycles streaming, with segments back to
back. The drain that follows lets the last accumulate reads pass port A of the
coherent memory and lasts 2 cycles plus one per tree stage. The noncoherent
phase takes two cycles per phase and 5 cycles of pipeline, 517 in all. At
20 MHz, with ``spi_cs_n`` rising half a period after the last edge, the SPI
write synchronizer has mostly passed when the measurement starts. The start
pulse, the launch of the sequencer, the STATUS bit and the ``irq`` register
then add 4 cycles. The margin is therefore S - 9 cycles less the drain.
Table 5 gives the budget at the chosen tap count and at 64 and 96 taps for
comparison.

.. table:: Table 5  Pass budget in clk cycles

   ====  ==  =======  =========  =====  ===========  ==========  ======  ======
   T     S   Budget   Streaming  Drain  Noncoherent  Start, irq  Total   Margin
   ====  ==  =======  =========  =====  ===========  ==========  ======  ======
   48    43  13,584   13,029     4      517          4           13,554  30
   64    32  10,752   10,208     4      517          4           10,733  19
   96    22  8,256    7,722      5      517          4           8,248   8
   ====  ==  =======  =========  =====  ===========  ==========  ======  ======

The 48-tap total is the ``pass_cycles`` that the workload run of the testbench
measured (``test=workload``), with ``taps`` 48 and ``segments`` 43. The other
rows follow from the sequencer's schedule. The tap count must also satisfy
S x T >= 2048 and 2048 - (S - 1) x T >= 1, so that the last segment holds at
least one real tap.

A search streams D milliseconds per dump and drains and runs the noncoherent
phase once per dump, so, counted as the pass is, any search takes
N x (D x S x (T + 255) + drain + 517) + 4 cycles. At 48 taps this is
N x (13,029 D + 521) + 4, and 13,554 for one pass. Measured at the pins, every
search ends at this count or one cycle earlier, up to N x D = 7, the most that
the snapshot bound allows (section 8.1). These counts hold at the core periods
of section 8.1; a ``clk`` down to 70 MHz adds up to two cycles.

6.2  Replay to coherent write
-----------------------------

The latency from the replay's sample memory read to the coherent write must be
at most 10 cycles, and the accumulate-and-saturate step takes one cycle. Every
SRAM output is registered at the macro in the cycle after the read, because the
macros' clock-to-output time is 5.2 to 5.4 ns at the slow corner. Table 6 gives
the stage at each clock edge at 48 taps, for the newest sample of a partial
correlation.

.. table:: Table 6  Replay to coherent write

   =======  ==================================================
   Edge     Stage
   =======  ==================================================
   0        Sample memory read, address registered
   1        Sample word captured at the macro
   2        Sample selected by offset
   3        Carrier wiped into the NCO register, the head of
            the delay line
   4        Code multiply and first tree stage (levels 1 to 3)
   5        Tree root (levels 4 to 6), and coherent entry
            captured at the macro, read started at edge 4
   6        Sum saturated and written through port B
   7 to 10  Spare for a deeper tree or a wire stage
   =======  ==================================================

The latency is 6 cycles at 48 and 64 taps. At 96 taps the tree has a third
stage, so the entry is read one edge later and the write falls at edge 7.


7  Memories
===========

Table 7 lists the 12 macros with their sizes from the kit's LEF. All signal
pins lie on Metal2 along one long edge, the supply pins run upright on Metal4,
``A_DLY`` and ``B_DLY`` are tied high and the byte masks are all ones.

.. table:: Table 7  Memory macros

   ===================  ================================  ===============  ===================  ==========
   Memory               Macro                             Size (um)        Port use             BIST bit
   ===================  ================================  ===============  ===================  ==========
   sample 0 to 3        RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  capture write,       0 to 3
                                                                           replay read
   coherent 0 to 3      RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97  A reads, B writes    4 to 7
   noncoherent 0 to 3   RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78  read, then write     8 to 11
   ===================  ================================  ===============  ===================  ==========

The 12 macros cover 955,740 um² (372,722 for the sample memories, 385,067 for
the coherent memories and 197,954 for the noncoherent memories). Memory n of
the coherent and noncoherent groups belongs to bank n.

A wrapper takes the read and address in the cycle before clock edge E, the
macro samples them at E, and the wrapper registers the macro output at E + 1
and holds it until the next read's E + 1. A write takes effect at E.
``sample_store`` has the same read latency, with its memory select pipelined
inside. The functional ports are ignored while the collar's BIST enable is 1.
The macros' input hold time is about 1 ns at the slow corner, so each driven
SRAM input needs about one delay cell.


8  Clocks and crossings
=======================

Table 8 lists the clocks. The SDC clock names are the port names.

.. table:: Table 8  Clocks

   =======  ======================  ===============================  =====================
   Clock    Port                    Period                           Relation
   =======  ======================  ===============================  =====================
   clk      ``clk``                 7.1428 ns (func, bist), 6.6666   core
                                    ns in the 150 MHz grade, 40 ns
                                    (shift)
   fe_clk   ``fe_clk``              488.28125 ns                     asynchronous to clk
   spi_sck  ``spi_sck``             50 ns shortest, low when         asynchronous to clk
                                    ``spi_cs_n`` falls
   =======  ======================  ===============================  =====================

In test mode the fe_clk and spi_sck domains are clocked from clk through
``clock_mux``, so every scan chain shifts on the core clock pad. Table 9 lists
the crossings between the domains.

.. table:: Table 9  Clock domain crossings

   ===========================  =============  ==================================================
   Crossing                     Direction      Method
   ===========================  =============  ==================================================
   Capture word                 fe_clk to clk  Held word stable for 16 fe_clk periods, word flag
                                               through ``sync_bit``
   SPI write                    spi_sck to     Request toggle through ``sync_bit``, held address
                                clk            and data
   SPI read request             spi_sck to     Request toggle through ``sync_bit``, held address
                                clk
   SPI read data                clk to         Data held in a clk register, acknowledge toggle
                                spi_sck        through two spi_sck flops
   CAPTURE_ENABLE               clk to fe_clk  Front-end reset through ``reset_sync`` on fe_clk
   ``rst_n`` and soft reset     to clk         ``reset_sync`` on clk
   ``rst_n``                    to fe_clk      ``reset_sync`` on fe_clk
   ``rst_n`` and ``spi_cs_n``   to spi_sck     Released without a spi_sck edge, ``spi_cs_n``
                                               through the frame arming flop (section 9)
   ===========================  =============  ==================================================

The SPI shift register loads a read word only when the acknowledge equals the
request, and otherwise loads 0. At ``spi_sck`` periods of 50 ns or more the
acknowledge always arrives first. Crossings and the asynchronous ports
(``rst_n``, ``irq``) are bounded by ``set_max_delay`` of one core period, and
their hold checks are cut.

8.1  Speed grades
-----------------

One layout serves two speed grades, which differ only in the core period
of func and bist. The constraints take it from the variable CORE_PERIOD,
which has no default: 7.1428 ns for the 140 MHz product and 6.6666 ns for
the 150 MHz grade. The period bounds the crossings and the asynchronous
ports as well, so each grade's bound is its own core period. The flow closes
the grade, and every period-based constraint of the product is then looser
than one that the layout meets. Shift stays at 40 ns in both. Table 9a
gives the grades.

.. table:: Table 9a  Speed grades

   =======  ===========  =======================  ==========  ===============================
   Grade    Core period  Sign-off configuration   Power goal  Pass at 48 taps
   =======  ===========  =======================  ==========  ===============================
   140 MHz  7.1428 ns    ``burnet_acq.toml``      85.0 mW     13,554 cycles, 96.8 us
   150 MHz  6.6666 ns    ``burnet_acq_150.toml``  91.0 mW     13,554 cycles, 90.4 us
   =======  ===========  =======================  ==========  ===============================

The power goal of the grade is the energy per cycle of the product's goal.
The pass keeps its schedule at either clock. The count is that of section 6.1
at either period.


9  Resets
=========

Every reset asserts asynchronously. In the clk and fe_clk domains the chip,
core and front-end resets release synchronously to their own clock through
``reset_sync``. In the spi_sck domain the chip reset and the frame reset
release without a clock edge, because ``spi_sck`` is low when ``spi_cs_n``
falls and its first rising edge must already sample the read bit. Table 10
lists the resets and what each one clears when it is asserted alone.

.. table:: Table 10  Resets

   ==========  ============================  ===========================================  ===================
   Reset       Source                        Clears                                       Release
   ==========  ============================  ===========================================  ===================
   Chip        ``rst_n`` pad                 All three domains, including ``reg_file``,   ``reset_sync`` on
                                             SNAPSHOT_WORDS, the SPI crossings and the    clk and fe_clk, at
                                             frame arming flop                            once on spi_sck
   Core        CONTROL.SOFT_RESET, or chip   The clk domain except ``reg_file`` and the   ``reset_sync`` on
                                             SPI crossing logic                           clk
   Front end   CONTROL.CAPTURE_ENABLE = 0,   The fe_clk domain                            ``reset_sync`` on
               or chip                                                                    fe_clk, two rising
                                                                                          edges
   SPI frame   ``spi_cs_n`` high, or chip,   Bit counter, shift registers, command,       asynchronous, when
               or arming flop clear          address and the ``spi_miso`` flop            ``spi_cs_n`` falls
   ==========  ============================  ===========================================  ===================

A core soft reset aborts a running search, capture or BIST. The busy bits
fall, no DONE bit is set, and the peak tables, the accumulators' pipeline and
BIST_RESULT (held in ``mbist_ctrl``) are cleared. ``reg_file`` keeps its
contents, including SNAPSHOT_WORDS, and the memories keep theirs. Setting
SOFT_RESET also clears CAPTURE_ENABLE, and CAPTURE_ENABLE cannot be set while
SOFT_RESET is 1. The front end is therefore reset too, the capture writer stays
stopped after the soft reset ends, and the stored snapshot can be searched
again. A new capture needs a new rising CAPTURE_ENABLE.

The SPI frame reset releases asynchronously when ``spi_cs_n`` falls and is
timed as recovery and removal against the first rising ``spi_sck`` edge. The
write and read request toggles, the held write word and address and the
read acknowledge synchronizer are outside the frame reset and are cleared by
the chip reset alone, because ``spi_cs_n`` may rise 25 ns after the last
rising edge while the core needs up to four clk periods (28.6 ns at 140 MHz) to take the
word.

After a chip reset the target ignores frames until ``spi_cs_n`` has been high
once. The arming flop ``u_frame_armed`` in ``clock_reset`` is the kit's
``sg13g2_sdfbbp_1``, a flop with asynchronous set and reset, clocked by
``spi_sck`` and holding its own value. ``rst_n`` clears it, and it is set
while ``spi_cs_n`` is high, ``rst_n`` is high and ``test_mode`` is low. The
frame reset holds until it is set. A frame in progress when ``rst_n`` rises
therefore sends no request, and ``spi_miso`` carries 0 for its read words. The
arming needs no ``spi_sck`` edge and stays in the spi_sck domain, so
``spi_cs_n`` has no path into the clk domain, where its 10 ns input delay alone
would exceed the one-period bound on crossings.

While ``test_mode`` is 1 every domain's reset comes from ``rst_n`` alone.
SOFT_RESET, CAPTURE_ENABLE and ``spi_cs_n`` are masked, because the first two
are scan flops and ``spi_cs_n`` is a free pin, and any of them would clear
flops in the middle of a shift.


10  Modes
=========

Table 11 lists the three sign-off modes with their case values. The mode names
are those of the sign-off limits.

.. table:: Table 11  Modes

   =====  ===========  =========  ===========  ========  ==================================
   Mode   test_mode    scan_en    BIST enable  rst_n     Clocks
   =====  ===========  =========  ===========  ========  ==================================
   func   0            0          0            free      clk 7.1428 ns, fe_clk, spi_sck
   bist   0            0          1            free      clk 7.1428 ns, fe_clk, spi_sck
   shift  1            free       free         1         clk 40 ns, fe_clk and spi_sck
                                                         domains on clk
   =====  ===========  =========  ===========  ========  ==================================

In bist the macros sit on their BIST ports and their BIST clocks are clk. In
shift, ``scan_en`` is left free so that shift and capture are both timed at
25 MHz.


11  Pads and pad ring
=====================

The ring has 22 signal pads, six VDD and six VSS core pads and nine IOVDD and
nine IOVSS pads, 52 in all. Every output uses ``sg13g2_IOPadOut16mA`` (or
``sg13g2_IOPadTriOut16mA`` for ``spi_miso``), because the 4 mA pad's tables end
at 10 pF and the board loads ``irq`` and ``scan_out[3:0]`` with 10 pF. The
tables of ``sg13g2_IOPadOut16mA`` reach 15 pF. Every tri-state pad of the kit,
the 16 mA and 30 mA ones included, is characterized only to 10 pF with the
pad's own 0.25 pF inside that, so the board may load ``spi_miso`` with 9.5 pF
at most. Table 12 gives the pads of each side.

.. table:: Table 12  Pads by side

   =====  ====================================  ======  ===  ===  =====  =====  =====
   Side   Signal pads                           Signal  VDD  VSS  IOVDD  IOVSS  Total
   =====  ====================================  ======  ===  ===  =====  =====  =====
   North  ``spi_sck``, ``spi_cs_n``,            5       2    2    2      2      13
          ``spi_mosi``, ``spi_miso``, ``irq``
   South  ``test_mode``, ``scan_en``,           10      2    2    3      3      20
          ``scan_in[3:0]``, ``scan_out[3:0]``
   West   ``fe_clk``, ``fe_i[1:0]``,            5       1    1    2      2      11
          ``fe_q[1:0]``
   East   ``clk``, ``rst_n``                    2       1    1    2      2      8
   All                                          22      6    6    9      9      52
   =====  ====================================  ======  ===  ===  =====  =====  =====

The core supply pads sit nearest the middle of each side, facing the matched
filter, and ``clk`` sits at mid-height on the east side. Pad instances are
named ``u_pad_<port>`` (bus bits as ``u_pad_fe_i_0``) and
``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``, ``u_pad_iovdd_<side><n>``
and ``u_pad_iovss_<side><n>``, with n counted from 0 on each side. The supply
pins of the pads are left open in the RTL and connected by the flow. The
supply pad instances carry a keep attribute.


12  Floorplan
=============

12.1  Core and die
------------------

The core is a rectangle at 53% starting utilization, counting the macros and
the whole rectangle. Its width is set by the south macro row and its height by
the synthesized, scan-inserted cell area at 48 taps (*Trial synthesis and the
choice of TAPS*). Table 13 derives the outline that the flow builds, and RTL
freeze (section 12.8) fixes it. Its cell areas are read on the scan-inserted
and the placed databases of run place-rc4, not on a routed one.

.. table:: Table 13  Core and die size

   ================================  ======================  ============================================
   Item                              Value                   Derivation
   ================================  ======================  ============================================
   Macro area                        955,743 um²             sum of Table 7
   Standard cells after scan         0.589 mm²               scan-inserted database at freeze
                                                             (``3_scan.odb``, place-rc4)
   Core area needed at 53%           2.915 mm²               (0.956 + 0.589) / 0.53
   Core width                        2,400 um                south row and its gaps (Table 16)
   Core height needed                1,214.6 um              2.915 mm² / 2,400 um
   Core                              2,400 x 1,209.6 um      320 rows of 3.78 um, 2.903 mm²
   Utilization after scan            53.2%                   (0.956 + 0.589) / 2.903
   Utilization after repair          55.4%                   (0.956 + 0.651) / 2.903, run place-rc4
   Seal ring and bond pad            70 + 70 um              at each die edge
   Pad cell depth                    180 um                  ``sg13g2_IOPadIn`` and corner cells
   Core ring band                    50 um                   between the pad cells and the core
   Die edge to core                  370.08 um (x),          370 um rounded up to 771 sites of 0.48 um
                                     370.44 um (y)           and to 98 rows of 3.78 um
   Die                               3,140.16 x 1,950.48 um  core + 2 x 370.08 um wide, core + 2 x
                                                             370.44 um tall
   ================================  ======================  ============================================

Exactly 53% would need 321.3 rows. The flow keeps 320, which starts at 53.2%,
0.2 points above the target and well inside the check's 2 points. Two more
rows would add 7.6 um of height and move every placed cell. The plan's height
of 1,300 um came from its larger estimate of 0.60 to 0.70 mm² of cells after
scan.

The floorplan check holds the starting utilization, read on the scan stage's
database, to 53% ± 2 points, and gives the placed figure beside it. Placement
gives every tied pin its own tie cell and adds the repair buffers, which bring
the cells to 651,261 um² and the placed utilization to 55.4% (place-rc4). The
clock tree, the repair after global routing and the hold delay cells add more
after that.

Table 14 checks that each side of the ring holds its pads. The pad cells sit
140 um in from the die edge, behind the seal ring and the bond pads, and a
corner cell takes 180 um at each end of a side. The pads of a side are 80 um
wide, centred on it and placed at a 120 um pitch, so n pads span
(n - 1) x 120 + 80 um.

.. table:: Table 14  Pad ring length

   ===========  ===========  ====  ===========  ==========
   Side         Length       Pads  Pad span     Spare
   ===========  ===========  ====  ===========  ==========
   North        2,500 um     13    1,520 um     980 um
   South        2,500 um     20    2,360 um     140 um
   West         1,310 um     11    1,280 um     30 um
   East         1,310 um     8     920 um       390 um
   ===========  ===========  ====  ===========  ==========

The length is the die side less 2 x (140 + 180) um, on the 1 um grid of the
I/O sites. The west side is the tightest, with 15 um between each end pad and
its corner cell.

12.2  Macro rows and middle band
--------------------------------

The macros form two rows facing a middle band, and the matched filter lies in
that band. Banks 0 and 1 use the north row and banks 2 and 3 the south row.
Coordinates are core-relative in micrometres, with the origin at the core's
south-west corner. Table 15 gives the rows.

.. table:: Table 15  Macro rows

   ==============  ====================================  ====================  ==================
   Row             Macros, west to east                  y (um)                Orientation
   ==============  ====================================  ====================  ==================
   North           noncoherent 0, coherent 0,            1,072.6 to 1,209.6    R0, pins face
                   coherent 1, noncoherent 1                                   south
   South           noncoherent 2, coherent 2,            340 to 477            MX, pins face
                   coherent 3, noncoherent 3                                   north
   Sample, upper   sample 0, sample 1                    211 to 330            R0, pins face
                                                                               south
   Sample, lower   sample 2, sample 3                    0 to 119              MX, pins face
                                                                               north
   ==============  ====================================  ====================  ==================

The north row is flush with the top of the core, so the noncoherent memories
there start at 1,090.8 um and the taller coherent memories at 1,072.6 um.

Table 16 derives the vertical and horizontal margins from these rows.

.. table:: Table 16  Floorplan margins

   ====================================  ==========  =======================================
   Margin                                Value       Derivation
   ====================================  ==========  =======================================
   Middle band height                    595.7 um    1,072.63 - (340 + 136.97)
   Accumulator bands                     2 x 100 um  at each row's pins
   Left for the matched filter           395.7 um    595.7 - 200
   Sample read register channel          92 um       211 - 118.78
   Sample block to south row             10 um       340 - 329.78, halo only
   Row width, north                      2,239 um    2 x 416.64 + 2 x 702.83
   Gaps, south row                       40, 80, 40  40 um minimum, 80 um for the replay
                                         um          output
   Spare width, south row                1 um        2,400 - 2,238.94 - 160
   Sample block width                    1,609 um    2 x 784.48 + 40
   Sample block to kept corner           96 um       2,100 - (1,199.5 + 1,609 / 2), block
                                                     centred under the 80 um gap
   South row to kept corner              40 um       340 - 300
   ====================================  ==========  =======================================

Each bank's accumulate, square and noncoherent logic lies in the 100 um band at
its row's pins. The replay output rises into the middle band through the 80 um
gap between coherent 2 and coherent 3. Gaps between macros in a row are at
least 40 um, with a 10 um placement halo on each macro. A row piece narrower
than 30 um between two halos gets no cells, because it can fall between two
TopMetal1 straps of one net (section 13). The delay cells that the SRAM inputs
need for hold are therefore placed in the bands at the rows' pins and in the
80 um gap.

The row cutter leaves three rows inside the halo of sample memory 0 at its
north-east corner, the first of them 0.92 um into the memory. After routing,
a stage of its own cuts every Metal1 rail back to 0.18 um outside the macros
and moves the cells in a macro's halo out of it, with their nets routed
again.

Each memory input has an antenna diode (``sg13g2_antennanp``) in the row
just outside the halo, under the pin, and each gate that a memory output
drives has one beside it. A memory's own wire takes up to 82 of an input's
antenna ratio limit of 200 on Metal2 (an address pin's, in its view), and
the router may join the pin's Metal2 to its driver only through a higher
layer, so without a diode that the lower metal joins, the pin's gates
would carry the memory's wire and that Metal2 with no diffusion joined. The diodes go in before global routing
(``flow/macro_diodes.tcl``). The GDS is held to the kit's antenna deck
with a diode counted for a layer only where the metal up to that layer
joins it (``make antenna-strict``).

The read registers of all four sample memories lie in the channel between the
two sample rows, which also carries both rows' pin escapes. At 62 um this
channel ran out of horizontal tracks in run route-3, and the router took nets
of the sample store around the lower memories, one of them 2,716 um long for an
876 um span. The channel is therefore 92 um, and the upper sample row sits
within one halo of the south row.

12.3  Matched filter region
---------------------------

The matched filter (delay line, code buffers, sign multipliers and trees) is
fenced in a region of the middle band. The region is 1,400 um wide and as many
whole rows tall as the filter's cell area needs at 60% density, because an
adder-tree array packed tighter will not route once the Metal5 straps and the
clock buffers join it. It is centred in the band and clear of the two
accumulator bands.

At 48 taps the placement flow finds 0.219 mm² of filter cells after scan
replacement, including one tie cell per tied pin. Repair, the clock tree and
hold repair add cells inside the region, so it is sized for 20% more than that
area. With wires estimated as extracted, placement repair alone added 3.5%.
Legalization found no site for one cell with 5% room (run place-rc3), again
with 12% room once repair worked to 20% slew and capacitance margins
(route-5), and with 16% room once the spare cells were placed around the
region (run spares-2), although the region was only 53% full there. The
region is therefore 83 rows tall, 1,400 x 314 um (0.439 mm²), and it leaves
about 82 um of the 395.7 um band free. After legalization in run spares-4
the region is 51.4% full.

The delay line runs from east to west, and each tap column holds its delay
stage and the four banks' sign multipliers. Each bank's tree reduces toward its
own coherent macro, so banks 0 and 2 deliver their sums on the west half and
banks 1 and 3 on the east half.

12.4  Kept corner
-----------------

The south-east corner of the core, 300 x 300 um (x from 2,100 to 2,400, y from
0 to 300), is kept clear for the process monitor. It holds no rows, cells,
routing, power straps or metal fill on Metal1 to Metal5 and their vias. Only
TopMetal1 and TopMetal2 may cross it.


12.5  Spare cells
-----------------

Spare cells let a fix found on silicon, or a small change to the register
map, be made on new metal masks alone. They are placed in groups, and each
group holds what a small control fix needs: a flop to hold a new bit, a
two-input mux to load or keep it, and a few gates to decode, combine and
drive. Table 17 gives the mix. The flops are scan flops with reset, the
same cell as the design's own flops, so that a new register bit can be
reset like its neighbours. Every input of a group is tied to one of the
group's four ``sg13g2_tielo`` cells, eight pins at most on each, because
the kit's Liberty limits every output to a fanout of 8. Outputs are open.
The flops' clock and reset are therefore held low, and no spare flop is in
a scan chain.

.. table:: Table 17  Cells of one spare group

   ====================  =====  ==========================================
   Cell                  Count  Use in a fix
   ====================  =====  ==========================================
   ``sg13g2_sdfrbpq_1``  2      new register bit, with reset
   ``sg13g2_mux2_1``     1      load or hold of a new bit
   ``sg13g2_nand2_1``    2      decode, AND with an inverter
   ``sg13g2_nor2_1``     2      OR with an inverter, enable gating
   ``sg13g2_a21oi_1``    1      AND-OR into an existing term
   ``sg13g2_o21ai_1``    1      OR-AND into an existing term
   ``sg13g2_inv_1``      2      polarity
   ``sg13g2_buf_1``      1      drive or delay
   ``sg13g2_tielo``      4      ties for the inputs above
   ====================  =====  ==========================================

A group is two rows tall and 37.44 um wide (the flops in one row, the
gates in the other), 239.5 um² in all. The groups lie on a grid of 300 x
226.8 um over the core, one wherever two rows within 60 um of a grid point
can take it. Grid points over the macros, the kept corner and the matched
filter region get none. The filter is datapath, where a small control fix
does not land, and the groups along the region's edges serve it. Four
groups fixed inside the region (run spares-1) also left its legalization
without a site, as described in section 12.3. The grid gives 29 groups. After global placement one more group
is placed at the centre of the cells of each control unit (two for the
register file, one each for the SPI target, the pass sequencer, the BIST
controller, and each bank's noncoherent accumulator and peak sort), which
gives 13 groups. All 42 groups are fixed before legalization. They hold
504 spare cells (84 flops) and 168 tie cells, with the eight VERSION ties
of section 12.6 680 cells. This is 1.8% of the 38,403 logic cells of
synthesis and 10,117 um² of cell area. The filter region keeps its 60%
planned density and held 51.4% after legalization in run spares-4.

Every spare cell and its ties are named ``spare_GROUP_ROLE``, for example
``spare_reg_file_0_flop_1`` and ``spare_grid_3_1_tie_2``, and each tie net
is named after its tie cell with ``_net`` appended (a net named exactly like
a cell reads in SPEF as a pin of that cell). A free spare flop has no clock, is
in no chain and drives nothing, so sign-off needs no setting for it. The chain
hand-off lists each spare flop with its placed location and use, and a spare
inventory gives the spares used and left in each group (section 15.3).
Release 1.3 uses 11 of the 512 spares and partners (section 12.7).

12.6  VERSION ties
------------------

Each bit of the ID register's VERSION field comes from a tie cell of its
own (``u_id_version.u_bitN``, ``rtl/id_version.sv``), which layout places on
the bit's one load in the register file's read path. A tie cell of the
other value, ``spare_version_N``, stands beside it with its output open. A
bit is turned over by moving its net from one tie to the other on Metal1
and Metal2. The tie cells and their nets are kept out of tie repair and
resizing. Release 1.2 has VERSION 0x01 (ID 0x42410130). Release 1.3 turns
bits 0 and 1 over, so VERSION is 0x02 and the ID register reads 0x42410230.

In release 1.3, ``spare_version_0`` and ``spare_version_1`` drive bits 0 and
1, and the displaced ``u_bit0`` and ``u_bit1`` each drive a net of their own
with no load (``eco_version_N_parked``). They are the partners for a later
change of those bits. A displaced tie is not left without a connection,
because sign-off's frozen check counts an instance with no connected pin as
absent and would report it as removed. The RTL of release 1.3 names the new
values ``u_bit0`` and ``u_bit1``, so for these two bits the RTL instance and
the layout cell of the same name differ in value.

12.7  Metal-only changes
------------------------

A change after release is made on Metal1 to Metal5 and their vias alone,
from the released final database (``flow/eco_metal.tcl``, ``make
stepping``). A change file names which spares take which function, the
new nets, each pin that moves to another net, and each tie output that a
move leaves open (``parked``), which then drives a net of its own with no
load and no wire. The stage makes those connections and removes the wires
of every touched net. It routes them in a scratch session of its own, read
from the patched DEF, in which every other signal net is special with its
wire as special wires, and writes the routed nets back into the database.
A held net that a marker on a routed net names is released and routed
with them in a further round, at most twice. The stage then fills Metal1
to Metal5 again and writes the database, DEF, netlist and GDS. It stops if
any cell is added, moved, resized or removed, if any supply shape or held
wire changes, on any router marker on a routed net, on a marker between
held wires that the same router check does not find on the base, on any
antenna violation (a diode would be a new cell), and if a shape outside
Metal1 to Metal5 differs from the released GDS. It lists the routed nets
in ``eco_metal_routed_nets.txt`` and counts the shapes of each routing
layer against the released GDS in ``eco_metal_masks.tsv``.

Release 1.3 is such a stepping of release 1.2. Its function change turns
VERSION to 0x02 and makes BIST_FAIL an interrupt source, enabled by
INT_ENABLE[12] (the interface specification, section 4.4). It takes one
spare flop, a mux and a buffer from a group at least 300 um from the ID
cells, and six gates from the group nearest the read and interrupt logic.
``eco/bist_fail_irq_resolve.tcl`` writes its change file from the base's
final database (``make eco-change``), and the file must equal the committed
``eco/bist_fail_irq.tcl``. The spare flop's clock comes from the nearest
leaf of an ungated clk region with room under the fanout limit, and its
reset from the nearest branch of ``chip_rst_n``. That new clock sink is the
one exception to the frozen clock tree in ``signoff/burnet_acq.toml``, which
holds the base's final database as ``[frozen]``: ports, clock tree,
placement, base layers, pins, pin order and outline kept, and TopVia1 to
TopMetal2 unchanged.

12.8  RTL freeze
----------------

The RTL is frozen at commit c2b9ff2, the last RTL change, which registers the
peak sort's inputs beside each bank (section 4.7). At freeze the core is
2,400 x 1,209.6 um, from (370.08, 370.44) to (2,770.08, 1,580.04) um, in 320
rows of 3.78 um. It is a rectangle that includes the kept corner. The die is
3,140.16 x 1,950.48 um.

Both are fixed in ``flow/config.tcl`` and ``flow/floorplan.tcl``. A later RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit.

Release 1.3 changes the RTL after freeze, and only as a metal-only stepping
(section 12.7). ``rtl/`` holds release 1.3. The base is built from release
1.2's RTL, which ``scripts/base_rtl.sh`` makes from ``rtl/`` with
``base/rtl_1_2.patch`` and holds to the SHA-256 sums of
``base/rtl_1_2.sha256``. The rebuilt base must then equal release 1.2's
database, GDS and netlist byte for byte (``base/release_1_2.sha256``,
``make base-check``).


13  Power grid and IR drop
==========================

A core ring on TopMetal1 and TopMetal2 joins the 12 core supply pads. Its two
nets run 12 um wide and 5 um apart on both layers, the space that the kit's
rule TM2.bR wants beside a TopMetal2 line wider than 5 um over a run of more
than 50 um (``make tm2-space``). TopMetal1
straps run north to south and TopMetal2 straps east to west over the whole
core, with via stacks down to the Metal1 rails. The TopMetal1 straps are 3 um
wide, with one strap of each net every 30 um, so no rail runs more than 15 um
to its feed. The TopMetal2 straps are 5 um wide, with one of each net every
60 um. Metal5 straps cross the SRAMs' Metal4 supply pins and are added over
the matched filter where the drop needs them. Those straps take Metal4 and Metal5 tracks that the trees and the
accumulator buses also need, so their pitch is set from the congestion map and
the drop map together.

The limit is a static drop of 2% per rail at 1.25 times the virus power. Static
drop scales with current, so the limit at the virus power itself is 1.6%, or
19.2 mV of 1.2 V. The chip is one level, so the whole budget belongs to it.
Table 18 splits the budget along the supply path.

.. table:: Table 18  IR budget per rail at the virus power

   ==========================================  =========
   Part                                        Drop
   ==========================================  =========
   Pad pin through the core ring               4 mV
   TopMetal grid to the matched filter         7 mV
   Via stacks and Metal1 rails                 8 mV
   Total planned                               19 mV
   Limit (2% / 1.25 of 1.2 V)                  19.2 mV
   ==========================================  =========

The virus is the testbench's workload run, with all four banks correlating
random Gold codes against random samples at full rate. Its power window covers
only the streaming part of the pass. The virus power is estimated at about
100 mW (84 mA per rail) and is set by the workload run with the routed
parasitics. Timing must close on the same routed database that meets the drop.


14  Clock tree
==============

The ``clk`` pad sits at mid-height on the east side, so the trunk runs west
along the middle band, where most sinks are. The insertion delay from the
pad's outside pin must be at most 3.5 ns and the skew at most 0.6 ns, over every
register and macro clock pin of clk at every corner. The insertion delay is
estimated at 2.5 to 3 ns and is set by the clock tree run.

The tree is built for power at the virus load. Registers are grouped in
leaves of at most 8 within 250 um (half perimeter), and each leaf is the
smallest buffer that keeps its clock pins below about 120 ps of slew at
typical. The branches from the region roots to the leaves carry no dummy
loads. An ``sg13g2_buf_16`` beside the ``clk`` pad drives the 1.36 mm wire
to the root.

The SRAM clock pins are balanced with the registers and are not clocked early
on a separate tree. One ``clock_gate`` (``sg13g2_slgcp_1``) gates each bank's
tap bank, accumulators and peak sort. It opens while a search runs with the
bank's BANK_ENABLE bit set, while the bank's ``gold_code`` fills the code
buffer and while the BIST runs. It stays open one cycle after the BIST,
because the collars take the fall of the BIST enable one edge late.
``scan_en`` drives its test enable and forces it open. Clock buffers are not
spread away from the matched filter to relieve the drop, because that spends
insertion delay.

The ``spi_miso`` register is the only register clocked on a falling edge. Its
clock inverter takes the ``spi_sck`` branch at its root, the output of the
test clock mux, ahead of the branch's tree, so that the falling edge, which
leaves the clock pads later than the rising one, still reaches it within the
port skew limit of its port registers. The SPI branch gets no delay to the
registers' mean in test mode, which keeps the ``spi_miso`` output's shift
setup, and hold repair pads its few shift paths instead.


15  Test
========

15.1  Scan
----------

Scan replaces every flop. Four chains run from ``scan_in[3:0]`` to
``scan_out[3:0]``, stitched in placement order and balanced so that their
lengths differ by at most one flop. Trial synthesis gives 4,202 flops at 48
taps, so each chain holds about 1,050, and the lengths are set by scan
insertion. The frame arming flop is instantiated as the kit's scan flop, so
scan replacement leaves it as it is. Placement order keeps
the scan connections short, as *DFT Course Day 3 — Scan Insertion &
Compression* explains in its section on scan chain reordering.

Flops clocked on the falling edge come first in their chain, nearest
``scan_in``. Every change of edge along a chain then goes from falling to
rising, so each flop keeps its own bit through a shift without a lockup latch.
No chain ends on the first stage of a synchronizer, so that the scan output
route never loads a flop that may go metastable in func mode.

Scan shift runs at 25 MHz on the core clock pad, which keeps shift power below
the virus power. The same section of the course notes that shift power can
reach several times the functional power. There is no compression between the
pads and the chains, so shift cycle k presents chain position k at
``scan_out``. The scan ports stand in the RTL with ``scan_out`` tied low and
``scan_in`` unread until scan insertion stitches them. ``scan_out`` is gated by
``test_mode``.

In shift the tester drives ``scan_en`` and the scan inputs 0 ns after the
clock pad's edge, while the clock reaches the registers 1 to 3.5 ns later, and
the ``fe_clk`` and ``spi_sck`` registers join ``clk`` through their test
clock muxes. Hold in shift is therefore met on the routed database by
``sg13g2_dlygate4sd3_1`` delay cells, which the shift ECO stage
(``flow/eco_shift.tcl``) adds. They go between the ``scan_en`` pad and its
whole buffer tree, which is held low in func and bist. One more goes in front
of each chain link or capture pin that misses hold in shift, provided the pin
keeps at least 1.5 ns of functional setup slack and 2 ns in shift.

Later stages size cells and move clock arrivals, so the last ECO stage, the
hold stage (``flow/eco_hold.tcl``), comes after every stage that changes the
netlist or the clock tree. It times func, bist and shift at the slow and fast
corners, one mode and one corner to a session, on the routed database's
extraction, and puts an ``sg13g2_dlygate4sd1_1`` in front of each pin whose
hold slack is under 0.10 ns in any of them, provided the pin keeps 1 ns of
setup slack in every mode at every corner. A memory input keeps its antenna
diode on its new net. Each round is routed and extracted, up to three rounds,
and the stage fails if any mode at any corner is then under 0.07 ns: the
goal of 0.05 ns with 0.02 ns for the difference between the flow's extraction
and sign-off's.

A shift simulation of the final netlist pushes a pattern through every chain.
Its patterns place a 1 at the SOFT_RESET and CAPTURE_ENABLE flops while
``spi_cs_n`` is high, to show that the functional resets stay masked in shift.

The RTL has no chains, so the testbench's gating run shows the scan override
of the bank clock gates by function. It repeats its last search, in which
banks 1 and 3 are disabled, with ``scan_en`` high. The enabled banks must
give their expected tables, and each disabled bank must no longer return its
previous table, because its clock ran. On a netlist with chains ``scan_en``
shifts every flop, so the run first shifts ones in test mode for up to 2,048
edges and skips the search when they appear at ``scan_out``.

15.2  Memory BIST
-----------------

``mbist_ctrl`` runs March C- with solid backgrounds of 0 and 1 on all 12 macros
in parallel, through their BIST ports (``A_BIST_*`` and ``B_BIST_*``, selected
by ``A_BIST_EN`` and ``B_BIST_EN``). A two-port macro is tested through port A
and then again through port B. COMMAND.START_BIST starts the test, BIST_BUSY is
set while it runs and BIST_DONE at its end. BIST_RESULT keeps one sticky fail
bit per macro, cleared at the start, in the order of Table 7. A run takes
10,255 to 10,256 clk cycles at both core periods of section 8.1, from the
rising ``spi_cs_n`` that ends the START_BIST write to the rising edge of ``irq``
with BIST_DONE enabled, at the SPI timing of section 6.1; a later rise of
``spi_cs_n`` gives fewer. The BIST run of the testbench measures this count and
also checks the test on the final netlist.

Each collar delays the check and expected bits of the BIST bus to match its own
read latency. The BIST overwrites the memories, so its start sets
SNAPSHOT_WORDS to 0.

The macro models hold no faults, so a fault run (``scripts/bist_faults.sh``)
forces one read data bit of one macro at a time and starts the BIST over SPI
as the host does. Each run must set BIST_FAIL and exactly the BIST_RESULT bit
of the faulty macro, so the other eleven pass in the same run, and a clean
BIST before and after must read 0. The bit on port B is seen only in the
port B pass. The script runs the RTL or a netlist, in which it finds each
macro by its instance name and checks its cell. Table 19 gives the faults.

.. table:: Table 19  Injected BIST faults

   ================================  ===========  ========  =====================
   Macro                             Read data    Stuck at  BIST_RESULT
   ================================  ===========  ========  =====================
   sample memory 2 (1P 256x64)       A_DOUT[37]   0         bit 2 (SAMPLE)
   coherent memory 1 (2P 256x32)     A_DOUT[5]    1         bit 5 (COHERENT)
   coherent memory 3 (2P 256x32)     B_DOUT[30]   0         bit 7 (COHERENT)
   noncoherent memory 0 (1P 256x32)  A_DOUT[12]   1         bit 8 (NONCOHERENT)
   ================================  ===========  ========  =====================

With the list's last fault still forced, the same run then checks the
BIST_FAIL interrupt of release 1.3 in 30 more items: no ``irq`` with
INT_ENABLE[12] clear, ``irq`` on enabling a standing fail, kept over a write
of 1 to STATUS[12], lowered by clearing the enable, by START_BIST, by a soft
reset and by the chip reset, raised again at a failing end, and absent after
a passing BIST once the fault is removed. The fault list is
``tests/cases/bist_faults.tsv``. The run fails on
``tests/cases/bist_faults_unreported.tsv``, whose first fault forces nothing
and whose second names the wrong coherent memory.

15.3  Chain hand-off
--------------------

For failure analysis each chain is handed off as a table, written from the
final routed database that also wrote the GDS. A fail seen at shift cycle k of
a chain must map to one placed flop, so the table is taken from the
stitched netlist itself and not from a report of the test tool (*ATE fail log
to defect location via scan chains*, sections 2.1 and 3.3). The netlist and
the coordinates must come from the same database, or the located flop moves
away from the defect (the same document, section 3.4, and *Layout-aware logic
diagnosis*, section 4). The table is therefore written again after every ECO.
Chain defects are located before logic defects, and a chain position that maps
straight to a cell and its coordinates makes that step direct (*Layout-aware
logic diagnosis*, section 2).

Table 20 gives the columns. Rows are in chain order from ``scan_out``, and
position 0 is the flop that drives ``scan_out``, which is the first bit out,
so the position equals the unload shift cycle counted from 0. The table is
written by the make step that writes the GDS, after it, and its comment lines
give the SHA-256 sums of the database, the GDS and the netlist.

.. table:: Table 20  Chain hand-off columns

   ===============  ============================================================
   Column           Content
   ===============  ============================================================
   chain            0 to 3, the index of ``scan_out``
   position         0 at ``scan_out``, rising toward ``scan_in``
   instance         full hierarchical instance name of the flop
   register, bit    RTL register and bit, from the instance name, with ``-``
                    as the bit of a one-bit register and ``?`` where the name
                    does not map
   cell             library cell of the flop
   clock, edge      functional clock pad and its active edge, traced through
                    the tree, clock gates and test clock muxes
   clock_gate       instance of the clock gate cell nearest the flop on its
                    clock path, or ``-``
   inverted         whether ``scan_out`` shows the flop's state inverted
   origin, centre   cell origin as placed in the GDS and centre of the
                    placement outline, in um on the die with three decimals
   orientation      orientation of the placed cell
   ===============  ============================================================

The kit's database unit is 1 nm, so three decimals give the location exactly,
which is the precision that *ATE fail log to defect location via scan chains*
asks for in section 4.5. The shift simulation of the final netlist checks that
every position unloads the bit of the flop that the table names, with its
inversion.

The spare flops of section 12.5 are in no chain. They are listed in a second
table, ``spare_flops.tsv``, written in the same step from the same database,
with the instance, the cell, the origin and centre, the orientation, the
placement status, the use (free or used) and the output net of each, so that
a metal fix that takes one can be located as exactly as a chain flop. A third
table, ``spare_inventory.tsv``, counts the spares of each group by kind,
used and left, and names the used ones.

In release 1.3 one spare flop holds INT_ENABLE[12]. Its scan pins stay tied,
so it is a non-scan flop that takes its functional next state at every shift
clock. The chains cannot set or read it, and 13 pins around it (26 stuck-at
faults) are reached only by a pattern generator that models the flop's load
in the last shift cycle. The integration notes, section 7.6, give the
details. The stepping's ``scan_chains.tsv`` must list the base's flops in the
base's order and places (``make chains-compare``).


16  Figures set by runs
=======================

Table 21 lists the figures that a run sets, with the value that this
specification uses now. Values marked as estimates are replaced when their run
is made.

.. table:: Table 21  Figures set by runs

   ===================================  ==========================  ==========================
   Figure                               Value                       Set by
   ===================================  ==========================  ==========================
   ``TAPS``                             48, set                     trial synthesis
   Pass cycles at 48 taps               13,554, measured            workload run
   Standard cell area after scan        0.589 mm², set              scan-inserted database at
                                                                    RTL freeze (place-rc4)
   Core outline                         2,400 x 1,209.6 um, set,    scan-inserted database at
                                        53.2% at the start          RTL freeze (place-rc4)
   Matched filter cell area             0.219 mm², set              placement at RTL freeze
   Chain lengths                        1,094, 1,094, 1,093 and     scan insertion, route-3
                                        1,093 flops, measured
   Virus power                          78.98 mW, measured          workload run, routed
                                                                    parasitics (route-16)
   Shift power at 25 MHz                32.95 mW, measured          shift power check, routed
                                                                    parasitics (route-16)
   Static IR drop                       14.8 mV (VDD), measured     IR analysis of the routed
                                                                    database (route-16)
   Clock insertion delay                3.385 ns slow, 2.171 ns     clock tree check, route-16
                                        typical, 1.493 ns fast,
                                        measured
   BIST cycles                          measured, section 15.2      BIST run
   ===================================  ==========================  ==========================
