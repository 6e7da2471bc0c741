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
and its cases are rows T1 to T4. A fourth review covered the implementation
changes of release 2.0, the 150 MHz grade on one layout with the 140 MHz
product, and its cases are rows G1 to G9. A fifth review of the later flow
changes (chain parting, registers moved to their data, the clock delay
stage and the region group rule) found eight cases, G10 to G17, and a
sixth review of the clock stage's clusters and the final ECO stage found
seven, G18 to G24. Section 3 lists both with their state. The plan was fixed as stated, and no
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
   G1    The flow and the constraints defaulted  medium    The SDC has no default and stops when       early runs of both
         to different periods, so a session                CORE_PERIOD is unset. Each configuration    configurations (max delays
         that read the SDC without CORE_PERIOD             sets it in every mode, and the flow sets    7.1428 and 6.6666 ns),
         timed 7.1428 ns unseen, 0.476 ns                  the grade's.                                period of each record run
         looser than the grade.
   G2    Legalization failed with the region     medium    None found for a local cause: 40 um bins    runs g150-1 and g150-3,
         52% full, so the cause was local, and             at the failing register held 39% cells and  floorplan check in CI
         30% growth takes core area for no                 the densest bin of the core 84%. At 30%
         shown need.                                       the region legalized with a largest move
                                                           of 137 um (run r20) inside the same
                                                           outline.
   G3    A macro whose nearest leaf hangs on no  medium    The clock tree stage stops (FLW-57) when a  clock tree stage log, grade
         tree buffer stayed on the leaf's net              leaf has no tree buffer above it. All 12    setup at slow
         with no message and kept its late                 macros moved up in run r20.
         clock.
   G4    The flow repairs func only, so paths    medium    None in the flow. On release 1.3 at 6.6666  path classes in bist, grade
         used only in BIST (the March compare,             ns the worst bist path was the func one     setup_slack_bist goal
         the controller to the macro BIST pins)            (-0.332 ns), and the bist classes equal
         lose 0.476 ns unrepaired.                         func's. The grade's bist goal judges it.
   G5    The crossing files read the period      low       None needed: shift.sdc sources only         shift timing in both record
         variable, which shift.sdc would lack              pads.sdc and margins.sdc.                   runs
         if it sourced them.
   G6    One set of hand-off views at the        low       Views are written for each grade (views,    make views-check with and
         flow's period would hand the product              views_150) with CORE_PERIOD set, and CI     without GRADE=150, CI log
         the grade's constraints, and CI                   runs the bench and the early check for
         checked one configuration early.                  both.
   G7    The coherent memory's added access      low       None: the difference is 0.003 mW over four  make macro-access and
         power scales by 1.0708, not 150/140,              memories. The noncoherent memories miss no  macro-access-150
         since the workload window is set in               access power.
         ns.
   G8    A unit whose cells centre inside the    low       None in this release. The mbist_ctrl group  place stage log
         region gets its spare group up to 240             is within 120 um of its centroid (FLW-66),
         um away, perhaps near none of its                 and the controller reaches all 12 macros
         cells.                                            from the middle band. Listed as open.
   G9    The change's reason misstated figures:  low       The clock tree comment and the record give  record Release 2.0
         the macro stays 0.14 to 0.29 ns behind            the figures as measured.
         its read register, and clock-to-output
         reaches 5.57 ns.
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

For release 2.0 the review found sound the pass bound of 13,584 cycles at
48 taps, which does not depend on the clock, and the power goal of 91.0 mW,
slightly below 85.0 mW scaled by 7.1428/6.6666 (91.07 mW). It also found
that every period-based constraint of the product is looser than the one
the flow closed, that hold does not depend on the period, that the macro
inputs keep over 3.75 ns of setup with the macros clocked earlier and gain
hold, and that the tree buffers' walk up from a leaf never crosses a clock
gate.


3  Findings of the later reviews of release 2.0
==============================================

The fifth review's cases G10 to G17 and a sixth review of the clock stage's
clusters and relays and of the final ECO stage (G18 to G24) were decided by
the record runs of both configurations on run ct-4 and by the own checks
on the same files. Table 2 gives each case with its state. Both record runs
ended SIGNOFF PASS, but the clock tree check failed at the slow corner,
which is the case of G23, so G14 and G23 stay open with it.

Run r21 rebuilt 2.0 from synthesis with far slew clusters on leaf copies
hung on the leaf's input net, so no register sits a stage below its leaf
(G23), and with the memory clocks held within 0.5 ns of the latest
register at the tree stage. Its clock stage found no pin over the slew
trigger, so G11, G21 and G22 had no case, and the clock tree check passed
at every corner on sign-off's SPEF (slow: insertion 3.402 ns, skew
0.548 ns). G23 is met. G12, G14, G16, G17, G19, G20 and G24 stayed open in
the flow.

Run r22 is r21's flow with antenna diodes at the memories and the core
ring's nets 5 um apart (record *Release 2.0*, section 14). Its whole
sign-off run so-22 failed the hold goal in both configurations: shift at
fast read +0.0491 ns, on a path through a delay cell of the shift ECO
stage into an fe_clk register's SCD pin, which is the case of G19.

Run r23 adds a hold stage after the final stage (``flow/eco_hold.tcl``,
record *Release 2.0*, section 15): it times func, bist and shift at the
slow and fast corners, one mode and corner to a session, and pads every
pin under 0.10 ns that keeps 1 ns of setup, in routed rounds, failing
under 0.07 ns. A copy with no rounds refused r22's final database (shift
at fast +0.0610 ns in the flow's view). On r23 sign-off read +0.0858 ns
of hold at fast in every mode (so-23), so G19 is met. The other cases
were not decided again on r22 or r23.

.. table:: Table 2  Later findings of release 2.0

   ====  ======================================  ========  ==========================================  ===========================
   ID    Failing case                            Severity  Fix or state                                Covered by
   ====  ======================================  ========  ==========================================  ===========================
   G10   The ECO triggers aim below the 0.10 ns  high      Met. The final ECO stage repairs func       setup goals of both record
         setup goal, and the flow's last view              setup with a margin of 0.15 ns after the    runs: +0.248 ns grade,
         was +0.090 ns.                                    clock stage. Sign-off of r20 had read       +0.724 ns product (ct-4)
                                                           +0.084 ns.
   G11   Leaf copies are made above 0.22 ns at   medium    Seen in r20 (92 pins, 440 ps). The clock    sign-off clocks: 131.4 ps
         slow, which may leave a pin over 150              stage parts slow pins into clusters, with   at most (ct-4)
         ps at typical.                                    far clusters behind a relay.
   G12   The later stages' leaf copies, hold     medium    Seen in r20 (a copy 23 um below the         sign-off placement and
         buffers and diodes do not join the                region). The clock and final stages add     antenna pass (ct-4)
         filter group.                                     their cells to the group. The shift stage
                                                           does not, and its hold cells are left as
                                                           they are.
   G13   Hold repair runs to exactly 0.05 ns     medium    Seen in r20 (+0.036 ns). Hold is repaired   hold at fast: +0.065 ns in
         before later reroutes.                            again on the routed extraction, to 0.06 ns  shift, the worst mode
                                                           in shift and 0.08 ns in func.               (ct-4)
   G14   The clock delay cap is computed at      medium    Open. The clock delay stage inserted no     clock tree check at every
         slow only.                                        buffer in r20 or ct-4, so no case arose.    corner: slow 3.613 ns and
                                                                                                       0.909 ns, over the limits
   G15   The chain rule may leave a new pair     low       None needed in this run. One pair was       sign-off crossings, scan
         after a move.                                     parted and crossings pass.                  shift check (ct-4)
   G16   Moved scan flops keep their chain       low       Open. Shift setup keeps +0.915 ns at 40     scan shift check, shift
         positions, which lengthens their scan             ns.                                         setup (ct-4)
         wires.
   G17   The group rule adds cells by place,     low       Open. Which units' cells joined the group   floorplan check of the
         not by net.                                       was not counted.                            region (ct-4)
   G18   The clock stage repairs hold in shift   high      The final stage times func after it and     func setup at slow: +0.248
         mode alone, so it may pad func paths              repairs setup with a 0.15 ns margin. The    ns grade (ct-4)
         with no setup guard.                              clock stage itself is unchanged.
   G19   No shift-mode hold repair follows the   high      Met. The hold stage after the final stage   hold at fast, every mode:
         final stage, whose sizing shortens                times every mode and corner; a copy with    +0.0858 ns (so-23); shift
         scan links.                                       no rounds refused r22's final database.     +0.0491 ns on r22 (so-22)
   G20   The final hold rounds run with no       medium    Open in the flow. Sign-off judges the       func and bist setup: +0.248
         setup margin and may take an endpoint             goal.                                       ns grade (ct-4)
         to 0.
   G21   A diode over 100 um from a leaf goes    medium    Open. One diode moved in ct-4.              sign-off clock pin slew
         to the nearest far copy, even beside a                                                        (ct-4)
         pin kept on the leaf.
   G22   A compact overloaded leaf gets one      medium    Open. No leaf in ct-4 had slow pins         clock stage log (FLW-125)
         copy of itself with the same load.                without a far cluster.
   G23   Far registers gain one or two clock     medium    Open in the flow. Sign-off and the clock    clock tree check: slow
         stages that the flow does not measure             tree check judge it.                        3.613 ns and 0.909 ns, over
         against insertion and skew.                                                                   the limits
   G24   Bist-mode setup is not timed after the  medium    Open in the flow. Sign-off judges bist at   bist setup at slow: +0.248
         clock stage.                                      both periods.                               ns grade (ct-4)
   ====  ======================================  ========  ==========================================  ===========================

