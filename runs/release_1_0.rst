.. ------------------------------------------------------------------
.. release_1_0.rst    Release bars and reproducible GDS of release 1.0
.. ------------------------------------------------------------------

Release 1.0: reproducible GDS and release bars
==============================================

Release 1.0 is route-14 (record *Clean rebuild: route-14*). Its final
stage wrote the time of writing into the GDS, in the BGNLIB record and in
every BGNSTR record, so that no rebuild of the release commit could give
the GDS sum that the chain hand-off's header names. Commit 709e66a writes
the GDS without it, and the release bars then ran on the rebuilt final
stage as the one target ``make signoff SIGNOFF_FLAGS=--release``.

1. GDS without the write time
-----------------------------

The last writer of ``final.gds`` is KLayout in ``flow/fill_gds.py``. It now
writes with ``gds2_write_timestamps`` off, which leaves both time fields of
BGNLIB and BGNSTR at zero, and the script then sets those 460 records to
one fixed date, 2026-12-21 00:00:00. The script refuses a GDS whose date
records are not zero, so it cannot stamp a file that some other writer
dated. On a small test layout it dated both records, and on the same
file a second time it stopped with ``record 0x0102 at byte 6 is not an
undated date record``.

The final stage was built twice from route-14's ``9_eco_clock.odb``, at the
same time and at eight threads: by ``make final`` in the route-14 build
(clone of commit 3e7a229, in which only the final stage's inputs had
changed) and by ``flow/finish.tcl`` alone in a second clone of commit
709e66a. Each took 20.5 minutes. Table 1 gives the sums.

.. table:: Table 1  SHA-256 of the two final-stage builds

   ================  ==================================================================  =========
   File              SHA-256                                                             Same
   ================  ==================================================================  =========
   ``10_final.odb``  ``e8f40f08fdc283bbc4094c170818bec06242ce8a3662eae5941b335c36011269``  yes
   ``final.gds``     ``ca9c169fcb724eb702a843c5a47624008d1b22ea57863ab481482d405d1198e4``  yes
   ``final.v``       ``95d70fde7ea9fc8ffe6a82a6394d3e7e434254109d2428a45720b9a08f0ff0a7``  yes
   ``final.def``     ``c2eecf7bd02df6642a1f66ec9d6b8ccfe2df63b5f35ccd3895946a701fb400e5``  yes
   ================  ==================================================================  =========

The database and the netlist equal route-14's. The GDS differs from
route-14's (``8ef0939a...``) only in its date records. The chain hand-off
written by the same recipe names the three new sums in its header::

   # database  build/burnet_acq/10_final.odb    sha256 e8f40f08fdc283bbc4094c170818bec06242ce8a3662eae5941b335c36011269
   # gds       build/burnet_acq/final.gds       sha256 ca9c169fcb724eb702a843c5a47624008d1b22ea57863ab481482d405d1198e4
   # netlist   build/burnet_acq/final.v         sha256 95d70fde7ea9fc8ffe6a82a6394d3e7e434254109d2428a45720b9a08f0ff0a7

The views and their spoiled cases are described in the record *Hand-off views of route-10*,
section 8.

2. Release bars
---------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in the route-14
build at commit 3e7a229 from 20:17 to 21:19 (62 minutes). The commits
after 709e66a add the power breakdown and the power estimate (scripts,
make targets and records) and change no flow input, so the run's inputs
are those of commit 709e66a. The sign-off command took about 40 minutes,
DRC the longest at 2,410 s, and ended::

   PASS  record       24 of 24 items passed, 0 s
   figures: ... power_mw=93.571 period_ns=7.1428 setup_slack_ns=0.003059 hold_slack_ns=0.06408 ...
   SIGNOFF PASS burnet_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run's report names the database, GDS and netlist of Table 1 among its
inputs. The record check held every main figure within 2% of
``runs/signoff.csv``, which the recorded run of route-14 wrote. Not
applicable were ``frozen`` (the configuration freezes nothing),
``rebuilt`` (no committed view is listed), ``levels`` (no hardened block)
and ``faults`` (no fault is listed for the run). Every own check of the
target passed, as Table 2 shows, with the figures of route-14.

.. table:: Table 2  Own checks of the release run

   ============================  =======  ======================================================
   Check                         Verdict  Figure
   ============================  =======  ======================================================
   IR statement                  pass     VDD 1.494%, VSS 0.981%, at 1.25 times 1.868% and 1.226%
   four-state, three netlists    pass     33 items each (RTL, synthesized, final)
   clock tree                    pass     insertion 3.210 ns, skew 0.419 ns at slow
   scan shift                    pass     23 items, 206 s
   BIST faults, RTL and final    pass     7 items each
   shift power                   pass     35.91 mW against 93.57 mW
   floorplan                     pass     15 items
   hand-off views                pass     41 arcs at each corner within 20 ps
   ============================  =======  ======================================================

3. What was not run
-------------------

The stages before the final stage were not rebuilt for this run. That a
fresh clone builds by make to the same database rests on route-14 itself
and on route-14's equal placement databases with route-12's. ``make
views-faults`` ran after the release run on its views and rejected all six
spoiled views (record *Hand-off views of route-10*, section 8). The
timing models of two clones differ in the order of their arcs, so a
rebuilt slow or fast model need not have the same sum.
