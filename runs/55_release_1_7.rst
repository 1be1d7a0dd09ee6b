Run 55: release 1.7, events that waited behind the other direction's lookups
==============================================================================

Run 55 mends the loss of events in front of a FIFO with room when they wait
behind upstream requests that are still being looked up, and lays the RTL out
once as release 1.7, through the flow and its clock and gate stages as in
runs 50 to 53. Each new phase fails on release 1.6's RTL (or, for the faults
that probes found on the way, on the commit before their mend) and passes on
release 1.7's, in Verilator and in the four-state simulator, and every other
run passes in both with the same log. The long PRP list that holds the core is
not mended (below).

Causes and mends
----------------

The merge writes events in timestamp order, so a walked completion or a
doorbell waited behind every upstream request that started before it and was
still in the lookup queue of 50. That wait reaches about 50 cycles, but the
downstream queue of 23 was sized for a wait behind 16 such requests and the
doorbell queue of 48 for doorbells at 0.8 a ns, and an event that found its
queue full was dropped with the FIFO nearly empty. The story of each change is
in its commit. In short:

=========================================== ======================================================
Cause                                       Mend
=========================================== ======================================================
A walk's events wait behind lookups in a    the merge keeps a list of the lookups in flight (64
queue of 23                                 places, each request's timestamp and the entries its
                                            events can need) and reserves FIFO entries for the
                                            oldest ones while a walk's event waits behind them and
                                            the lookup holds 12 requests or more, or the oldest is
                                            a write of two or more completion entries: up to four
                                            reads in two entries a cycle; the walk's events are
                                            written behind them; the queue has 26 places
Doorbells wait behind lookups in a queue    the doorbell queue has 80 places (16 in flops and a
of 48, and the reads' results and the       ring of 64), and a doorbell and an upstream event that
doorbells share the FIFO's one write a      are the two oldest events share an entry
cycle
A run of 128 reads at the link's peak used  the lookup queue has 56 places
48 of the lookup queue's 50 places, so a
walk or doorbells beside it lost reads
=========================================== ======================================================

Reservations close in a ring of 64: each keeps its base, its entries and its
requests, and once its last result is taken, the number of events they give.
A result that a reservation made in the same cycle covers waits a cycle, and
so do results while upstream events without a place are still ahead of a
reservation.

Probes of the first versions (a re-measurement of the
specification's limitations, and the runs below) found three faults, each
mended before the layout:

* At ``dc9485b`` a 93-entry walk behind 16 map reads and three writes of four
  completion entries stopped the event path with nothing counted. The lookup
  list read its second and third oldest requests from the wrong rows whenever
  a bank lay below the oldest one's (the bank offset was sign-extended), so a
  write of four entries could be reserved with a read as one entry for two
  lookups, and its events were left behind their closed reservation.
* At ``dc9485b`` results for a reservation beyond the next one waited, which
  held the lookup back: a 128-entry list beside 128 reads of one page at
  1.5625 a ns lost 11 reads at the lookup queue (release 1.6: none).
* At ``79bd1fe`` a walk behind 43 reads, a three-entry write, a 5-entry list
  and two writes of three entries lost 1 event at the downstream queue of 23.

Timing: the first layout of ``dc9485b`` missed the link clock before routing
(-146 ps before the tree, -3.9 ps after its repair) on the order queue of 103
places with four push ports; synthesis of the later versions estimated misses
of 104 to 256 ps on the reservation ring's enables, the merge decision's loop
through the placement of reserved entries, and the horizon. Each was mended
by taking the signal from flops (commits ``79bd1fe``, ``04455a6``,
``811b878``, ``b5b0c5f`` and ``5e08248``); no function changed in them, and
the logs of all 12 runs stayed the same.

Not mended: the long PRP list
-----------------------------

A PRP list in one completion still holds the core's later events while its
pages install, because the map writer takes a page in two core cycles (the
tag word's read and write on the single-port context macro) and the install
queue of 32 places holds about 62 entries. Retiring every other event while a
whole list page of 512 entries installs needs about 450 entries held outside
the FIFO for about 1 us (some 20,000 bits), and no memory of the plan has
room for them; a writer four times as fast would need four tag reads and map
writes a cycle. Release 1.7 therefore keeps the hold, and the specification
lists its bound: a stream of 0.75 events a ns passes lists of up to 148
entries (141 on release 1.6, because doorbells and upstream events now share
entries).

Tests
-----

========================================================= =================================================================
Phase (fetch run)                                         On the earlier RTL (Verilator, ``+max_errors=50``)
========================================================= =================================================================
``walk_behind_map_reads(42)``                             release 1.6: ``EVENTS_DROPPED +1 with 1 gap record, ... 92 of 93
                                                          list entries installed``; ``(30)`` passes on both
``doorbells_beside_map_reads(30, 100)``, ``(40, 90)``,    release 1.6: ``EVENTS_DROPPED +12``, ``+12`` and ``+7`` with a gap
``(60, 62)``                                              record, and ``LOOKUP_DROPS +1`` (queue 1's ``READ_BYTES 65024 of
                                                          65536``) in the first
``list_beside_page_reads(128, 1)``                        ``dc9485b``: ``LOOKUP_DROPS +11, queue 1's READ_BYTES 59904 of
                                                          65536``; release 1.6 passes
``walk_behind_reads_and_writes(13, 0, 3, 4)``             ``dc9485b``: the event path stops (``EVENTS_WRITTEN +42`` of 86,
                                                          28 of 93 entries installed, nothing counted as lost); release 1.6
                                                          passes
``walk_behind_reads_and_writes(40, 1, 2, 3)``             release 1.6: ``EVENTS_DROPPED +3``; a trial of ``431a6cd`` with the
                                                          downstream queue of 23: ``+1``
``walk_behind_reads_and_writes(47, 0, 0, 0)``             release 1.6: ``EVENTS_DROPPED +1``
========================================================= =================================================================

The release 1.6 figures of the first two rows are the same in the
four-state simulator. On release 1.7's RTL every phase passes in both
simulators, and all 12 runs give the same log line for line in both.

Probes of release 1.7's RTL (``5e08248``), each a variant of a phase run by
hand with measurement tasks of a patch that is not committed, figures 2 us
after the link is idle:

=============================================================== ==================== ====================
Case                                                            Release 1.6          Release 1.7
=============================================================== ==================== ====================
93-entry walk behind 16, 27, 43 or 50 reads, with or without a  0 to 3 events        none
3-entry write, a 5-entry list and two or three writes of three  dropped
or four entries
100 doorbells at 1.25 or 1.30 a ns behind 50 reads              32 or 37 dropped,    none
                                                                12 or 17 reads lost
128-entry list beside 128 reads of one page at 1.5625 a ns      none                 none
256-entry list beside 128 reads at 1.5625 a ns                  9 dropped, 6 lost    6 dropped, 4 lost
448-entry list beside 128 reads at 1.25 a ns                    26 dropped           28 dropped, 4 lost
448-entry list beside 192 reads at 1.5625 a ns                  34 dropped, 28 lost  29 dropped, 38 lost
Longest list in the map run's stream of 0.75 a ns without loss  141 entries          148 entries
512-entry list in that stream                                   168 dropped, 361     140 dropped, 380
                                                                lost, 422 installed  lost, 422 installed
=============================================================== ==================== ====================

The long lists beside fast reads are bound by the FIFO's one write a cycle,
which the walk takes with one wide event a beat, and by the hold of the long
list; the specification lists them.

Layout and sign-off
-------------------

``make final-gates gates-synth NUM_CORES=4`` built the layout from the RTL at
``5e08248`` in 16 minutes. The floorplan script sized the core from the
netlist (A = 32,183 um2): a die of 552.53 x 139.32 um (76,978 um2), 25.5 um
wider than release 1.6's at the same 52% starting utilization and 4:1 strip.
The clock tree stage's repair left +30.3 ps of setup slack by the flow's own
estimate. Earlier layouts of ``dc9485b``, ``79bd1fe``, ``431a6cd``,
``04455a6``, ``811b878`` and ``b5b0c5f`` were stopped in placement or
synthesis on the timing misses above.

After ``make views`` and ``make views-commit``, the whole sign-off with
``--record`` (``make signoff-record SIGNOFF_CORES=10``) gave:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 44 s
           fail cells: 1.7295e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned [open: ...]
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  lvs          7 of 7 items passed, 900 s
   PASS  slack        49 of 49 items passed, 3115 s
   PASS  drc          3 of 3 items passed, 7961 s
   FAIL  gatesim      16 of 24 items passed, 8107 s
           fail final/test=reset_link: fails from seed2: no verdict after 20 minutes
           fail final/test=fetch: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
           fail final/test=map: fails from ones: not run, since test=reset_link.seed2 had timed out
   FAIL  mutants      2 of 3 items passed, 8196 s
           fail pending/all: nothing fails under the pending row iocaste_nct*:mutants:all: remove the row
   PASS  power        5 of 5 items passed, 10681 s
   PASS  ir           2 of 2 items passed, 11222 s
   PASS  clocks       21 of 21 items passed, 11248 s
   PASS  routing      6 of 6 items passed, 12150 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 76978 (at most 51842) [open: ...]

Every other check that had reported by then passed (lock, rebuilt,
placement, structure, bench 18 of 18, grid, design, coverage, electrical,
parasitics, corners, crossings, rtl, macros, exceptions, sdc, constrained).
The planted faults and the record were still running when this record was
written, 206 minutes into the run, so runs/signoff.csv still holds run 53's
figures and the run's last line is not given here; with gatesim and mutants
failed it cannot be SIGNOFF PASS. The gate-level simulation of the fetch run
reached about 98 us of its 190 us in 20 minutes; every run on the
synthesized netlist passed. The mutants' all draw of the patched copy caught
26 of 30 (survivors 4, 5, 22 and 26) and passes, so the pending row, which
named both draws, failed; it now names the CI's draw of ``rtl/`` (25 of 30)
alone. Setup at SS is +46.2 ps in func and capture, hold at FF +2.2 ps in
every mode.

================================ ================= =================
Figure                           Release 1.6 (53)  Run 55
================================ ================= =================
Setup, func SS                   +19.9 ps          +46.2 ps
Hold, FF                         +4.4 ps           +2.2 ps
Func insertion, link SS          303.7 ps          347.6 ps
Capture insertion, link SS       315.0 ps          359.5 ps (over)
Shift insertion, SS              373.2 ps          417.3 ps (over)
Shift skew, SS                   49.1 ps           98.3 ps (over)
Power, workload SS               62.69 mW          not recorded
IR drop, static VDD / VSS        4.62 / 4.06 mV    4.85 / 3.83 mV
Synthesized cells (size check)   157,807           172,950
Routed logic cells               189,821           210,502
Link clock pins                  about 24,700      33,048
SLVT share                       3.66%             7.54%
Die                              70,005 um2        76,978 um2
Full-rate drops (patched copy)   253               277
Full-rate drops (``rtl/``)       254               279
Congestion markers, global route 45                21
================================ ================= =================

The project's checks on run 55's layout, run beside the sign-off at 4
threads: the layout statistics (7.54% SLVT of 210,502 logic cells, 51.87%
routed utilization), the unknown-state check with its two faults, the OCC
cases (60 of 60 on the patched RTL and on both OCC cones of the routed
netlist, the planted extra pulse caught), the OCC proofs and their fault,
scan shift through the 8 chains of the routed netlist (39,030 cycles), the
wrapper gate check (12 of 12 runs, 485,979 reads and 303,497 writes, 3 of 3
faults) and the page-map collision check (12 of 12 runs, 112,743 way reads
and 20,440 word writes; the planted wrap fault caught in the reset_link and
burst runs) passed. The clock report fails: the link domain's 33,048 clock
pins take a tree of 13 levels with 1,808 clock gates, and its insertion is
359.5 ps at SS in capture; in shift the insertion is 417.3 ps at SS and the
skew 98.3 ps at SS and 83.7 ps at FF. Every other group passes (func link
347.6 ps). No trial on the tree was run.

The CI steps of ``d9955fe`` on a clean clone with an empty HOME, run beside
the sign-off at the lowest priority, passed but for the equivalence check of
the CI flow's placed netlist, which ended INCONCLUSIVE (exit 2) after 2,565 s:
its proof left two points undecided, the data of the order ring's two head
flags, which rest on bits of the alignment windows that the placed netlist
drops as unread. The sign-off's equivalence check of the synthesized and
routed netlists passed 6 of 6, and ``signoff/pending`` lists the CI step as
open. A trial of the same job with the three resets named and held for 8
cycles ended INCONCLUSIVE too, at its budget of 3,600 s.

What was not run
----------------

No release run from a clean clone was made for release 1.7, so
runs/signoff.csv holds run 55's figures and ``make signoff`` under
``--release`` has not been run on them. No shift insertion or clock tree
trial was run on release 1.7's layout. The long PRP list's hold is not
mended (above).
