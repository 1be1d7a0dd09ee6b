Run 48: functional repairs, and release 1.3 laid out from the RTL
=================================================================

Run 48 mends ten faults of release 1.2's function and test protocol, adds a
test for each to the testbench, and lays the repaired RTL out once as
release 1.3. The RTL in ``rtl/`` is now release 1.3's. The OCC and macro
clock gate patches in ``eco/`` still apply to it, and the layout is one run
of the flow: the flow's own stages on ``rtl/``, then the shift clock stage
(``flow/eco_occ_clock.tcl``) and the macro clock gate stage
(``flow/eco_sram_gates.tcl``) as scripted stages of the same run. Each new
test phase fails on release 1.2's patched RTL and passes on release 1.3's,
in Verilator and in the four-state simulator, and every other run passes in
both.

Causes and mends
----------------

The story of each change is in its commit. In short:

============================== =================================================== ====================================================
Fault                          Cause                                               Mend
============================== =================================================== ====================================================
1. Tag state kept while the    ``nct_tag_log`` cleared its tags on the link reset  the tag log clears on the link side's flush (reset
   tracer is disabled          only, while the rest of the link side flushes on    or disable)
                               reset or disable
2. Errored TLP of eight DWs    the decoders followed a TLP beyond its window by    the digest counts in the length that the decoders
   and a digest taken as good  Length alone, so the digest's beat and its error    compare
                               flag were never read
3. Errored list completion     ``nct_lnk_walk`` judged every event by the TLP's    the aligner marks, per window and chunk, the words
   over three beats            last chunk, which holds words of two beats          of the errored beat, and each event is judged by
                                                                                   the word that ends it
4. Events lost behind a long   one direction waited for the other's unfinished     the merge reserves FIFO places for the long TLP
   TLP of the other direction  TLP in queues of 2 to 16 places                     and writes the other direction behind them; the
                                                                                   core sees entries up to the first open place
5. Bursts of small TLPs lost   one FIFO write and one lookup per cycle, cache      two narrow events share a FIFO entry, and a cache
   with the FIFO empty         hits included                                       hit is looked up beside another request
6. Page installs lost behind   PRP events bring four installs a cycle into a       the core holds an event that brings installs until
   long PRP lists              queue of 16 that the writer drains one page per     the install queue has room for them
                               17 core cycles
7. Two commands' PRP lists in  the map kept one owner per page                     each list is held for its own command, keyed by its
   one page                                                                        start within the page
8. FIFO pointers at power-on   pointers were reset only while both resets          the read pointer is held in Gray form only, and a
                               overlapped, binary and Gray in separate flops       clear after every core reset sets both pointers
                                                                                   once the link clock runs
9. APB access just after a     the access saw the reset flag of the reset before   a request whose flag shows in its first cycle is
   short reset                 it, two APB cycles late, and ended with pslverr     withdrawn and raised again
10. Reason of the capture      the specification said that one OCC pulses at a     the integration notes' test protocol masks every
    exception                  time, which the test protocol does not ask          capture between the link, core and APB domains,
                                                                                   which is now the reason in the SDC and the
                                                                                   specification
============================== =================================================== ====================================================

Tests
-----

Every test is a phase of an existing run, since the sign-off allows twelve.

================================================ ========== ====================================================================
Phase                                            Run        On release 1.2 (both simulators)
================================================ ========== ====================================================================
tag read while the tracer is disabled            errors     ``UNKNOWN_CPL reads 2 (00000002), the model gives 3``
errored writes with a digest (start DW 0 to 7)   errors     ``record 202 differs from the model``; alone, each case fails
                                                            (``queue 4 WRITE_BYTES reads 40, the model gives 20``)
errored list completions with a digest           errors     ``EVENTS_WRITTEN reads 336, the model gives 334``
errored walked completions over three beats      errors     ``MAP_USED still reads 00000019 after 60 reads, waiting for 00000015``
CQ writes behind a 4 KB SQ completion            fetch      ``13 expected records did not come within 20000 ns``
SQ entries behind a 256 B and a 1 KB write       fetch      ``EVENTS_DROPPED reads 1, the model gives 0``
SGL segments behind a 256 B write                fetch      ``MAP_USED still reads 00000026 ... waiting for 0000002c``
doorbells and lists behind a 1 KB write          fetch      ``EVENTS_WRITTEN reads 28, the model gives 34``
128 reads of 512 bytes at five per four beats    burst      ``LOOKUP_DROPS reads 13, the model gives 0``
130 doorbells at five per four beats             burst      ``EVENTS_DROPPED reads 55, the model gives 0``
long_lists (20, 31 and 64 entries)               map        ``MAP_USED still reads 00000056 after 60 reads, waiting for 00000059``
installs_among_frees                             map        ``MAP_USED still reads 00000054 ... waiting for 00000063`` (alone)
shared_list_page (PRP, then SGL)                 fetch      ``MAP_USED still reads 0000000c after 60 reads, waiting for 0000000d``
power-on with ``lnk_clk`` stopped                reset_link 4 of 10 random power-up states fail in Verilator, 3 of 10 in the
                                                            four-state simulator (``make powerup``); the plain four-state run
                                                            fails (``1 expected records did not come within 20000 ns``)
short link resets, then a read                   reset_apb  ``read of EVENTS_WRITTEN got apb_pslverr``
short core resets, then a read                   reset_core ``read of RECORDS got apb_pslverr``
================================================ ========== ====================================================================

With every failure allowed, release 1.2 loses the figures that the faults
name: 3, 14 and 47 installs for lists of 20, 31 and 64 entries, and queue 1's
``READ_BYTES`` grows by 2,560 and queue 2's by 512 in the shared-list case,
against 1,536 each on release 1.3. Item 10 changes documents and a comment
only, so it has no test. Two cases of item 2 and 3 stand as guards only: a
list of 8 entries at offset 60h, which does not fail on release 1.2, and a
list completion with a digest that starts at DW 0 or 1, whose event ends in
the good beat and so stands under the interface's rule for walked TLPs.

Figures
-------

Release 1.3's layout (``make final-gates`` at 4 threads, commit ``69cc3af``
for the layout and its whole sign-off, ``signoff run
signoff/iocaste_nct_repairs.toml -j 12 --record``):

=================================== ================ ================
Figure                              Release 1.2      Release 1.3
=================================== ================ ================
Setup slack, worst mode and corner  +88.2 ps         +46.8 ps
Hold slack, worst                   +4.3 ps          +1.1 ps
Shift insertion at SS               334.4 ps         344.1 ps
Power on the workload at SS         58.52 mW         59.05 mW
Cells after synthesis               107,816          116,410
Die                                 51,842 um2       53,802 um2
``bench_fullrate_drops``            1,419            254
Mutants caught, all draw            26 of 30         24 of 30
=================================== ================ ================

The sign-off ended SIGNOFF FAIL: 28 checks passed, ``goals`` is open
(die area, in ``signoff/pending``), and ``mutants`` failed at 24 of 30. Every
project check on the layout passed (clock report, statistics with 1.82%
SLVT and 48.77% utilization, unknown-state check, OCC cases and proofs, scan
shift, wrapper gate check with its planted faults). The periods script gives
the full-rate table of the specification; the workload run still fails its
retire measurement at 0.950 ns, as in run 47.

What was not done or stays open
-------------------------------

* Mutants: 24 of 30 of the all draw on both configurations, below the bar
  of 26. The new survivors are the order queue's place compare for index 2
  and port 1 and the install queue's command read. A test for the install
  queue (branch ``test/mutant_install``) and a partial one for the order
  queue (branch ``test/mutant_queue``) are written but not merged or signed
  off. Both rows stand in ``signoff/pending``.
* The die is 3.8% over the outline goal (``signoff/pending``).
* The release run (``make signoff`` under ``--release`` from a clean clone)
  was not made, so release 1.3 is not signed off.
* The flow's title comment of ``flow/eco_sram_gates.tcl`` still names
  release 1.1's layout; it is left so as not to change the stage's
  fingerprint before the release run.
* Untested: a link reset or disable with a reservation open, and skip
  entries after an errored long TLP.
