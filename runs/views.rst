.. ------------------------------------------------------------------
.. views.rst    Hand-off views of route-10 and their read-back
.. ------------------------------------------------------------------

Hand-off views of route-10
==========================

The hand-off views were built from the route-10 database (``10_final.odb``
with its ``final.gds``, ``final.v``, ``final.def`` and ``1_synth.v``,
copied into ``build/burnet_acq/``). Route-10 is not the release candidate,
so every figure below must be taken again on the release candidate's
database, with the same commands.

``make views`` depends on ``final.gds``, and in a checkout without the
flow's stage stamps make would rebuild the whole flow first. The views
were therefore made with ``make -o build/burnet_acq/final.gds views``,
which runs the views recipes unchanged and takes the copied database as
up to date. The checks were run with ``make -o build/burnet_acq/final.gds
views-faults``, which runs ``views-check`` first.

1. Views
--------

Every view is written into ``build/burnet_acq/views/``, as listed in
Table 1. The parasitics use the kit's pattern rules at nominal process,
with the capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one, as sign-off scales it, and the resistance unscaled (commit
a5d752e). Until that commit both were scaled, as the ECO stages scale them
(``flow/eco_extract.tcl``): the views of route-10 and route-12 were made
so, and route-10's slow parasitics then equalled the shift ECO stage's own
``9_eco_shift_after_slow.spef`` in every line but the date. Each corner's parasitics and timing model come
from a session of their own, and so do the constraints of each mode,
because ``read_sdc`` adds to what was read before.

.. table:: Table 1  Views and how they are made

   ==========================  ============================================  ==========================
   File                        Content                                       Made by
   ==========================  ============================================  ==========================
   ``burnet_acq.gds``          layout with seal ring and fill                final stage, copied
   ``burnet_acq.v``            final netlist, fillers left out               final stage, copied
   ``burnet_acq.lef``          abstract, 3,140.16 x 1,950.48 um, 26 pins     ``flow/views.tcl``, slow
   ``burnet_acq_CORNER.lib``   timing model at the pads, func mode           ``flow/views.tcl``
   ``burnet_acq_CORNER.spef``  extracted parasitics, 49,811 nets             ``flow/views.tcl``
   ``burnet_acq_MODE.sdc``     constraints of func, bist and shift as read   ``flow/views_sdc.tcl``
   ==========================  ============================================  ==========================

CORNER is slow, typ and fast. The typical model is written beside the two
that the specification asks for. Each session ends with the worst slack
of the functional mode on its own parasitics, with the 5% derates, and
Table 2 gives these figures.

.. table:: Table 2  Worst functional slack in the view sessions (ns)

   ======  =====  =====
   Corner  Setup  Hold
   ======  =====  =====
   slow    0.01   0.20
   typ     2.50   0.11
   fast    4.04   0.03
   ======  =====  =====

Sign-off's own extraction gave +0.137 ns of setup at slow on the same
database, so the hand-off parasitics are the more pessimistic at that
corner. The cause of the difference was not examined.

2. Read-back
------------

``make views-check`` reads each view in sessions apart from the ones that
wrote it. ``scripts/read_views.tcl`` links the netlist against the kit's
views of all three corners, reads the abstract, each timing model, each
SPEF and each mode's constraints. ``scripts/check_gds.py`` reads the GDS
in KLayout. The results of the route-10 views are given in Table 3.

.. table:: Table 3  Read-back of the route-10 views

   ===============  ====================================================  ==========================================
   View             Check                                                 Result
   ===============  ====================================================  ==========================================
   netlist          reads and links against the kit's views               49,807 instances, 22 ports
   abstract         macro of class BLOCK, pins equal the netlist's ports  BLOCK, 26 pins (22 ports, 4 supplies)
   timing models    each reads, its pins equal the netlist's ports        slow, typ, fast: 26 pins each
   parasitics       no loaded net without parasitics (below)              slow, typ, fast: 0 loaded nets unannotated
   constraints      each mode reads against the netlist                   func, bist, shift read
   GDS              one top cell of the die's size                        ``burnet_acq``, 3,140.16 x 1,950.48 um
   GDS              one seal ring over the die, EdgeSeal a closed ring    present
   GDS              every fill cell of the final stage placed and drawn   13 of 13, 8,758 to 347,944 placements
   ===============  ====================================================  ==========================================

``report_parasitic_annotation`` lists 299 unannotated drivers at every
corner. None of them drives a wire: 277 drive no load (the clock tree's
270 dummy loads, six unused tie cells and one unused flop output), and 22
are the nets between a port and its pad's pad pin, which the port's shape
overlaps. The read-back counts these two kinds apart and fails on any
other unannotated or partly annotated driver, so it is not the blanket
"no unannotated net" rule. The SPEF has no entry for a net without wire.

3. Timing models against the chip
---------------------------------

``scripts/port_arcs.tcl`` times the final database at one corner with
that corner's hand-off SPEF and the hand-off func constraints, and writes
for every input port the worst setup and hold value per clock edge and
data edge, and for every output the worst clock-to-output delay from each
clock edge at its pad. ``scripts/compare_arcs.py`` compares them with the
model's arcs. An output arc is read from the model's load table at the
board load of the constraints plus the model pin's own capacitance, as
STA adds a driver pin's capacitance to its load. Both sides leave out the
5% derates, which ``write_timing_model`` sets aside while it builds a
model.

The tolerance is 20 ps. It is below the 50 ps hold uncertainty, so an
error that would matter at a port fails, and it leaves room for the
interpolation of the output tables between their load points. In a first
comparison the model was read at the board load alone, and ``spi_miso``
came out 40 and 42 ps below the chip at slow. That was the comparison's
error, because the tri-state pad's own 0.25 pF (at 0.17 ns per pF) was
missing from the load.

The comparison at slow and fast is given in Table 4 (ns, clock edge and
data edge as r or f). All 41 arcs at each corner agree within 0.1 ps,
and the typical model gives the same (``build/burnet_acq/views_check/
arcs_typ.txt``). The fast model's values are about half the slow ones, so
no slow figure has leaked into it.

For ``spi_mosi`` rising at slow, ``report_checks`` on the database (the
slow SPEF and func constraints, derates unset) gives these lines of its
worst path::

   10.000   35.000 ^ input external delay
           44.225   data arrival time
   1.847   51.847   clock network delay (propagated)
  -0.335   51.312   library setup time
            7.087   slack (MET)

The data delay is 44.225 - 35.000 = 9.225 ns, and 9.225 - 1.847 + 0.335 =
7.713 ns, which is the slow model's rising setup value of ``spi_mosi``.

The chip's figures come from the same timer and follow the model's own
definition of an arc (data delay less the capturing clock's latency plus
the register's check, worst over the port's paths). The comparison
therefore finds a model written from another database, corner, SPEF or
constraint set, or with the wrong loads, but not an error that the timer
makes on both sides.

.. table:: Table 4  Port arcs of the timing models and the chip (ns)

   ==========  =======  ============  =====  ==========  =========  ==========  =========  =============
   Port        Clock    Arc           Edges  Slow model  Slow chip  Fast model  Fast chip  Worst diff ps
   ==========  =======  ============  =====  ==========  =========  ==========  =========  =============
   fe_i[0]     fe_clk   hold          r/f    -7.218      -7.218     -3.278      -3.278     0.1
   fe_i[0]     fe_clk   hold          r/r    -5.839      -5.839     -2.341      -2.341     0.0
   fe_i[0]     fe_clk   setup         r/f    8.781       8.781      3.933       3.933      0.0
   fe_i[0]     fe_clk   setup         r/r    7.415       7.415      3.008       3.008      0.0
   fe_i[1]     fe_clk   hold          r/f    -7.581      -7.581     -3.388      -3.388     0.0
   fe_i[1]     fe_clk   hold          r/r    -6.233      -6.233     -2.462      -2.462     0.0
   fe_i[1]     fe_clk   setup         r/f    9.133       9.133      4.042       4.042      0.0
   fe_i[1]     fe_clk   setup         r/r    7.798       7.798      3.130       3.130      0.0
   fe_q[0]     fe_clk   hold          r/f    -7.434      -7.434     -3.458      -3.458     0.0
   fe_q[0]     fe_clk   hold          r/r    -5.933      -5.933     -2.511      -2.511     0.0
   fe_q[0]     fe_clk   setup         r/f    8.971       8.971      4.098       4.098      0.0
   fe_q[0]     fe_clk   setup         r/r    7.502       7.502      3.171       3.171      0.0
   fe_q[1]     fe_clk   hold          r/f    -7.703      -7.703     -3.543      -3.543     0.0
   fe_q[1]     fe_clk   hold          r/r    -6.211      -6.211     -2.593      -2.593     0.0
   fe_q[1]     fe_clk   setup         r/f    9.232       9.232      4.181       4.181      0.0
   fe_q[1]     fe_clk   setup         r/r    7.759       7.759      3.245       3.245      0.1
   irq         clk      clock to out  r/f    7.405       7.405      2.878       2.878      0.0
   irq         clk      clock to out  r/r    7.741       7.741      3.244       3.244      0.0
   rst_n       clk      setup         r/r    0.545       0.545      0.063       0.063      0.0
   rst_n       fe_clk   setup         r/r    1.854       1.854      0.574       0.574      0.0
   rst_n       spi_sck  setup         f/r    1.292       1.292      -0.064      -0.064     0.0
   rst_n       spi_sck  setup         r/f    1.681       1.681      1.051       1.051      0.0
   rst_n       spi_sck  setup         r/r    4.421       4.421      1.527       1.527      0.0
   scan_in[0]  clk      setup         r/f    2.791       2.791      1.501       1.501      0.0
   scan_in[0]  clk      setup         r/r    1.488       1.488      0.586       0.586      0.0
   scan_in[1]  clk      setup         r/f    3.374       3.374      1.722       1.722      0.0
   scan_in[1]  clk      setup         r/r    1.969       1.969      0.792       0.792      0.0
   scan_in[2]  spi_sck  setup         f/f    -0.860      -0.860     -0.395      -0.395     0.0
   scan_in[2]  spi_sck  setup         f/r    -2.012      -2.012     -1.283      -1.283     0.0
   scan_in[3]  clk      setup         r/f    3.613       3.613      1.747       1.747      0.0
   scan_in[3]  clk      setup         r/r    2.332       2.332      0.818       0.818      0.0
   spi_cs_n    spi_sck  hold          f/f    -5.209      -5.209     -1.994      -1.994     0.0
   spi_cs_n    spi_sck  hold          r/f    -5.305      -5.305     -2.542      -2.542     0.0
   spi_cs_n    spi_sck  setup         f/f    5.394       5.394      2.069       2.069      0.0
   spi_cs_n    spi_sck  setup         r/f    8.524       8.524      3.660       3.660      0.0
   spi_miso    spi_sck  clock to out  f/f    8.219       8.219      3.586       3.586      0.1
   spi_miso    spi_sck  clock to out  f/r    8.454       8.454      3.924       3.924      0.0
   spi_mosi    spi_sck  hold          r/f    -7.508      -7.508     -3.425      -3.425     0.0
   spi_mosi    spi_sck  hold          r/r    -6.069      -6.069     -2.471      -2.471     0.0
   spi_mosi    spi_sck  setup         r/f    9.225       9.225      4.133       4.133      0.0
   spi_mosi    spi_sck  setup         r/r    7.713       7.713      3.159       3.159      0.0
   ==========  =======  ============  =====  ==========  =========  ==========  =========  =============

The ``rst_n``, ``scan_in`` and ``irq`` arcs come from ``set_max_delay
-ignore_clock_latency`` paths. The model counts the capturing clock's
latency into their setup values like any other arc, while the chip's
exception ignores it, so a top must carry the same exceptions on these
ports and read the arcs only as a bound.

4. Bad inputs
-------------

``make views-faults`` (``scripts/view_faults.sh``) spoils one view at a
time in ``build/burnet_acq/views_faults/`` and runs the check that must
reject it. Every case was rejected on route-10, as Table 5 shows.

.. table:: Table 5  Spoiled views and the checks' lines

   ===========================================  =====================================================================
   Spoiled view                                 Line of the check
   ===========================================  =====================================================================
   abstract without ``PIN irq``                 ``FAIL: abstract pins: missing {irq}, extra {}``
   fast model cut by its last 40 lines          ``[ERROR STA-0164] ... burnet_acq_fast.lib line 513, syntax error``
   netlist with ``irq`` renamed ``irq_out``     ``FAIL: abstract pins: missing {irq_out}, extra {irq}``
   slow SPEF without its first net              ``FAIL: parasitics slow: 1 loaded nets unannotated``
   GDS without the seal ring cell               ``FAIL: 0 instances of sealring, expected 1``
   slow model handed off as the fast one        ``fe_i[0] fe_clk setup r/f 8.781 3.933 4848.3 FAIL``
   ===========================================  =====================================================================

The comparison script also runs in CI on hand-written cases of two slow
model arcs (``tests/cases/port_arcs_*``). It passes the chip's figures and
fails on a setup value 30 ps off and on an arc the chip lacks.

The net taken from the slow SPEF was the one driven by
``u_core.u_reg_file.capture_last_word[8]$_DFFE_PN1P_/Q``. The seal ring
case was first run with only the ring's instance deleted. The check
rejected it then for a second top cell, the orphaned ring, so the case
now deletes the cell and the check reports the missing ring itself.

5. Weaknesses and what was not checked
--------------------------------------

- The timing models carry no on-chip variation. With the 5% derates of
  the sign-off constraints, the flat chip's port arcs at slow are 0.17 to
  0.63 ns worse than the model's (for example ``spi_mosi`` setup r/f 9.853
  against 9.225 ns, and ``spi_miso`` clock to output f/r 8.876 against
  8.454). A top that derates cell delays by 5% recovers the
  clock-to-output figures within 1 ps, but not the setup and hold checks,
  which are check arcs. A top must therefore add about 0.6 ns at slow to
  the models' setup and hold values at these ports, or time the chip flat.
- ``write_timing_model`` writes only the late clock-to-output delay, so a
  top's hold check on ``spi_miso`` and ``irq`` uses the late value.
- The models cover the functional mode only. The bist and shift modes
  are handed off as constraints.
- The read-back of the abstract checks its class, size and pin names, not
  the pin shapes against the GDS. The GDS read-back checks structure only,
  because DRC and LVS belong to sign-off.
- All three modes' constraints are read into one session, which checks
  that each file reads against the netlist but not each mode alone.
- The hand-off parasitics are the flow's extraction, not sign-off's, and
  they differ at slow (section 1).

6. Route-12
-----------

The views were built again by ``make views`` from route-12's final database
(the release candidate) and read back by ``make views-check`` in 245 s, with
the same scripts. Every item passed:

- netlist 49,839 instances and 22 ports, and the abstract and the slow,
  typical and fast timing models each with the same 26 pin names
- parasitics at each corner with 299 unannotated drivers (277 without a
  load, 22 from a port to its pad) and none on a loaded net
- the GDS with its one top cell, the seal ring and the 13 fill cells placed
- at each corner, 41 port arcs of the timing model within 20 ps of the
  chip's own timing, 0 failing

The spoiled views of section 4 were not built again for route-12.

7. Route-14
-----------

The views were built again by ``make views`` from route-14's final
database (the release candidate, clone at commit 5c2cdc1) and read back
by ``make views-check`` in 406 s, beside route-14's whole sign-off run.
Every item passed:

- netlist 49,550 instances and 22 ports, and the abstract and the slow,
  typical and fast timing models each with the same 26 pin names
- parasitics at each corner with 29 unannotated drivers (7 without a
  load, 22 from a port to its pad) and none on a loaded net; route-12
  had 277 without a load, and the functional ECO stage now removes the
  tree's dummy loads, whose outputs drive nothing (how many of the 277
  they were was not counted)
- the GDS with its one top cell, the seal ring and the fill cells placed
- at each corner, 41 port arcs of the timing model within 20 ps of the
  chip's own timing, 0 failing

The parasitics scale the capacitance only (section 1). The spoiled views
of section 4 were not built again for route-14.

8. Release 1.0
--------------

The final stage and the views were built again at commit 709e66a from
route-14's ECO database (record *Release 1.0: reproducible GDS and release
bars*), with ``make final`` and ``make views`` in the route-14 build. Of the
views, only the SPEF files carried a date (``*DATE`` with the time of
writing). ``write_spef`` has no option to leave it out, so ``flow/views.tcl``
now sets that line to one fixed date and stops if the line is missing.
The GDS is the final stage's own, written without its time. The LEF, the
Liberty models, the netlist and the SDC files (``write_sdc
-no_timestamp``) hold no date.

The views were then built a second time from the same database in another
clone, one corner and one mode a session as before. GDS, netlist, LEF, the
three SPEF files, the typical model and the three SDC files came out with the
same SHA-256 sums. The slow and fast models did not: ``write_timing_model``
wrote the same 34 timing groups with the same values (the files hold the
same lines), but in another order. Two more writes of the slow model in the
second clone repeated its own order, so the order is stable in one clone
and changes between clones. The cause was not found, and the models were
not put in a fixed order.

``make views-check`` passed inside the release run with the figures of
section 7, and ``make views-faults`` then rejected every spoiled view
(Table 7).

.. table:: Table 7  Spoiled views of release 1.0

   ===========================================  =====================================================================
   Spoiled view                                 Line of the check
   ===========================================  =====================================================================
   abstract without ``PIN irq``                 ``FAIL: abstract pins: missing {irq}, extra {}``
   fast model cut short                         ``FAIL: timing model fast: STA-0164``
   netlist with ``irq`` renamed ``irq_out``     ``FAIL: abstract pins: missing {irq_out}, extra {irq}``
   slow SPEF without its first net              ``FAIL: parasitics slow: 1 loaded nets unannotated, 0 partially annotated``
   GDS without the seal ring cell               ``FAIL: 0 instances of sealring, expected 1``
   slow model as the fast one                   ``fe_i[0] fe_clk hold r/f -7.712 -3.449 -4262.4 FAIL``
   ===========================================  =====================================================================

The run ended ``VIEW FAULTS PASS: every spoiled view was rejected``.

9. Order of the timing models
-----------------------------

``write_timing_model`` gathers the setup and hold margins of an input, and
the clock-to-output delays of an output, in a map keyed by the address of
each clock edge object (``ClockEdgeDelays`` in OpenSTA's
``MakeTimingModel``). It writes one timing group per entry, in the map's
order. A port that meets several clock edges, such as ``rst_n``,
``spi_cs_n`` or ``spi_mosi``, therefore gets its groups in the order in
which those edges lie in memory. The edges are made by ``create_clock``
when the views session reads the functional constraints, after the
extraction, and where they land depends on everything that the session
allocated before.

This was reproduced on the routed database ``9_edges.odb`` of commit
c95fddc, copied as ``10_final.odb`` into directories that hold ``flow/``
and ``constraints/`` and nothing else. ``flow/views.tcl`` was run there,
before and after the change below, with the command line of ``make
views`` at one to four threads. The change leaves the written model as it
was and sorts a copy of it, so Table 8 gives the model as written. The
order changed with the length of the working directory's absolute path,
between 47 and 48 characters with one thread, and with the thread count,
as Table 8 shows for the slow model (path length in characters). Every
file in the table holds the same 552 lines, and a session run again with
the same path length and thread count wrote the same order.

.. table:: Table 8  Slow model of one database from different sessions

   ========  =======  =========================================  ===============
   Path      Threads  Timing groups of ``rst_n`` as written      SHA-256
   ========  =======  =========================================  ===============
   35 to 47  1        spi_sck fall, spi_sck rise, clk, fe_clk    ``86a8b2fc...``
   48 to 94  1        clk, fe_clk, spi_sck fall, spi_sck rise    ``e1b4bb05...``
   31, 38    2        spi_sck rise, spi_sck fall, clk, fe_clk    ``4cde50b7...``
   31, 38    3 or 4   spi_sck fall, spi_sck rise, clk, fe_clk    ``86a8b2fc...``
   95        2 or 4   clk, fe_clk, spi_sck fall, spi_sck rise    ``e1b4bb05...``
   ========  =======  =========================================  ===============

The groups follow the addresses. A session that printed the edges of its
path ends (``PathEnd target_clk_edge``) before writing gave, in rising
address order::

   0x559e11b075b0  spi_sck fall
   0x559e11b2c800  spi_sck rise
   0x559e14e45a00  clk rise
   0x559e14e45cc0  fe_clk rise

and its model held the groups of ``rst_n`` in that order. The probe moves
the layout itself. Any added command in the script, another script name
or a missing ``-exit`` changed the order, and the addresses could be read
only in sessions that wrote the first order of Table 8. Which allocation
the path length changes was not found. The paths of the two clones of
section 8 were not recorded, so which of these differences split their
models is not known.

Reading the inputs under fixed relative paths does not remove the cause,
because the session already reads relative paths and the order changed
with the thread count as well. ``flow/views.tcl`` now writes the model to
``build/burnet_acq/views_CORNER_unsorted.lib``, and
``flow/sort_timing_model.tcl`` writes the view with the timing groups of
every pin in order of related pin, timing type and timing sense, and
then of the whole group's text. No two groups of one pin share the first
three in the models of this design. The
script then reads both files back and checks that they hold the same
lines, the same timing groups under each pin and every other line in its
place, and that the view is in order. The session stops with
``FLW-0064`` when the check fails, and leaves no model. Sorting and the
check take less than 0.1 s. The session took 28 to 32 s a corner at four
threads.

Table 9 gives the models of two directories, 31 and 95 characters long,
at four threads, before and after the sort. For the slow model at 38 and
54 characters with one thread, and at 38 characters with two, the former
script wrote the same sums as the unsorted models of Table 8.

.. table:: Table 9  Timing models of two directories (SHA-256)

   ======  ==================  ==================  =======================
   Corner  Unsorted, 31 chars  Unsorted, 95 chars  Sorted, both
   ======  ==================  ==================  =======================
   slow    ``86a8b2fc...``     ``e1b4bb05...``     ``d13f939c45d8369d...``
   typ     ``057d0577...``     ``4c1be8e9...``     ``50f87bbbaea03eee...``
   fast    ``d7514c47...``     ``2e908199...``     ``40769bd40176d696...``
   ======  ==================  ==================  =======================

The SPEF files and the abstract of the two directories were equal as
well. The sorted models of the shorter directory were held to the chip's
own port timing on the same database, as in section 3, and each corner
ended ``41 arcs, tolerance 20 ps, 0 failing``.

The check was run on the hand-written model
``tests/cases/timing_model_unsorted.lib``. It holds the route-10 slow
arcs of ``rst_n``, ``spi_cs_n`` and ``spi_mosi`` (Table 4), the first two
in the first order of Table 8 and the setup group of ``spi_mosi`` ahead
of its hold group. Sorted, it passed, and a second sort gave the same
bytes. Each spoiled input of Table 10 was rejected.

.. table:: Table 10  Spoiled inputs of the sort and its check

   =============================================  ===================================================================
   Input                                          Line of the check
   =============================================  ===================================================================
   sorted model with one setup value changed      ``FAIL: ... does not hold the same lines as ...``
   ``clk`` group of ``rst_n`` under ``spi_cs_n``  ``FAIL: ... does not hold the timing groups of ... in``
                                                  ``/library (burnet_acq_slow)/cell ("burnet_acq")/pin("rst_n")``
   unsorted model given as the sorted one         ``FAIL: tests/cases/timing_model_unsorted.lib is not in key order``
   model cut by its last three lines              ``FAIL: group opened at line 112 is not closed``
   views session whose sort repeats groups        ``[ERROR FLW-0064] timing model of slow not sorted: FAIL: ...``
                                                  ``does not hold the same lines as ...``
   =============================================  ===================================================================

The following were not checked:

- The database was the routed stage before the ECO stages, not a final
  database, and ``make views``, ``make views-check`` and ``make
  views-faults`` were not run. Its models are no hand-off figures.
- Eight threads, the flow's default, were not run. The sort does not
  depend on the thread count, but the unsorted order at eight threads was
  not seen.
- The sort orders timing groups only. Pins, bus types and table templates
  stay in the writer's order, which follows the database's port order
  and was the same in every session. A template is named by the first
  arc that uses it, so a design whose outputs had different driver
  templates could renumber them between sessions, and the check would not
  see it. This design has one template.
- The script relies on the writer's layout of one opening or closing
  brace a line, and stops on any other.


10. Views of route-18 (release 1.2)
-----------------------------------

``make signoff`` built the views of route-18's final database in the
release clone ``/work/rel12`` at eight threads, and ``make views-check``
read every view back: the GDS with its seal ring and fill, the abstract,
the netlist, the parasitics of each corner (520 unloaded drivers and 22
port-to-pad drivers unannotated at fast, no loaded net) and the
constraints of each mode, and held each corner's model to the chip's own
port timing with ``41 arcs, tolerance 20 ps, 0 failing``. ``make
views-faults`` rejected each of its spoiled views and ended ``VIEW FAULTS
PASS: every spoiled view was rejected``.

The same database and GDS, copied into a second clone whose path has 39
characters against 10, went through ``flow/views.tcl`` at four threads,
one corner a session. Table 11 gives the models. Their unsorted files
differ, as in section 9, and the sorted views of the two clones are equal
byte for byte, as are the three SPEF files.

.. table:: Table 11  Timing models of route-18 from two clones (SHA-256)

   ======  ========================  ========================  =======================
   Corner  Unsorted, 10 chars, 8 th  Unsorted, 39 chars, 4 th  Sorted, both
   ======  ========================  ========================  =======================
   slow    ``105a2ca9...``           ``f1882042...``           ``1a9701a587c3a927...``
   typ     ``620733d4...``           ``4a0f2b98...``           ``9a8c8d3e38c3044d...``
   fast    ``21d3479d...``           ``d0f5e9e8...``           ``7ed8c93ee48b1cb9...``
   ======  ========================  ========================  =======================

This settles the order of the arcs that the views record of route-10
(section 8) found different between two clones. The abstract of the
second clone was not compared.
