==========================
Burnet-ACQ Design Review
==========================

1  Findings
===========

The plan was reviewed against the requirements before any design work, by
reviewers who took no part in writing it. They worked concrete cases through
it step by step and reported only faults that they could show. A second review
later covered the decisions that fixed the register map, the formats and the
interfaces, and its three cases are rows S1 to S3. A third review covered
release 1.3's metal-only change (the BIST_FAIL interrupt and VERSION 0x02),
and its cases are rows T1 to T4. The plan was fixed as stated, and no
requirement was eased. Table 1 lists every finding with its
failing case, its severity, the fix and the test or run that covers it.

.. table:: Table 1  Review findings

   ====  ======================================  ========  ==========================================  ===========================
   ID    Failing case                            Severity  Fix, or reason for none                     Covered by
   ====  ======================================  ========  ==========================================  ===========================
   R1    ``spi_sck`` idles low, so a frame       high      ``spi_cs_n`` clears the frame state and     test=spi_resets, and the
         reset released by two ``spi_sck``                 releases it asynchronously when it falls,   func recovery and removal
         flops frees the shift register only               timed against the first rising edge. The    check on the frame reset
         after edge 2. A read of 0x05 then                 write toggle and held word are outside
         decodes as a write to 0x14, and a                 that reset. After a chip reset frames are
         chip reset released mid-frame starts              ignored until ``spi_cs_n`` has been high
         at an arbitrary bit.                              once.
   R2    The noncoherent phase always added.     high      The first dump of a search writes           test=two_searches,
         Power-up contents gave random peaks,              I² + Q² without reading. The peak sort is   test=dumps2, and gate-level
         a search in the next Doppler bin                  cleared when the last dump's noncoherent    runs from random memory
         added onto the last one, and with                 phase starts and sees only those sums.      contents
         N = 2 one peak filled two entries
         (P and 2P).
   R3    In shift only ``rst_n`` was held. A     high      While ``test_mode`` is 1 every reset comes  scan shift simulation of
         1 shifted through the soft reset flop             from ``rst_n`` alone, with the soft reset,  the final netlist with a 1
         cleared the clk domain mid-shift, and             the capture enable and ``spi_cs_n``         at the soft reset and
         ``spi_cs_n`` is a free pin, so the                masked.                                     capture flops and
         chains could not shift.                                                                       ``spi_cs_n`` high
   R4    With no full-adder cell the matched     high      The matched filter region is sized for at   placement density map and
         filter is 0.31 to 0.35 mm² at 64                  most 60% density. The core of               zero global-route
         taps. The first region (about                     2,400 x 1,209.6 um leaves a 595.7 um        overflow in runs/, and the
         1,000 x 406 um) would be 77 to 86%                middle band, and the region is 1,400 x      floorplan check in CI
         full before clock buffers, hold cells             276 um at 48 taps. The outline is still
         and straps.                                       fixed at RTL freeze from 53% starting
                                                           utilization.
   R5    A satellite on a sample gives P at its  medium    A phase enters the table only if its        test=edges, and model
         phase and 0.25P at each neighbour, so             power is at least that of the phase         cases on a sample and
         at 45 dB-Hz three of the four entries             before and above that of the phase after.   between samples
         held one satellite, and at 50 dB-Hz               The rule at phases 0 and 255 and the order
         all four.                                         of equal powers are specified.
   R6    A dump of 8 ms at window 1792 wrapped   medium    Dumps are 1 to 7 ms, and a start is         test=bound, test=max_window
         to the snapshot start with a carrier              refused with BOUND_ERROR unless
         phase jump, losing about 2.5 dB                   W + 2048 N D + 255 fits the snapshot.
         without a flag. Above 8 ms the same               Zero-weight taps past sample 16,383 wrap
         samples were correlated twice.                    in the RTL and the model alike.
   R7    A planned size of 60,000 cells set a    medium    Planned size 40,000, a ceiling of 60,000.   trial synthesis record in
         ceiling of 90,000, three times the                30,000 was not taken, because synthesis     runs/
         estimate, so an 85,000-cell netlist               settings alone move the count by half.
         would pass.                                       ``TAPS``, chosen at trial synthesis,
                                                           holds the size.
   S1    The start check used the memory size.   medium    The bound uses 16 x SNAPSHOT_WORDS, the     test=bound
         After a capture of 512 words a 4 ms               captured length. A capture start or a
         search at W = 0 passed it and read                BIST start sets SNAPSHOT_WORDS to 0.
         samples that were never captured.
   S2    Capture, search and BIST use the same   high      The three are mutually exclusive. A start   test=bist,
         single-port memories with no stated               of one while another is active is refused   test=capture_edges
         outcome. A capture during a search                with BUSY_ERROR, and so is a configuration
         wrote into the memory being replayed,             write.
         and a BIST overwrote either.
   S3    A core soft reset restarted the         high      Setting SOFT_RESET clears CAPTURE_ENABLE,   test=spi_resets,
         capture writer with CAPTURE_ENABLE                which cannot be set while SOFT_RESET is 1.  test=capture_edges
         still 1, so new words overwrote the               SNAPSHOT_WORDS survives, and a new capture
         stored snapshot.                                  needs a new rising enable.
   T1    A move leaves the displaced VERSION     high      The change file parks each displaced tie    stepping stage, and
         tie with no pin connected. Sign-off's             on a net of its own with no load            sign-off ``frozen``
         frozen check counted 2 cells removed              (``parked``), which the stage creates.      figures of release 1.3
         in the rehearsal, and the change file
         that names the parked nets was not
         read by the stage.
   T2    A BIST fails with INT_ENABLE[12] set.   medium    None in the RTL, since BIST_FAIL is a       BIST fault bench items
         The host clears BIST_DONE and keeps               level of BIST_RESULT by design. The host    on the RTL and the final
         the enable, so ``irq`` stays high                 sets INT_ENABLE[12] only around a BIST      netlist
         through the next capture and search               and clears it in its handler (interface
         and masks their interrupts.                       4.4, integration 3.3 and 4.3).
   T3    The INT_ENABLE[12] flop is in no        medium    None in the layout: its scan pins stay      ``make chains-compare``,
         chain and loads its next state at                 tied, as the spare cells were placed.       ``spare_flops.tsv``
         every shift clock, so it is unknown               The hand-off declares it non-scan and
         at capture to a tool that does not                lists the 26 faults that the chains
         model it, and release 1.2 patterns                cannot reach (integration 7.6), and
         see VERSION 0x02 in an ID read.                   patterns are made from release 1.3.
   T4    A release 1.2 driver that writes all    low       Integration section 8 asks software to      testbench INT_ENABLE
         ones to INT_ENABLE enables BIST_FAIL              compare IDENT alone and to write only the   checks with all ones
         and keeps ``irq`` high after a                    enables that it uses.
         failing BIST, and one that compares
         the whole ID refuses the part.
   ====  ======================================  ========  ==========================================  ===========================


2  Points checked without a fault
=================================

The 4 mA output pad's tables end at 10 pF, so every output uses a 16 mA pad.
The SRAM input hold time is about 1 ns at the slow corner, so the channels
carry about one delay cell per driven SRAM input. The review found the
following sound: the pass budget, the replay to coherent write latency of 8
to 9 cycles (6 as built), the memory port use per cycle, the bit widths, the
SPI pad timing with 10 pF, the 220 ns front-end budget, the clock insertion
estimate of 2.5 to 3 ns, the IR-drop limit of 1.6% and the pad counts per
side. The pass budget was planned with margins of 25, 14 and 4 cycles at 48,
64 and 96 taps, and test=workload measures 30 at 48 taps as built.
For release 1.3 the review traced each spare gate of the change file
against the nets that its generator checks and found the polarities and
the interrupt's timing right. It also found sound the new flop's reset root
(a soft reset keeps INT_ENABLE[12] like the other enables), its clock leaf
of 8 loads at the fanout limit, and the two VERSION moves.
