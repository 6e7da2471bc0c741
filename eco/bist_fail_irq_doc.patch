# ------------------------------------------------------------------
# bist_fail_irq_doc.patch    VERSION 0x02 and the BIST_FAIL interrupt, documents
# ------------------------------------------------------------------

--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -189,7 +189,7 @@
    SNAPSHOT_WORDS is 0.
 3. Keep ``spi_cs_n`` high for at least 50 ns after ``rst_n`` rises before the
    first frame. A frame that is in progress when ``rst_n`` rises is ignored.
-4. Read ID (address 0x00). It reads 0x42410130 at the 48 taps of this chip.
+4. Read ID (address 0x00). It reads 0x42410230 at the 48 taps of this chip.
 5. If required, run the memory BIST (section 4.3).
 6. Set INT_ENABLE, then capture a snapshot by setting CONTROL.CAPTURE_ENABLE.
    A search start before the first capture is refused with BOUND_ERROR,
@@ -282,6 +282,7 @@
    STATUS       0x03     6      BIST_DONE       set at the end, write 1 to clear
    STATUS       0x03     12     BIST_FAIL       OR of BIST_RESULT[11:0]
    INT_ENABLE   0x04     6      BIST_DONE       1 puts BIST_DONE onto ``irq``
+   INT_ENABLE   0x04     12     BIST_FAIL       1 puts BIST_FAIL onto ``irq``
    BIST_RESULT  0x0D     3:0    SAMPLE          sample memories 0 to 3, 1 means fail
    BIST_RESULT  0x0D     7:4    COHERENT        coherent memories of banks 0 to 3
    BIST_RESULT  0x0D     11:8   NONCOHERENT     noncoherent memories of banks 0 to 3
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,11 +146,11 @@
    ===============  =================  ========  ==============  ===========================================
    Address          Name               Access    Reset           Content
    ===============  =================  ========  ==============  ===========================================
-   0x00             ID                 RO        0x424101\ *tt*  identity, version and ``TAPS``
+   0x00             ID                 RO        0x424102\ *tt*  identity, version and ``TAPS``
    0x01             CONTROL            RW        0x00000000      soft reset and capture enable
    0x02             COMMAND            WO        0x00000000      search and BIST start, reads 0
    0x03             STATUS             RO, W1C   0x00000000      busy, done, error and BIST fail bits
-   0x04             INT_ENABLE         RW        0x00000000      interrupt enables for STATUS[9:4]
+   0x04             INT_ENABLE         RW        0x00000000      interrupt enables for STATUS[12:4]
    0x05             CAPTURE_LAST_WORD  RW        0x000003FF      index of the last capture word
    0x06             SNAPSHOT_WORDS     RO        0x00000000      words stored since the last accepted
                                                                  capture start
@@ -165,7 +165,7 @@
    0x11 + 8b + 2e   PEAK_PHASE         RO        0x00000000      code phase of bank b, entry e
    ===============  =================  ========  ==============  ===========================================
 
-The ID reset value ends in *tt*, the value of ``TAPS``, so it is 0x42410130
+The ID reset value ends in *tt*, the value of ``TAPS``, so it is 0x42410230
 at the 48 taps of this chip. The peak table of bank b (0 to 3) occupies
 addresses 0x10 + 8b to 0x17 + 8b, and entry e (0 to 3) of it is the e-th
 strongest peak, entry 0 the strongest.
@@ -181,8 +181,8 @@
    Register            Bits     Field               Access  Meaning
    ==================  =======  ==================  ======  ==========================================
    ID                  31:16    IDENT               RO      0x4241
-   ID                  15:8     VERSION             RO      0x01, from tie cells that a metal-only
+   ID                  15:8     VERSION             RO      0x02, from tie cells that a metal-only
                                                             change can rewire
    ID                  7:0      TAPS                RO      taps per bank
    CONTROL             0        SOFT_RESET          RW      1 holds the core in reset
    CONTROL             1        CAPTURE_ENABLE      RW      a rise from 0 starts a capture, 0 holds
@@ -204,6 +204,7 @@
    INT_ENABLE          6        BIST_DONE           RW      enables STATUS[6]
    INT_ENABLE          8        BOUND_ERROR         RW      enables STATUS[8]
    INT_ENABLE          9        BUSY_ERROR          RW      enables STATUS[9]
+   INT_ENABLE          12       BIST_FAIL           RW      enables STATUS[12]
    SEARCH_DUMPS        2:0      DUMPS               RW      N, 1 to 7
    SEARCH_DUMPS        10:8     DUMP_MS             RW      D, 1 to 7
    BANK_PRN            4:0      PRN0                RW      PRN of bank 0, minus one
@@ -308,12 +309,17 @@
 4.4  Interrupt
 --------------
 
-``irq`` is active high. It is the OR of STATUS[9:4] AND INT_ENABLE[9:4],
+``irq`` is active high. It is the OR of STATUS[12:4] AND INT_ENABLE[12:4],
 registered on ``clk``, so it rises one clk cycle after an enabled STATUS bit is
 set and falls one clk cycle after the last enabled bit is cleared or disabled.
 It is a level, and the host clears it by writing 1 to the STATUS bits that
-caused it. The chip reset clears it. A soft reset leaves STATUS and
-INT_ENABLE, and therefore ``irq``, as they are.
+caused it. The chip reset clears it. A soft reset leaves the W1C bits of
+STATUS and INT_ENABLE as they are.
+
+BIST_FAIL is read only, so a write of 1 to STATUS[12] does not clear it. It
+follows BIST_RESULT, which the next accepted START_BIST, a soft reset and the
+chip reset clear, and its interrupt stays until then or until the host clears
+INT_ENABLE[12].
 
 
 5  Requests that meet
