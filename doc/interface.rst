===============================
Burnet-ACQ Interface
===============================

1  Ports
========

Burnet-ACQ is controlled over a mode 0 SPI target and takes its samples from an
external GPS front end on a forwarded clock. Everything the host sees is in the
signal pads, the registers and the ``irq`` line described here. Table 1 lists
the 22 signal pads with the board load of each output. ``irq`` and
``scan_out[3:0]`` drive 10 pF. ``spi_miso`` drives 9.5 pF, because the kit
characterizes its tri-state pads to 10 pF with the pad's own 0.25 pF inside
that. The shift-mode budgets of the test pins are given against the 40 ns shift
period of ``clk``.

.. table:: Table 1  Signal ports

   =================  =========  =======  =====  ===========================  ==========================================
   Port               Direction  Load     Side   Pad cell                     Timing budget
   =================  =========  =======  =====  ===========================  ==========================================
   ``fe_clk``         in                  west   ``sg13g2_IOPadIn``           488.28125 ns nominal, at least 57.1 ns
                                                                              and at least 8 clk periods, high and
                                                                              low from 15% to 85% of the period
   ``fe_i[1:0]``      in                  west   ``sg13g2_IOPadIn``           input delay 220 ns after rising
                                                                              ``fe_clk``, minimum and maximum
   ``fe_q[1:0]``      in                  west   ``sg13g2_IOPadIn``           as ``fe_i``
   ``spi_sck``        in                  north  ``sg13g2_IOPadIn``           period at least 50 ns, low when
                                                                              ``spi_cs_n`` falls, free while
                                                                              ``spi_cs_n`` is high, when the target
                                                                              ignores it and ``spi_mosi``
   ``spi_cs_n``       in                  north  ``sg13g2_IOPadIn``           input delay 0 to 10 ns after falling
                                                                              ``spi_sck``
   ``spi_mosi``       in                  north  ``sg13g2_IOPadIn``           input delay 0 to 10 ns after falling
                                                                              ``spi_sck``
   ``spi_miso``       out,       9.5 pF   north  ``sg13g2_IOPadTriOut16mA``   output delay 0 to 10 ns before rising
                      tri-state                                               ``spi_sck``
   ``irq``            out        10 pF    north  ``sg13g2_IOPadOut16mA``      asynchronous, registered on ``clk``
   ``clk``            in                  east   ``sg13g2_IOPadIn``           from 70 MHz up to 140 MHz for a 140 MHz
                                                                              part and up to 150 MHz for a 150 MHz
                                                                              part (func, bist), 40 ns (shift)
   ``rst_n``          in                  east   ``sg13g2_IOPadIn``           asynchronous, active low, low for at
                                                                              least 20 ns
   ``test_mode``      in                  south  ``sg13g2_IOPadIn``           0 in func and bist, 1 in shift
   ``scan_en``        in                  south  ``sg13g2_IOPadIn``           input delay 0 to 10 ns in shift
   ``scan_in[3:0]``   in                  south  ``sg13g2_IOPadIn``           input delay 0 to 10 ns in shift
   ``scan_out[3:0]``  out        10 pF    south  ``sg13g2_IOPadOut16mA``      output delay 0 to 10 ns in shift, low
                                                                              while ``test_mode`` is 0
   =================  =========  =======  =====  ===========================  ==========================================

The pads of a bus are numbered by bit (``u_pad_fe_i_0``, ``u_pad_fe_i_1``).
``fe_i[1]`` and ``fe_q[1]`` carry the signs of the samples.


2  SPI
======

2.1  Frames
-----------

The target works in SPI mode 0 with the most significant bit first. It samples
``spi_mosi`` on the rising edge of ``spi_sck`` and changes ``spi_miso`` after
the falling edge. A frame starts when ``spi_cs_n`` falls. Its first byte is
``{R, A[6:0]}``, where R is 1 for a read and A is the address of a 32-bit
word.

In a write frame the 32-bit data words follow the command byte and are written
at A, A + 1 and onward, with the address wrapping from 0x7F to 0x00. A word is
written when its 32nd bit is sampled, and ``reg_file`` applies it within four
clk periods (28.6 ns at 140 MHz) of that rising edge. A partial word at the rise of
``spi_cs_n`` is discarded.

In a read frame eight turnaround clocks follow the command byte, and the words
of A, A + 1 and onward follow them for as long as ``spi_cs_n`` stays low. The
register value of word A is taken between rising edges 8 and 16. Each later
word is taken when the word before it loads into the shift register, during
the 32 ``spi_sck`` periods before its own first bit. Reads have no side
effects. Table 2 numbers the rising ``spi_sck`` edges of a frame.

.. table:: Table 2  Frame layout in rising spi_sck edges

   ========  ==========================  ==========================
   Edges     Write frame                 Read frame
   ========  ==========================  ==========================
   1 to 8    command byte, R = 0         command byte, R = 1
   9 to 16   word A, bits 31 to 24       turnaround, ``spi_miso``
                                         is 0
   17 to 40  word A, bits 23 to 0,       word A, bits 31 to 8
             written at edge 40
   41 to 48  word A + 1, bits 31 to 24   word A, bits 7 to 0
   49 to 72  word A + 1, bits 23 to 0,   word A + 1, bits 31 to 8
             written at edge 72
   ========  ==========================  ==========================

2.2  Timing
-----------

Table 3 gives the SPI timing at the pads. The host launches ``spi_mosi`` and
``spi_cs_n`` from the falling edge of ``spi_sck`` and samples ``spi_miso`` on
the rising edge.

.. table:: Table 3  SPI timing

   +--------------------------------+-----------------+----------------------------+
   | Parameter                      | Limit           | Note                       |
   +================================+=================+============================+
   | ``spi_sck`` period             | at least 50 ns  | 20 MHz at most             |
   +--------------------------------+-----------------+----------------------------+
   | ``spi_sck`` high and low times | at least 25 ns  |                            |
   |                                | each            |                            |
   +--------------------------------+-----------------+----------------------------+
   | ``spi_mosi`` and ``spi_cs_n``  | 0 to 10 ns      | 15 ns of setup at 20 MHz   |
   | after falling ``spi_sck``      |                 |                            |
   +--------------------------------+-----------------+----------------------------+
   | ``spi_cs_n`` fall to first     | at least 15 ns  | frame reset recovery       |
   | rising ``spi_sck``             |                 |                            |
   +--------------------------------+-----------------+----------------------------+
   | Last rising ``spi_sck`` to     | at least half a | from the falling edge, 25  |
   | ``spi_cs_n`` rise              | period          | ns at 20 MHz               |
   +--------------------------------+-----------------+----------------------------+
   | ``spi_cs_n`` high time         | at least 50 ns  |                            |
   +--------------------------------+-----------------+----------------------------+
   | ``spi_miso`` valid before      | at least 10 ns  | changes only after falling |
   | rising ``spi_sck``             |                 | ``spi_sck``                |
   +--------------------------------+-----------------+----------------------------+

2.3  Driving spi_miso
---------------------

``spi_miso`` is driven only while ``spi_cs_n`` is low and the chip reset is
released. It is high impedance at every other time. During the command byte of
every frame and the turnaround of a read it is 0. The first data bit is driven
after the falling edge that follows rising edge 16 and is sampled by the host
at rising edge 17. In a write frame the level on ``spi_miso`` after the command
byte has no meaning and the host ignores it.

When the clk side has not taken a read word before the shift register loads
it, the word loads as 0. At ``spi_sck`` periods of 50 ns or more this never
happens.


3  Registers
============

3.1  Register map
-----------------

The registers are 32-bit words at 7-bit word addresses. Addresses that are not
listed read 0 and ignore writes. Bits that are not listed read 0, and writes to
them and to read-only registers are ignored without an error. Table 4 gives the
map. The access column uses RW for read and write, RO for read only, WO for
write only and W1C for write 1 to clear.

.. table:: Table 4  Register map

   ===============  =================  ========  ==============  ===========================================
   Address          Name               Access    Reset           Content
   ===============  =================  ========  ==============  ===========================================
   0x00             ID                 RO        0x424102\ *tt*  identity, version and ``TAPS``
   0x01             CONTROL            RW        0x00000000      soft reset and capture enable
   0x02             COMMAND            WO        0x00000000      search and BIST start, reads 0
   0x03             STATUS             RO, W1C   0x00000000      busy, done, error and BIST fail bits
   0x04             INT_ENABLE         RW        0x00000000      interrupt enables for STATUS[12:4]
   0x05             CAPTURE_LAST_WORD  RW        0x000003FF      index of the last capture word
   0x06             SNAPSHOT_WORDS     RO        0x00000000      words stored since the last accepted
                                                                 capture start
   0x07             SEARCH_WINDOW      RW        0x00000000      first sample W of the window
   0x08             SEARCH_DUMPS       RW        0x00000101      N dumps and D ms per dump
   0x09             DOPPLER_STEP       RW        0x00000000      carrier phase step F per sample
   0x0A             DOPPLER_PHASE      RW        0x00000000      carrier phase P0 of sample W
   0x0B             BANK_PRN           RW        0x03020100      PRN minus one for each bank
   0x0C             BANK_ENABLE        RW        0x0000000F      one enable per bank
   0x0D             BIST_RESULT        RO        0x00000000      fail bit per macro
   0x10 + 8b + 2e   PEAK_POWER         RO        0x00000000      power of bank b, entry e
   0x11 + 8b + 2e   PEAK_PHASE         RO        0x00000000      code phase of bank b, entry e
   ===============  =================  ========  ==============  ===========================================

The ID reset value ends in *tt*, the value of ``TAPS``, so it is 0x42410230
at the 48 taps of this chip. The peak table of bank b (0 to 3) occupies
addresses 0x10 + 8b to 0x17 + 8b, and entry e (0 to 3) of it is the e-th
strongest peak, entry 0 the strongest.

3.2  Fields
-----------

Table 5 gives the fields of the registers that hold more than one.

.. table:: Table 5  Register fields

   ==================  =======  ==================  ======  ==========================================
   Register            Bits     Field               Access  Meaning
   ==================  =======  ==================  ======  ==========================================
   ID                  31:16    IDENT               RO      0x4241
   ID                  15:8     VERSION             RO      0x02, from tie cells that a metal-only
                                                            change can rewire
   ID                  7:0      TAPS                RO      taps per bank
   CONTROL             0        SOFT_RESET          RW      1 holds the core in reset
   CONTROL             1        CAPTURE_ENABLE      RW      a rise from 0 starts a capture, 0 holds
                                                            the front end in reset
   COMMAND             0        START_SEARCH        WO      1 starts a search
   COMMAND             1        START_BIST          WO      1 starts the memory BIST
   STATUS              0        SEARCH_BUSY         RO      a search is running
   STATUS              1        CAPTURE_BUSY        RO      CAPTURE_ENABLE is 1 and the capture is
                                                            not complete
   STATUS              2        BIST_BUSY           RO      the BIST is running
   STATUS              4        SEARCH_DONE         W1C     a search ended
   STATUS              5        CAPTURE_DONE        W1C     a capture wrote its last word
   STATUS              6        BIST_DONE           W1C     the BIST ended
   STATUS              8        BOUND_ERROR         W1C     a search start was refused by the bound
   STATUS              9        BUSY_ERROR          W1C     a request was refused because of a
                                                            running operation or SOFT_RESET
   STATUS              12       BIST_FAIL           RO      OR of BIST_RESULT[11:0]
   INT_ENABLE          4        SEARCH_DONE         RW      enables STATUS[4] onto ``irq``
   INT_ENABLE          5        CAPTURE_DONE        RW      enables STATUS[5]
   INT_ENABLE          6        BIST_DONE           RW      enables STATUS[6]
   INT_ENABLE          8        BOUND_ERROR         RW      enables STATUS[8]
   INT_ENABLE          9        BUSY_ERROR          RW      enables STATUS[9]
   INT_ENABLE          12       BIST_FAIL           RW      enables STATUS[12]
   SEARCH_DUMPS        2:0      DUMPS               RW      N, 1 to 7
   SEARCH_DUMPS        10:8     DUMP_MS             RW      D, 1 to 7
   BANK_PRN            4:0      PRN0                RW      PRN of bank 0, minus one
   BANK_PRN            12:8     PRN1                RW      PRN of bank 1, minus one
   BANK_PRN            20:16    PRN2                RW      PRN of bank 2, minus one
   BANK_PRN            28:24    PRN3                RW      PRN of bank 3, minus one
   BIST_RESULT         3:0      SAMPLE              RO      sample memories 0 to 3, 1 means fail
   BIST_RESULT         7:4      COHERENT            RO      coherent memories of banks 0 to 3
   BIST_RESULT         11:8     NONCOHERENT         RO      noncoherent memories of banks 0 to 3
   ==================  =======  ==================  ======  ==========================================

Table 6 gives the registers with a single field.

.. table:: Table 6  Single-field registers

   ==================  =======  ==========================================================
   Register            Bits     Meaning
   ==================  =======  ==========================================================
   CAPTURE_LAST_WORD   9:0      index of the last word, so a capture stores this value
                                plus one words
   SNAPSHOT_WORDS      10:0     0 to 1024, set to 0 by an accepted capture start or a
                                BIST start, plus one per word written, cleared by the chip
                                reset alone. A word is counted within 5 clk periods of the
                                rising ``fe_clk`` edge that samples its last sample.
   SEARCH_WINDOW       13:0     W, 0 to 16,383
   DOPPLER_STEP        31:0     F, two's complement for a negative Doppler bin
   DOPPLER_PHASE       31:0     P0
   BANK_ENABLE         3:0      bit b enables bank b
   PEAK_POWER          31:0     noncoherent sum of the peak, 0 for an empty entry
   PEAK_PHASE          7:0      code phase of the peak in samples (half chips), 0 for an
                                empty entry
   ==================  =======  ==========================================================

The number formats and the bit-exact search are defined in the specification,
sections 3 and 4.


4  Operation
============

4.1  Capture
------------

A capture starts when CAPTURE_ENABLE rises from 0 to 1. SNAPSHOT_WORDS is then
set to 0, and the capture writes CAPTURE_LAST_WORD + 1 words of 16 samples
from word 0 onward. The default of 0x3FF stores 1024 words, which are 16,384
samples or 8 ms. CAPTURE_BUSY reads 1 while the capture runs, and CAPTURE_DONE
is set when the last word is written. The host then clears CAPTURE_ENABLE,
which holds the front end in reset while the snapshot is searched.

The front end presents ``fe_i`` and ``fe_q`` 220 ns after each rising
``fe_clk`` edge, and the chip registers them on the next rising edge. Sample n
(0 first) of a word is placed at bits [4n+3:4n] as ``{I[1:0], Q[1:0]}``.
Table 7 shows the bits of the first sample of a word.

.. table:: Table 7  Sample bits within a word

   ======  ==================
   Bit     Content
   ======  ==================
   3       I sign, 1 negative
   2       I magnitude, 1 = 3
   1       Q sign, 1 negative
   0       Q magnitude, 1 = 3
   ======  ==================

While CAPTURE_ENABLE is 0 the front-end logic is in reset. When CAPTURE_ENABLE
is set while ``fe_clk`` is stopped, the first two rising ``fe_clk`` edges
release that reset, and the sample presented at the third rising edge is
snapshot sample 0. With ``fe_clk`` running, the enable reaches the front end at
an arbitrary point of its period, so sample 0 is the sample at the third or the
fourth rising edge after CAPTURE_ENABLE is set.

A capture is correct for ``fe_clk`` periods of at least 57.1 ns and at least
8 clk periods. The nominal period is 488.28125 ns (2.048 MHz).

4.2  Search
-----------

The host sets SEARCH_WINDOW, SEARCH_DUMPS, DOPPLER_STEP, DOPPLER_PHASE,
BANK_PRN and BANK_ENABLE while no operation runs, then writes START_SEARCH to
COMMAND. These writes are refused during a capture as well as during a search
(section 5), so the search is set up before the capture starts or after it
completes. SEARCH_BUSY reads 1 from the accepted start until the search ends,
and SEARCH_DONE is set at its end. The host then reads the peak tables. To
search the next Doppler bin it writes the new DOPPLER_STEP and DOPPLER_PHASE
and starts again. Each search replaces the peak tables of the enabled banks,
and nothing of an earlier search enters the new result.

One pass (N = D = 1) takes at most the budget of the specification, section
6.1, which is 13,584 clk cycles (97.0 us at 140 MHz) at 48 taps, counted from the rising
``spi_cs_n`` that ends the START_SEARCH write to the rising edge of ``irq``.

4.3  Memory BIST
----------------

START_BIST runs March C- on the 12 macros. BIST_BUSY reads 1 while it runs,
BIST_DONE is set at its end, and BIST_RESULT holds one fail bit per macro.
STATUS.BIST_FAIL is the OR of those bits. The BIST overwrites the memories, so
its start sets SNAPSHOT_WORDS to 0, and a new capture is needed before the
next search. The BIST leaves the peak tables as they are. A capture that is
complete with CAPTURE_ENABLE still 1 stays complete and writes nothing, so the
next capture needs CAPTURE_ENABLE cleared and set again.

4.4  Interrupt
--------------

``irq`` is active high. It is the OR of STATUS[12:4] AND INT_ENABLE[12:4],
registered on ``clk``, so it rises one clk cycle after an enabled STATUS bit is
set and falls one clk cycle after the last enabled bit is cleared or disabled.
It is a level, and the host clears it by writing 1 to the STATUS bits that
caused it. The chip reset clears it. A soft reset leaves the W1C bits of
STATUS and INT_ENABLE as they are.

BIST_FAIL is read only, so a write of 1 to STATUS[12] does not clear it. It
follows BIST_RESULT, which the next accepted START_BIST, a soft reset and the
chip reset clear, and its interrupt stays until then or until the host clears
INT_ENABLE[12]. INT_ENABLE[12] is therefore set only around a BIST run. A
handler that finds BIST_FAIL set clears INT_ENABLE[12], or ``irq`` stays high
and masks every later interrupt. The bit resets to 0, keeps its value over a
soft reset like the other enables, and reads back as written.


5  Requests that meet
=====================

5.1  General rules
------------------

The SPI target is the only master of the register bus, so no two register
accesses fall in the same clk cycle. ``reg_file`` checks each request against
the state before the cycle in which it takes the request. An operation that
ends or an event that occurs in that same cycle takes effect for the next
request. An abort taken in the cycle in which its operation ends may leave that
operation's DONE bit set, and no DONE bit is set after that cycle. An operation
is active while SEARCH_BUSY, CAPTURE_BUSY or BIST_BUSY is 1. A refused request
changes nothing but its error bit, and the other fields of the same write are
handled on their own.

5.2  Outcomes
-------------

Table 8 gives the outcome wherever two requests meet on one register, memory
or operation.

.. table:: Table 8  Outcomes where requests meet

   +------------------------------------+----------------------------------------------------------------+
   | Case                               | Outcome                                                        |
   +====================================+================================================================+
   | Search start while an operation is | Refused with BUSY_ERROR. The running operation continues       |
   | active or SOFT_RESET is 1          | unchanged. Such a start is not checked against the bound, so   |
   |                                    | BOUND_ERROR is not set with it.                                |
   +------------------------------------+----------------------------------------------------------------+
   | Search start that fails the bound  | Refused with BOUND_ERROR when N = 0, D = 0 or W + 2048 x N x D |
   |                                    | + 255 > 16 x SNAPSHOT_WORDS. The bound uses the captured       |
   |                                    | length, not the memory size, so after a capture of 512 words a |
   |                                    | search with W = 0 and N x D = 4 is refused. No search runs,    |
   |                                    | and the peak tables and memories keep their contents.          |
   +------------------------------------+----------------------------------------------------------------+
   | Search start at the bound          | Accepted when W + 2048 x N x D + 255 equals 16 x               |
   |                                    | SNAPSHOT_WORDS (W = 1793 and N x D = 7 after 1024 words).      |
   +------------------------------------+----------------------------------------------------------------+
   | BIST start while an operation is   | Refused with BUSY_ERROR. The running search or capture         |
   | active or SOFT_RESET is 1          | continues and the memories are not touched.                    |
   +------------------------------------+----------------------------------------------------------------+
   | COMMAND with both bits set         | The search start is checked and runs or is refused as above.   |
   |                                    | The BIST start is always refused with BUSY_ERROR.              |
   +------------------------------------+----------------------------------------------------------------+
   | CAPTURE_ENABLE set from 0 during a | Refused with BUSY_ERROR and the bit stays 0. No capture writes |
   | search or BIST                     | the sample memories while a search replays them or the BIST    |
   |                                    | tests them.                                                    |
   +------------------------------------+----------------------------------------------------------------+
   | CAPTURE_ENABLE set from 0 while    | Refused with BUSY_ERROR and the bit stays 0. This also holds   |
   | SOFT_RESET is 1                    | when the same write sets SOFT_RESET or clears it.              |
   +------------------------------------+----------------------------------------------------------------+
   | Search or BIST start during a      | Refused with BUSY_ERROR. A capture that is complete with       |
   | capture                            | CAPTURE_ENABLE still 1 is not active and blocks nothing.       |
   +------------------------------------+----------------------------------------------------------------+
   | CAPTURE_ENABLE cleared during a    | Accepted. The capture stops, CAPTURE_BUSY falls, CAPTURE_DONE  |
   | capture                            | is not set, and SNAPSHOT_WORDS keeps the words already         |
   |                                    | written. A word whose last sample came less than 5 clk periods |
   |                                    | before the clear is applied may be lost, and SNAPSHOT_WORDS    |
   |                                    | counts only the words written.                                 |
   +------------------------------------+----------------------------------------------------------------+
   | CAPTURE_ENABLE cleared during a    | Accepted. The front end is reset, and the search or BIST       |
   | search or BIST                     | continues.                                                     |
   +------------------------------------+----------------------------------------------------------------+
   | Configuration write while an       | CAPTURE_LAST_WORD, SEARCH_WINDOW, SEARCH_DUMPS, DOPPLER_STEP,  |
   | operation is active                | DOPPLER_PHASE, BANK_PRN and BANK_ENABLE ignore the write, and  |
   |                                    | BUSY_ERROR is set. A running operation therefore never sees    |
   |                                    | its configuration change.                                      |
   +------------------------------------+----------------------------------------------------------------+
   | CAPTURE_LAST_WORD raised after a   | Accepted, because no operation is active. The capture stays    |
   | capture while CAPTURE_ENABLE is    | complete and writes nothing more until CAPTURE_ENABLE is       |
   | still 1                            | cleared, and the new value applies to the next capture.        |
   +------------------------------------+----------------------------------------------------------------+
   | SOFT_RESET set during an operation | Accepted. The operation is aborted as in section 6.            |
   +------------------------------------+----------------------------------------------------------------+
   | STATUS W1C or INT_ENABLE write     | Accepted at any time.                                          |
   +------------------------------------+----------------------------------------------------------------+
   | W1C of a DONE bit in the cycle in  | The bit stays set.                                             |
   | which its event sets it            |                                                                |
   +------------------------------------+----------------------------------------------------------------+
   | Peak read during a search          | Returns the table as it stands when the word is taken. Until   |
   |                                    | the last dump's noncoherent phase starts this is the previous  |
   |                                    | search's table, and after that the table being built.          |
   +------------------------------------+----------------------------------------------------------------+
   | Peak read of a disabled bank       | Returns the bank's previous table.                             |
   +------------------------------------+----------------------------------------------------------------+
   | Register read during any operation | Answered normally. A read has no side effect.                  |
   +------------------------------------+----------------------------------------------------------------+


6  Resets
=========

6.1  Each reset alone
---------------------

No port accepts a transfer while the logic behind it is in reset. Table 9
gives the outcome of each reset asserted alone in the middle of traffic.

.. table:: Table 9  Resets in the middle of traffic

   =============  =================================  =========================================================
   Reset          Asserted by                        Outcome
   =============  =================================  =========================================================
   Chip           ``rst_n`` low                      Every register returns to its reset value, a running
                                                     search, capture or BIST stops without a DONE bit,
                                                     SNAPSHOT_WORDS becomes 0 and ``irq`` falls.
                                                     ``spi_miso`` goes to high impedance, and a frame in
                                                     progress is lost, including a written word that the clk
                                                     side had not yet taken. The memories keep their
                                                     contents, but a search needs a new capture.
   Core           SOFT_RESET written 1               A running search, capture or BIST stops. The busy bits
                                                     fall, no DONE bit is set, and the peak tables and
                                                     BIST_RESULT read 0. CAPTURE_ENABLE is cleared, so the
                                                     front end is reset too. The other registers, STATUS,
                                                     SNAPSHOT_WORDS and the memories keep their contents, and
                                                     SPI frames go on normally. A peak word already taken by
                                                     a read keeps its value.
   Front end      CAPTURE_ENABLE written 0           The front end stops at once and a partly packed word is
                                                     lost. A running capture stops as in Table 8. The
                                                     registers, a running search and the SPI are not
                                                     affected.
   SPI frame      ``spi_cs_n`` high                  The frame ends. Words whose 32nd bit was sampled are
                                                     written, and a partial word is discarded. A read stops
                                                     and ``spi_miso`` goes to high impedance. Nothing else
                                                     is affected.
   =============  =================================  =========================================================

6.2  First access after a reset
-------------------------------

Table 10 gives the outcome of an access in the first cycle after each reset
ends.

.. table:: Table 10  First access after a reset

   =============  =====================================  =================================================
   Reset          End of reset                           First access
   =============  =====================================  =================================================
   Chip           ``rst_n`` rises, and the clk domain    A frame in progress when ``rst_n`` rises is
                  is released on the second rising       ignored. Its write words are dropped and its read
                  ``clk`` edge                           words are 0. The next frame whose ``spi_cs_n``
                                                         falls after a high time of at least 50 ns is
                                                         accepted, and so is a frame that starts when
                                                         ``rst_n`` rose while ``spi_cs_n`` was high.
   Core           SOFT_RESET written 0, and the core is  The next register write can come no sooner than
                  released on the second rising          32 ``spi_sck`` periods later, when the core is
                  ``clk`` edge                           running. A search start in the next word is checked
                                                         normally, and peaks read 0 until a search fills
                                                         them. CAPTURE_ENABLE stays 0 until written 1.
   Front end      CAPTURE_ENABLE written 1, and the      The second rising ``fe_clk`` edge releases the
                  front end is released on the second    front end, and the sample at the third rising edge
                  rising ``fe_clk`` edge                 is snapshot sample 0 (section 4.1).
   SPI frame      ``spi_cs_n`` falls                     The frame reset is released at once, and the first
                                                         rising ``spi_sck`` edge samples R, bit 7 of the
                                                         command byte.
   =============  =====================================  =================================================

While ``test_mode`` is 1 every reset comes from ``rst_n`` alone, and the
functional ports are not in use. The front end and the SPI target then run on
``clk``, and the SPI frame reset is masked, so the first frame after
``test_mode`` falls must follow a ``spi_cs_n`` high time of at least 50 ns.
