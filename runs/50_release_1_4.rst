Run 50: release 1.4, event intake and page installs
===================================================

Run 50 mends five faults of release 1.3's event intake and page installs,
adds a test for each to the testbench, mends the faults that a review of the
changed plan and the page-map clock check found, and lays the RTL out once as
release 1.4, through the flow and its clock and gate stages as in run 48. The
RTL in ``rtl/`` is now release 1.4's. Each new test phase fails on release
1.3's RTL and passes on release 1.4's, in Verilator and in the four-state
simulator, unless the table says otherwise, and every other run passes in
both.

Causes and mends
----------------

The story of each change is in its commit. In short:

================================ ==================================================== ====================================================
Fault                            Cause                                                Mend
================================ ==================================================== ====================================================
1. The FIFO stops for good after a downstream skip entry was armed only while the     each skip entry counts with the events given, so a
   an errored walked completion  events given equalled the places used, and a skip    walk several events short arms one skip entry after
   with upstream events behind   entry raised only the second, so a walk two or more  another and its reservation closes
                                 events short never closed its reservation
2. A walked list loses events    the walk's events wait behind the upstream horizon   the downstream queue of wide events has 9 places,
   behind an older upstream      for about 5 cycles while an upstream TLP that        derived in the specification from the cases that
   request, the FIFO nearly      started earlier is looked up, and the queue had 4    wait longest (run in the fetch run)
   empty                         places
3. Device reads to different     a request that missed the one-entry cache took a     a page cache of eight entries in flops answers
   pages faster than one a cycle map read, one per cycle, behind a queue of 16        reads of up to eight pages in turn two per cycle
   lost at the lookup queue
4. The core stops retiring       the map writer took two synchronized round trips     pages are prepared in two core cycles into a buffer
   events while page installs    of the write handshake per page (about 20 ns), and   of 8, and up to eight writes go to the map under one
   wait; full-rate traffic       the dispatch holds a list's events while the         request and grant, which holds back lookups into
   overflows the FIFO            install queue is short of room                       the batch's sets
5. A gap record can carry the    the drop timestamp defaulted to port 0's event,      each gap keeps the oldest timestamp of the events it
   timestamp of an invalid port  valid or not, a drop in the merge gave none, and     counts, from flags of the drops of each cycle
                                 the gap's timestamp and count could part
================================ ==================================================== ====================================================

The review of the changed plan (``doc/design_review.rst``, H1 to H13) and
the page-map collision check found more:

* The writer raised a new request one core cycle after dropping the last, so
  after a link or core reset the link side could miss the low pulse, or grant
  the old batch late, and the next batch's writes could meet lookups into its
  sets (H3, H4). The writer now raises a request only after its request has
  been low for 8 core cycles and it sees the grant low.
* A batch that wrapped past the buffer's last place left its wrapped entries
  out of the held sets, because the distance from the buffer's head was taken
  in 4 bits. The collision check bound into the page map caught it in the
  reset_link run (``page-map set 33 read at 38537.922 ns while the core writes
  it``). The distance is now taken modulo 8.
* The downstream queue's derivation missed cases (H2). Each was run: a short
  list completion ahead of the walk and a write of three or four completion
  entries that ends before its lookup need a ninth place, while a split header
  and writes over several beats add nothing.

The batch hold itself (H1) stays: a lookup into a set that a batch holds stops
the lookup queue for up to about 18 ns, which the specification lists under
Limitations as an estimate. No test covers it.

Tests
-----

================================================== ========== ====================================================================
Phase                                              Run        On release 1.3
================================================== ========== ====================================================================
``errored_walk_behind`` (16, 8 and 4 entries with  errors     ``6 expected records did not come within 20000 ns`` (Verilator, with
an errored last beat, writes behind)                          the next phase left out, since that one stops the run first)
``stream_after_stall`` (800 writes, ``trc_ready``  errors     ``model: gap 1 ... names no event of the stream at offset -4``
low for 400 ns)                                               (both simulators)
``lists_behind_upstream`` (31-entry list one cycle fetch      ``record 225 differs from the model`` (a gap where a completion record
after upstream writes, reads and a 0.75 per ns                was due; ``EVENTS_DROPPED`` +3 in each of the first four cases,
stream)                                                       ``MAP_USED`` 33 against 45), both simulators
``lists_behind_late_upstream`` (14 cases of the    fetch      ``EVENTS_DROPPED reads 1, the model gives 0`` with the queue of 8
review's derivation)                                          (run 50's first mend); the split-header, last-beat and multi-beat
                                                              cases pass on both and stand as guards
``pages_in_turn`` (128 reads of eight pages in     burst      ``LOOKUP_DROPS reads 41, the model gives 28`` (13 lost in the phase),
turn at five per four beats)                                  both simulators
``list_in_stream`` (31 and 64 entries in a 0.75    map        ``98 events dropped at the FIFO and 14 lost at the lookup queue``
per ns stream)                                                (Verilator; 100 and 14 in the four-state simulator); 261 and 344
                                                              with 64 entries
``cached_pages_rewritten`` (a cached page's set    burst      written for a surviving mutant of the page cache: the mutant gives
written by an install and a clean)                            ``CACHE_HITS moved by 1 over a read of a cached page after an
                                                              install into its set, the model gives 0``
link resets across an install's batches (51        reset_link passes on release 1.3 and on run 50's first mend; the collision
rounds)                                                       check bound into the page map catches the wrap fault in this run
================================================== ========== ====================================================================

On release 1.3 the burst run stops first at its check of cache hits over
spaced requests, because the model now keeps eight pages (``CACHE_HITS moved
by 7 over spaced requests, the model gives 8``); the line above comes with the
run's other failures allowed.

A scratch copy of the page map whose cache drops entries by a wrong set (the
sign-off's surviving mutant 21 of the first draw, ``nct_pkg`` line 179 in the
logic of the cache's valid bits) fails only the new burst phase, in both
simulators. With it the all draw is caught at 26 of 30.

Steps
-----

1. Mends and tests on branches, merged into the working copy with every run
   passing in both simulators (commits ``3c59200`` to ``920fd56``), then the
   review of the changed plan and its mends (``4c72815`` to ``b543336``).
2. The layout, ``make final-gates gates-synth NUM_CORES=4`` in the working
   copy (14.1 minutes), views and pictures (``563bc12``), and the project's
   checks on it.
3. ``make signoff-record SIGNOFF_CORES=12`` in the working copy (91.0
   minutes), which wrote the layout's figures into ``runs/signoff.csv``. It
   ran with a copy of the testbench whose page-map check instance was taken
   out, because that instance named the design's hierarchy, which the flat
   netlists lack; its bench, coverage, mutants, gatesim and faults checks
   therefore failed on the reset_link run and are not taken from it. The
   final testbench (``b543336``) then renewed the bench figures with
   ``--only lock,design,bench,coverage,mutants --record``: every check
   passed, mutants 26 of 30 and 17 of 20.
4. The release run: a clean clone of ``43240ff`` beside the locked limits,
   with ``build/`` a link to an empty folder and an empty HOME, ``make
   final-gates gates-synth NUM_CORES=4`` and then ``make signoff
   SIGNOFF_CORES=12 NUM_CORES=4``.
5. ``tests/run_periods.sh --jobs 6`` in the working copy for the
   specification's full-rate table.

Figures
-------

=================================== ================ ================
Figure                              Release 1.3      Release 1.4
                                    (run 49)         (run 50)
=================================== ================ ================
Setup, worst (func and capture, SS) +46.8 ps         +38.3 ps
Setup, func at FF                   +353.6 ps        +351.9 ps
Hold, worst (FF, every mode)        +1.1 ps          +4.1 ps
Hold at SS, func                    +17.7 ps         +19.3 ps
Shift insertion at SS / FF          344.1 / 236.3    348.3 / 239.0
Power on the workload at SS         59.05 mW         60.11 mW
Static IR drop, VDD / VSS           5.33 / 3.93 mV   3.45 / 3.45 mV
Cells after synthesis (sign-off)    116,411          127,142
Logic cells, routed                 136,804          151,929
SLVT share                          1.82%            3.76%
Utilization (logic and taps)        48.77%           49.50%
Die                                 53,802 um2       57,607 um2
``bench_fullrate_drops``            253              255
Mutants caught, all / control       26/30, 18/20     26/30, 17/20
=================================== ================ ================

The worst setup path at SS runs inside the event merge, from the upstream
reservation's place count to the FIFO's allocation pointer
(``up_reserve_used`` to ``allocated``). The worst hold path at FF ends at the
event FIFO's write data. The clock report passes every mode and corner (func
at SS: link 280.0, core 313.9, APB 213.0 ps; capture APB 326.8 ps; shift
348.3 ps).

Writer rate and core hold. The map writer's per-page figures of the first
mend (2.5 core cycles a page, and the core's hold for lists of 31, 64 and 80
entries) came from a probe that is not in the tree, before the wait of 8
core cycles was added, and were removed from the documents. The
specification gives the rate as an estimate from the synchronizers' depths
(about 3.4 ns a page) and the map run checks lists of 31 and 64 entries in a
stream of 0.75 events per ns.

Full rate (``tests/run_periods.sh`` on ``rtl/``): both simulators pass every
run at 1.176, 1.000, 1.010, 1.050, 1.100 and 1.200 ns and agree on the
figures; at 1.176 ns 254 dropped at the FIFO (first at event 836) and 2,811
lost at the lookup queue, none at 1.000 ns. The workload run fails its retire
measurement at 0.950 ns (949 per 1,000 cycles), as in runs 47 to 49.

Release run
-----------

The release run of ``43240ff``: the clean clone's flow gave the working
copy's final DEF (``a872e560...``) in 13.2 minutes. Then ``signoff run
signoff/iocaste_nct_repairs.toml -j 12 --release`` inside ``make signoff``:
**SIGNOFF FAIL**, 30 checks passed, ``goals`` failed on ``die_area_um2``
alone (57,607 um2 against 51,842), the item that ``signoff/pending`` lists and
that a run under ``--release`` does not accept; ``frozen``, ``antenna`` and
``levels`` were N/A. ``record`` passed (18 of 18 figures within 2%) and
``rebuilt`` passed on the committed views. Every project check inside ``make signoff`` passed: the clock report, the layout statistics, the unknown-state check with its planted faults, the OCC cases (60 of 60) and proofs, scan shift through 8 chains, the wrapper gate check (3 of 3 planted faults) and the page-map collision check (19,811 reads and 15,335 writes, the planted wrap fault caught). ``make signoff`` took 101.4 minutes and exited with the sign-off command's failure.

Check lines of the release run::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 55 s
    PASS  placement    4 of 4 items passed, 63 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  bench        18 of 18 items passed, 107 s
    PASS  design       14 of 14 items passed, 273 s
    PASS  coverage     3 of 3 items passed, 347 s
    PASS  crossings    16 of 16 items passed, 360 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  lvs          7 of 7 items passed, 634 s
    PASS  electrical   15 of 15 items passed, 1041 s
    PASS  parasitics   3 of 3 items passed, 1046 s
    PASS  slack        49 of 49 items passed, 1056 s
    PASS  corners      14 of 14 items passed, 1057 s
    PASS  rtl          7 of 7 items passed, 2372 s
    PASS  macros       15 of 15 items passed, 3439 s
    PASS  power        5 of 5 items passed, 3717 s
    PASS  exceptions   3 of 3 items passed, 4508 s
    PASS  clocks       21 of 21 items passed, 4508 s
    PASS  sdc          35 of 35 items passed, 4511 s
    PASS  ir           2 of 2 items passed, 4645 s
    PASS  drc          3 of 3 items passed, 4715 s
    PASS  constrained  26 of 26 items passed, 4722 s
    PASS  routing      6 of 6 items passed, 4914 s
    PASS  gatesim      24 of 24 items passed, 4985 s
    PASS  mutants      2 of 2 items passed, 4988 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        2 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 304 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL iocaste_nct_repairs (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

What was not done or stays open
-------------------------------

* The die is 11.1% over the outline goal (``signoff/pending``), so release
  1.4 is not signed off.
* The batch hold (H1) is stated, not mended or tested.
* The handshake's wait (H3, H4) was not seen failing on the old handshake,
  and no core-reset phase across a batch or the sweep was written.
* The downstream queue's depth rests on a sweep of cases. One mismatch (a gap
  where a completion record was due) in a measurement-only build with a queue
  of 16 was not followed up.
* Untested: a link reset or a disable while a FIFO reservation is open.
