Run 53: release 1.6, event intake, page installs and shift insertion
=====================================================================

Run 53 mends three faults of release 1.5 that lose data in front of a FIFO
with room, mends a stop of the block that a probe of the third found, and
lays the RTL out once as release 1.6, through the flow and its clock and gate
stages as in runs 50 and 51. Each new phase fails on release 1.5's RTL (or,
for the stop, on the RTL just before its mend) and passes on release 1.6's, in
Verilator and in the four-state simulator, and every other run passes in
both. The shift insertion miss of release 1.5 is not mended: more trials of
the clock tree found no change that lowers it, and the larger die of release
1.6 raises it.

Causes and mends
----------------

The story of each change is in its commit. In short:

================================== ====================================================== ======================================================
Fault                              Cause                                                  Mend
================================== ====================================================== ======================================================
1. Device reads to more than       a request that misses the page cache takes one map     the lookup queue has 50 places: the two head
   eight pages in turn faster than read a cycle and waited in a lookup queue of 16, so    registers and 48 places in two banks of 24, written
   one a cycle are lost            the excess of a faster run was lost                    and read once per cycle each; a run of 128 requests
                                                                                          (the FIFO's depth) fits at the link's peak of 1.565
                                                                                          a ns (specification, Units)
2. Upstream requests beside a      a walk takes the FIFO's one write a cycle, so the      the lookup queue of 50 holds them; doorbells behind a
   long list walk are lost         requests that arrive meanwhile wait in the upstream    full lookup queue wait in a queue of 48 (16 in flops
                                   queue and the lookup queue; doorbells behind a full    and an overflow ring of 32, ``nct_lnk_spill``), and
                                   lookup queue waited in a queue of 16                   the order queue has 71 places
3. A long PRP list holds the core  the install queue of 32 requests took about 30 of a    a place of the install queue holds one request or two
   and a stream below its rate     list's entries, the writer takes a page in two core    entries of one PRP event, so the 32 places take about
   overflows the FIFO              cycles, and the dispatch held every later event        62 entries and the hold is about 2.35 (n - 62) ns;
                                                                                          the writer's rate is not changed (see below)
4. A long list in the stream stops the dispatch's hold filled the FIFO, the room kept for   the grant waits only until such a read's compare is in
   the block (found by a probe of  a walk stopped upstream results, a lookup read         registers (the read stage keeps it one cycle after the
   fault 3, present in release     issued before the writer's batch stayed in the result  macro output), and a result read before a batch was
   1.5)                            stage, and the grant waited for it to leave            sampled fills no cache entry
================================== ====================================================== ======================================================

Fault 3 is mended only in part. Each page costs the writer a read and a write
of its tag word on the single-port context macro, which has no write mask, so
one page in two core cycles is the writer's rate for pages in any sets, and a
list's installs wait in the install queue meanwhile. A stream of 0.75 events
a ns now passes lists of up to 136 entries (108 before); lists of 144, 160 and
176 entries lose 1, 18 and 55 events at the FIFO, and a whole list page of 512
entries installs 422 of them (90 sets full), with 168 events dropped at the
FIFO and 361 requests lost at the lookup queue, after which the block goes on.
A plain install queue of 64 places took as many entries for about 21,000 more
cells and was not kept. The specification lists the bound under Limitations.

Fault 2's other case, a walk behind two or more writes of three or four
completion entries, found no stimulus that fails on release 1.5: such writes
take two beats and did not pile up in the lookup queue. It has no phase. The
deeper lookup queue also lets a walk wait behind more requests: a list of 93
entries behind 27 or 43 map reads loses 3 events at the downstream queue of
23, which a gap record counts (release 1.5 lost those reads at the lookup
queue instead). A downstream queue of 57 places took about 35,000 more cells
and missed the link clock in synthesis, so it stays at 23, and the
specification lists the case.

A finding of the layout: the equivalence check of the synthesized netlist
ended INCONCLUSIVE (exit 2, "no relation between the registers was found"),
because a lookup queue pointer at 48 to 63, which only a power-up leaves until
the first flush, read past the banks' 24 rows in the RTL. Such a read now
gives zero, and the check passes (EQUIVALENT, exit 0, in 2 minutes).

Tests
-----

Each phase below fails with the line shown on release 1.5's RTL under release
1.6's testbench (Verilator, ``+max_errors=50``), in both simulators, and
passes on release 1.6's.

============================================== ================================================================================
Phase                                          Failure on release 1.5
============================================== ================================================================================
burst, ``sixteen_pages_in_turn`` (1)           ``ERROR 64 reads of sixteen pages in turn at 5 per 4 beats: LOOKUP_DROPS +1,
                                               queue 1's READ_BYTES 32256 of 32768``; at 5 per 4 beats 128 reads lose 13, at 3
                                               per 2 beats 64 reads lose 8 and 128 lose 12; 128 reads at 25 per 16 beats lose
                                               none on release 1.5 (cache hits) and use 48 of the 50 places on release 1.6
fetch, ``list_beside_page_reads`` (2)          ``ERROR a 128-entry PRP list in two CplDs eight beats into 48 MRds to one page at
                                               five per four beats: LOOKUP_DROPS +5, queue 1's READ_BYTES 22016 of 24576``
fetch, ``doorbells_behind_full_lookup`` (2)    ``ERROR 40 doorbells at 0.8 a ns behind 16 MRds in the lookup queue: LOOKUP_DROPS
                                               +13, queue 1's READ_BYTES 40448 of 47104``; behind 43 requests LOOKUP_DROPS +35
                                               (56832 of 74752 bytes); release 1.6 uses 25 and 40 of the doorbell queue's 48
                                               places
map, ``list_in_stream(128)`` (3)               ``ERROR PRP list of 128 entries in a stream of 0.75 events a ns: 128 of 128
                                               entries installed, 4 events dropped at the FIFO and 20 lost at the lookup queue,
                                               the model gives none``
map, ``long_list_keeps_running`` (4)           on the RTL before its mend (``13059b7``): ``ERROR the core retired 959
                                               of the 1102 events written since the phase began`` (120 of 512 entries
                                               installed, 1,138 events dropped at the FIFO, 2,310 lost at the lookup queue);
                                               on release 1.5 the map run stops at fault 3's phase first
============================================== ================================================================================

The burst phase was a hand-run phase (``+pages_in_turn_16``) in release 1.5
and is now an ordinary one. An earlier burst phase that must overflow the
lookup queue at two requests a beat now sends 128 requests instead of 64, with
its bound tightened from the requests less 16 to the requests less 48. The map
run keeps a hand-run check of the 512-entry list for no loss
(``+list_512``), which fails, as the listed bound says.

Layout and sign-off
-------------------

``make final-gates gates-synth NUM_CORES=4`` built the layout from the RTL at
``431ce0c`` in 19 minutes. The floorplan script sized the core from the
netlist (A = 28,576 um2): a die of 526.99 x 132.84 um, 19 um wider than
release 1.5's at the same 52% starting utilization and 4:1 strip. After
detailed routing the flow's own estimate gives +28.2 ps of setup slack and
+5.25 ps of hold slack. A
first layout of the RTL before the read guard (``6ad3b84``, die 527.96 x
132.84 um) was stopped at its sign-off, once the equivalence check had failed
on it; its views were committed and then replaced.

After ``make views`` and ``make views-commit``, the whole sign-off with
``--record`` (``make signoff-record SIGNOFF_CORES=10``) gave:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 56 s
           fail cells: 1.5781e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned [open: ...]
   PASS  equiv        6 of 6 items passed, 592 s
   PASS  lvs          7 of 7 items passed, 1648 s
   PASS  slack        49 of 49 items passed, 4255 s
   PASS  drc          3 of 3 items passed, 9460 s
   PASS  power        5 of 5 items passed, 9499 s
   FAIL  gatesim      21 of 24 items passed, 9710 s
           fail final/test=burst: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
           fail final/test=random,seed=1: fails from seed2, seed3, ones: not run, since test=burst.seed1 had timed out
           fail final/test=random,seed=2: fails from seed1, seed2, seed3, ones: not run, since test=burst.seed1 had timed out
   OPEN  mutants      1 of 2 items passed, 9818 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent) [open: ...]
   PASS  ir           2 of 2 items passed, 9867 s
   PASS  clocks       21 of 21 items passed, 10207 s
   PASS  routing      6 of 6 items passed, 10255 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 70005 (at most 51842) [open: ...]
   PASS  faults       11 of 11 items passed, 357 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL iocaste_nct_repairs (not signed off): 26 passed; failed: gatesim; open: mutants, size, goals; not applicable: frozen, antenna, levels, record

Every other check that had reported by then passed (lock, rebuilt, placement,
structure, bench 18 of 18, grid, design, coverage, crossings, electrical,
parasitics, corners, rtl, macros, exceptions, sdc). The gate-level
simulation of the burst run reached no verdict within the check's 20 minutes
(with ``patience = 2``), so the two random runs were not simulated at gate
level. The machine ran the CI checks of ``5c6e688`` beside it for the last 40
minutes; in run 51 the same check passed 24 of 24 with a burst run without
release 1.6's longer phases. It was not run again, and it stays a failed item
of this run. The mutants' all draw of the patched copy leaves 2, 4, 5, 21, 25
(``nct_latency_hist``) and 29 (``nct_clk_select``, an OCC select that only
the OCC cases catch), the same kinds as in the CI's draw of ``rtl/``.

================================ ================= =================
Figure                           Release 1.5 (52)  Run 53
================================ ================= =================
Setup, func SS                   +76.5 ps          +19.9 ps
Hold, FF                         +5.2 ps           +4.4 ps
Shift insertion, SS              364.0 ps          373.2 ps (over)
Func insertion, link SS          292.3 ps          303.7 ps
Power, workload SS               62.43 mW          62.69 mW
IR drop, static VDD / VSS        4.66 / 3.51 mV    4.62 / 4.06 mV
Synthesized cells (size check)   150,240           157,807
Routed logic cells               181,780           189,821
SLVT share                       6.74%             3.66%
Die                              65,162 um2        70,005 um2
Full-rate drops (patched copy)   251               253
Full-rate drops (``rtl/``)       253               254
Congestion markers, global route 22                45
================================ ================= =================

The project's checks on run 53's layout: the clock report fails on shift
insertion alone (373.2 ps at SS, skew 49.1 ps; every other group passes), and
the layout statistics (3.66% SLVT of 189,821 logic cells, 51.33% routed
utilization), the unknown-state check with its two faults, the OCC cases (60
of 60 in both simulators on the patched RTL and on both OCC cones of the
routed netlist, the planted extra pulse caught), the OCC proofs and their
fault, scan shift through the 8 chains of the routed netlist (32,975 cycles),
the wrapper gate check (12 of 12 runs, 3 of 3 faults) and the page-map
collision check (12 of 12 runs, 106,910 way reads and 18,930 word writes; the
planted wrap fault caught in the reset_link and burst runs) passed. The
equivalence checks of the synthesized and placed netlists pass (2 minutes and
163 s in the CI of ``431ce0c``).

``tests/run_periods.sh`` on release 1.6's RTL passes every run in both
simulators at ``cor_clk`` periods of 1.000 to 1.200 ns, with the same log line
for line in both, and fails the workload run at 0.950 ns as before (949 per
1,000 cycles). The first pass of it found every pair of logs different: the
four-state simulator warned of three ``foreach`` loops whose set was already
bound, which ``5c6e688`` writes as plain loops.

Shift insertion trials
----------------------

Release 1.5's layout missed the shift insertion limit by 14 ps, and run 52's
trials on the routed shift path and on three settings of the tree builder
lowered nothing. Run 53 tried the clock tree stage further, with ``make
trial-cts`` (``flow/trials/cts_options.tcl``), which builds the trees from a
placement and reports the link domain's arrivals in func by the placement
estimates (a measure of its own, 302.7 ps for release 1.5's latest link pin,
against the tree builder's 287.6 ps). On release 1.5's placement (run 51):

=============================================== ============ =========
Change                                          Latest, link Change
=============================================== ============ =========
SLVT clock gates (``ICGx4`` SLVT) in place of   303.3 ps     +0.6 ps
LVT
Sink clusters of 32 pins within 40 um           306.6 ps     +3.9 ps
``BUFx16f`` as the tree's buffer                303.6 ps     +0.9 ps
The tree builder's own option to ignore the     311.0 ps     +8.3 ps
data paths (``tools/README.rst``)
Every link clock gate raised one level, onto    361.6 ps     +58.9 ps
the input net of the buffer that drove it
=============================================== ============ =========

On a placement of release 1.6's queues before the page-map grant mend (the
first layout of this run), the link domain's latest pin came at 319.8 ps, 17.1
ps later than on release 1.5's, with about 24,700 link clock pins against
20,400. Gates that drive their registers alone, the leaf buffers below 130 of
the 1,382 link clock gates taken out (those with at most 24 registers) and
each sized to ``ICGx8DC``, made it 338.7 ps (+18.9 ps).

The latest shift path of release 1.5 passes ten cells: the ``scan_clk`` pin
buffer, a branch repeater, the OCC's mux, the tree's root, three levels of
the tree, a leaf buffer, a clock gate and the leaf buffer below it. Wire
delay is small on it (12 to 18 ps for each stretch of 113 to 150 um on M6),
and the cells take 20 to 38 ps each. Raising the gates loaded the upper
levels with some 1,000 more pins, and gates that drive their registers alone
are slower than a gate and a leaf buffer. The tree's depth, which some 24,700
link pins and the balance of gated against ungated branches set, is what
limits it, not its span. By that reading, moving the OCC along the region
would not lower it either, since ``scan_clk`` would cross as far before the
tree begins; that was not tried. The miss stays listed.

What was not run
----------------

No release run from a clean clone was made for release 1.6, so runs/signoff.csv
holds run 53's figures and ``make signoff`` under ``--release`` has not been
run on them. The gate-level simulation of the burst run and of the
two random runs is not verified for release 1.6 (above). The walk behind
multi-entry completion writes has no phase. The sign-off took 185 minutes at
10 threads and ran at ``93ba435``; the testbench's loops were rewritten at
``5c6e688`` while it ran, with no change of what they do, and the CI of
``5c6e688`` (clean clone, empty HOME) passed 20 of 20 steps.
