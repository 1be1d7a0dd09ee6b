Run 51: release 1.5, event intake and page installs continued
=============================================================

Run 51 mends four faults of release 1.4's event intake and page installs,
adds a test phase for each, lists a fifth as a limit of the memory plan, and
lays the RTL out once as release 1.5, through the flow and its clock and gate
stages as in run 50. Each new phase fails on release 1.4's RTL and passes on
release 1.5's, in Verilator and in the four-state simulator, and every other
run passes in both.

Causes and mends
----------------

The story of each change is in its commit. In short:

================================== ====================================================== ======================================================
Fault                              Cause                                                  Mend
================================== ====================================================== ======================================================
1. A link reset or a disable that  a reserved place counts as used once its event is      the output register notes whether its place is the
   cuts a reservation publishes an loaded into the output register, a cycle before the     first one open; a flush that holds such a place moves
   entry never written             write, and a flush set the allocation to the first     the allocation back to it and publishes nothing in
                                   open place, so that place was published unwritten      that cycle (downstream, upstream and skip entries)
2. A walk's events are dropped     a walk waits for every upstream request older than     the downstream queue of wide events has 23 places,
   behind a backed-up lookup       its completion's first beat, and behind a full         derived for a walk behind a full lookup queue of
   queue, the FIFO nearly empty    lookup queue that wait is about 18 cycles, against     requests that each take a map read (specification,
                                   the 5 from which the 9 places were derived             Units)
3. Device reads to more than       one map read of four ways per ``lnk_clk`` cycle        not mended: the memory plan fixes the single read
   eight pages in turn faster than behind a lookup queue of 16                            port; listed under Limitations, with a phase that
   one a cycle are lost                                                                   runs by hand (``+pages_in_turn_16``) and fails
4. A batch of map writes stops     a batch held back every lookup into its sets until     a batch passes the ways it writes with each set; the
   the lookup queue                the grant fell, and the queue issues in order          link side reads only the other ways of a held set
                                                                                          (a read enable per way macro) and sees the written
                                                                                          ways as empty, so no lookup waits
5. A long PRP list holds the core  the writer took about 3.4 ns a page, set by the        batches and the write buffer of 16, an install queue
   and full-rate traffic           handshake of its batches of 8, and the install queue   of 32 and a room flag that keeps room for one event
   overflows the FIFO              of 16 filled to about 12                               after a cycle in which it was clear: the writer runs
                                                                                          at its preparation floor of 2.35 ns a page, and a
                                                                                          list of n entries holds the core about 2.35 (n - 30)
                                                                                          ns
================================== ====================================================== ======================================================

Fault 3 is not mended. One lookup reads all four ways of a set, and each way
is a register file with one read port, so the link side answers at most one
request a cycle that the page cache does not hold. The link carries up to
1.57 MRds a ns in one direction, so a long enough stream of requests to more
pages in turn than the cache holds fills any queue in front of the lookup,
whatever its depth, while the FIFO, which the core drains at 0.85 events a
ns, still has room. The memory plan fixes the macros and their ports, and the
specification lists the case under Limitations. Its phase stays in the burst
run, started only by hand.

Tests
-----

Each phase below fails on release 1.4's RTL with the line shown, in both
simulators, and passes on release 1.5's.

================================= ================================================================================
Phase                             Failure on release 1.4
================================= ================================================================================
reset_link, cuts of a reservation ``[91515.1 ns] ERROR record 558 differs from the model: expected
(1)                               1000005d000101410001003000000003, received 2800e00c000101000001002000000000``
                                  (a disable in walk cycle 15; the record is the content of a filler entry)
fetch, ``list_behind_queued_reads`` ``[106865.1 ns] ERROR EVENTS_DROPPED reads 6 (00000006), the model gives 0``
(2)                               (40 of the 64 entries installed)
fetch, ``lists_behind_full_lookup`` ``[107135.1 ns] ERROR EVENTS_DROPPED reads 15 (0000000f), the model gives 0``
(2, worst case)                   (with 20 places 3 dropped, with 22 one, with 23 none)
burst, ``reads_during_installs``  ``ERROR reads during the installs of a list of 31 entries, its completion -8
(4)                               cycles from the first read: LOOKUP_DROPS +18, EVENTS_DROPPED +0, queue 1's
                                  READ_BYTES 171520 of 179200``
map, ``list_in_stream(96)`` (5)   ``ERROR PRP list of 96 entries in a stream of 0.75 events a ns: 96 of 96 entries
                                  installed, 19 events dropped at the FIFO and 24 lost at the lookup queue, the
                                  model gives none``
burst, ``sixteen_pages_in_turn``  ``ERROR 128 reads of sixteen pages in turn at five per four beats: LOOKUP_DROPS
(3, by hand)                      +13, queue 1's READ_BYTES 58880 of 65536``, on release 1.4 and on release 1.5
================================= ================================================================================

The reset_link phase fills the FIFO with 136 completion entries that match no
command before each trial, so an entry published unwritten gives a record
that the model does not expect. The walk half cuts the link or the enable in
each of 28 cycles of a 16-entry submission-entry walk, the write half in each
of 12 cycles of a 16-entry completion write. On release 1.4 exactly the
trials with a reserved place in the output register fail: walk cycles 15, 17
to 39 (13 of 28) and write cycles 15 and 16.

The burst phase of fault 4 runs a control round (every eighth read to pages
nobody installs) and rounds with the list completion at -8, 16, 48, 104 and
152 cycles from the first read, and with two lists of 15 entries at 0 and 80.
On release 1.4 they lose 18, 12, 2, 7, 10 and 17 reads at the lookup queue;
on release 1.5 none, and queue 1 counts all 179,200 bytes in each.

With the batch mask alone (fault 4's commit), the -8 round lost no read but
dropped one event at the FIFO, from the core hold of fault 5; both mends are
needed for every round.

Writing the map run's phase found a defect of the testbench: Verilator
compiled a do-while loop that reads a ``ref`` queue (``page_in_new_set``) so
that only set 0 was avoided, and the long lists of the map run shared sets in
Verilator alone. It is rewritten, and both simulators now run the intended
stimulus.

Layout and sign-off
-------------------

``make final-gates gates-synth NUM_CORES=4`` built the layout from the RTL at
``af79cff`` in 16.4 minutes, and a clean clone with an empty HOME built the
same final DEF (md5 2687c07e...) in 15.3 minutes. The floorplan script sized
the core from the netlist (A = 26,069 um2): a die of 508.09 x 128.25 um. The
whole sign-off with ``--record`` (``make signoff-record SIGNOFF_CORES=10``,
after ``make views``) gave SIGNOFF FAIL:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 60 s
           fail cells: 1.5024e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  slack        49 of 49 items passed, 1740 s
   PASS  clocks       21 of 21 items passed, 6937 s
   PASS  gatesim      24 of 24 items passed, 7625 s
   FAIL  mutants      1 of 2 items passed, 7913 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL iocaste_nct_repairs (not signed off): 26 passed; failed: mutants, size, rebuilt; open: goals

``rebuilt`` failed because the views were copied into ``views/`` after the
run had read them; the source checks again (``--only
lock,design,bench,coverage,mutants,rebuilt,size --record``), after the burst
phase ``reads_beside_batches`` was added for the new survivor 3 (the batch
mask's set compare in ``nct_page_map``), gave rebuilt 3 of 3, bench 18 of 18,
coverage 98.8% of lines and 97.0% of branches, and mutants 26 of 30 and 16 of
20. Survivor 4 (``nct_lnk_events``, line 331) cannot change what the design
does: no event on downstream ports 2 and 3 has kind bit 2 set while its other
bits match a doorbell. The new phase catches survivor 3 only when a read
waits in the head register while the batch holding buffer place 0 is open,
and the same inversion of bits 0 or 6 there is not caught.

================================ ================= =================
Figure                           Release 1.4 (50)  Run 51
================================ ================= =================
Setup, func SS                   +38.3 ps          +76.5 ps
Hold, FF                         +4.1 ps           +5.2 ps
Shift insertion, SS              348.3 ps          364.0 ps (over)
Power, workload SS               60.11 mW          62.43 mW
IR drop, static                  3.45 mV           4.66 mV
Synthesized cells (size check)   127,142           150,240
Routed logic cells               151,929           181,780
Die                              57,607 um2        65,162 um2
Full-rate drops (patched copy)   255               251
================================ ================= =================

The clock report misses the shift insertion limit: 364.0 ps at SS. The latest
shift path runs from the west ``scan_clk`` pin through the trunk and a branch
buffer at x = 150 um to the link OCC's output mux at x = 299 um (132.5 ps at
its output, with 66 ps of slew at its input), then down the link tree and a
clock gate to a flop of the event merge (231.5 ps more). The shift clock
stage was built for release 1.4's narrower die and was not reworked, so no
release run was made.

After the record run, the project's checks were started with
``NUM_CORES=2``. The flow's stages fingerprint the thread count, so they began
to rebuild the layout at 2 threads, and were stopped. The project's checks on
the layout (unknown-state check, OCC cases and proofs, scan shift, OCC
equivalence) were therefore not run on run 51's layout. The gate check (12 of
12) and the collision check (12 of 12, 83,006 way reads and 16,429 word
writes, planted wrap fault caught) ran on release 1.5's RTL before the last
burst phase.
