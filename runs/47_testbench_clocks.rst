Run 47: a testbench clear of clock edges, a full-rate run, release 1.2 on them
==============================================================================

Run 47 removes the testbench's clock-edge races, adds a full-rate event
stream, copies in the 1 GHz grade's limits and signs off release 1.2 again on
the new testbench. It changes the testbench, its scripts and the documents
only: the RTL, the patches, the constraints, the layout scripts and release
1.2's layout are as before, and ``make final-gates`` rebuilt the layout with
a final DEF byte for byte release 1.2's (md5 ``eea5889e...``, 4 threads). The
work is on top of commit ``d25922a``, in commits ``d1b9f2f`` to ``85187db``
and the commits that record this run.

Cause
-----

The testbench wrote every design input from one process,
``always @(lnk_clk)``, a copy at both ``lnk_clk`` edges, every 0.5 ns. The
resets and ``trc_ready`` are sampled by ``cor_clk``, whose rising edges meet a
copy whenever they fall on a multiple of 0.5 ns: at every edge when both
periods are 1.000 ns, and once every 147 ns at the default 1.176 ns. The
tests also wrote resets and test pins with blocking assignments at whole
nanoseconds, which are ``lnk_clk`` falling edges, so the copy and the write
were a second race. At ``+cor_period_ns=1.000`` this made ``reset_core``
fail in both simulators (run 46): the reset reached the design on a
``cor_clk`` edge, its synchronizer missed that edge, and the trace monitor,
which counted its bound from the instant the test asked for the reset, saw
``trc_valid`` one edge late.

Fix
---

``tb/nct_tb.sv`` now copies each group of inputs half a period from the edge
that samples it:

============================================= =========================================================
Inputs                                        Copied
============================================= =========================================================
``lnk_rst_n``, ``pcs_dn_*``, ``pcs_up_*``     at each falling edge of ``lnk_clk``
``cor_rst_n``, ``trc_ready``                  at each falling edge of ``cor_clk``
APB inputs and ``apb_rst_n``, functional mode at each falling edge of ``apb_clk``
APB inputs in test mode (``scan_clk`` clocks  when written, at the first instant at least 50 ps from
the APB domain), ``scan_clk``, ``scan_en``,   every edge of ``lnk_clk``, ``cor_clk`` and ``apb_clk``
``scan_in``, ``test_mode``, pulse counts
============================================= =========================================================

The clocks' half periods are whole picoseconds, so the testbench knows every
edge. Every driver writes with a nonblocking assignment, so a copy made in
the instant of a write takes the earlier value, and the order no longer
depends on the simulator. The tests change the scan and test inputs at least
1 ns from a ``scan_clk`` edge, and the move to a clear instant (a few tens of
picoseconds) keeps that order. Resets are driven by ``drive_link_reset``,
``drive_core_reset``, ``drive_apb_reset`` and ``drive_resets``, which wait
until the design sees the new level; the model's link timestamp origin, the
trace monitor's three-edge bound after a core reset and the APB checks of the
first access after a reset count from that instant. The trace monitor reads
the ``trc_ready`` that the design sees, and a cut APB access waits for the
``apb_penable`` that the design sees. No check was removed, and no bound
changed.

Two more changes make the runs repeat across periods and simulators. The link
driver, the APB master and the trace monitor draw from random streams of their
own, so that how many polls or cycles a phase takes no longer moves the test's
draws: a run now sends the same traffic at every period. The random run and
``nct_host::noise`` draw each argument before the call, because the two
simulators evaluate a call's arguments in different orders. Before, the
workload run and the two random runs sent different traffic in the two
simulators (release 1.2's testbench: 9 of 12 logs the same); now all twelve
logs are the same at 1.176 ns.

Runs at each pair of periods
----------------------------

``tests/run_periods.sh`` runs the twelve runs at each ``cor_clk`` period with
``lnk_clk`` at 1.000 ns, in Verilator and in the four-state simulator, and
compares the two simulators' logs line for line:

=========== =========== ============ ============================= ==================================
``cor_clk`` Verilator   Four-state   Logs of the two simulators    Bench figures (both simulators)
=========== =========== ============ ============================= ==================================
1.176       12 of 12    12 of 12     12 same                       1000, 6, fullrate_drops 1,433
1.000       12 of 12    12 of 12     11 same, ``reset_core``       1000, 6, fullrate_drops 0
0.950       11 of 12    11 of 12     10 same                       workload fails (949), drops 0
1.010       12 of 12    12 of 12     10 same, ``map``, ``random,   1000, 6, fullrate_drops 38
                                     seed=1``
1.050       12 of 12    12 of 12     12 same                       1000, 6, fullrate_drops 414
1.100       12 of 12    12 of 12     12 same                       1000, 6, fullrate_drops 846
1.200       12 of 12    12 of 12     12 same                       1000, 6, fullrate_drops 1,603
=========== =========== ============ ============================= ==================================

Every run passes at 1.176, 1.000, 1.010, 1.050, 1.100 and 1.200 ns in both
simulators, among them 1.000 and 1.010 ns, where ``reset_core`` failed in run
46.

**Miss at 0.950 ns.** The workload run fails in both simulators with
``ERROR the core retired 360 records in 379 cycles with a full FIFO, below one
per cycle``. Its retire measurement sends completion entries at one per link
cycle and relies on them arriving faster than the core retires them, so that
the FIFO never runs dry. At 0.950 ns the core (1.053 GHz) outruns the link, the
FIFO empties, and the figure is the arrival rate per core cycle (949). This is
a limit of the measurement, not of the design, and the grade's core runs at
1.000 ns, where the run passes. The check was not loosened, and the miss stays
listed until the measurement fills the FIFO behind a stalled port first.

Where the logs of the two simulators differ, the difference is one APB poll
more or fewer (and the times after it), with the same records. At 1.000 ns
every ``cor_clk`` edge coincides with a ``lnk_clk`` edge, and at 1.010 and
0.950 ns some ``cor_clk`` edges meet ``apb_clk`` edges; a crossing inside the
design then takes its value one cycle earlier in one simulator than in the
other, which both outcomes of a synchronizer allow. A probe with ``cor_clk``
started 0.2 ns late at 1.000 ns (not kept) gave equal logs for
``reset_core`` and ``workload`` in both simulators.

Logs at the default period
--------------------------

At 1.176 ns every log differs from release 1.2's, because the agents' own
random streams change the traffic of each run once (pages, identifiers, beat
packing), and a reset now reaches the design up to one cycle of its domain
after the test drives it. The bench figures are
unchanged: 1,000 events retired per 1,000 core cycles and 6 core cycles from
FIFO read to trace port, at every period from 1.000 to 1.200 ns. The last line
of each run, before (release 1.2's testbench, Verilator) and after:

=================== ================================== ==================================
Run                 Before: records (completed,        After
                    untracked, gaps), TLPs, APB
=================== ================================== ==================================
workload            569 (506, 62, 1), 1,968, 741       569 (508, 60, 1), 2,034, 741
reset_link          40 (37, 0, 3), 180, 192            40 (37, 0, 3), 230, 201
reset_core          49 (48, 0, 1), 318, 400            49 (48, 0, 1), 399, 411
reset_apb           43 (42, 0, 1), 217, 183            43 (42, 0, 1), 267, 198
fetch               126 (125, 0, 1), 432, 240          126 (125, 0, 1), 433, 232
table               1,121 (937, 183, 1), 1,832, 239    1,121 (925, 195, 1), 1,892, 238
map                 101 (84, 16, 1), 1,327, 480        101 (84, 16, 1), 1,329, 480
burst               375 (374, 0, 1), 66,730, 189       13,012 (374, 11,203, 1,435), 86,892, 214
errors              202 (63, 137, 2), 411, 458         202 (63, 137, 2), 415, 458
modes               56 (54, 0, 2), 313, 470            56 (54, 0, 2), 304, 457
random, seed 1      111 (110, 0, 1), 616, 228          85 (84, 0, 1), 520, 220
random, seed 2      80 (79, 0, 1), 439, 234            101 (100, 0, 1), 703, 274
=================== ================================== ==================================

The burst run grows by the full-rate phase below. The workload run, whose
activity gives the power figure, sends 3.4% more TLPs.

Full-rate run
-------------

The burst run's last phase, ``full_rate()`` in ``tb/nct_run_burst.svh``, sends
one TLP and so one event in each of 20,000 consecutive link cycles, with the
trace port ready: in every group of four cycles a CQ head doorbell downstream
in a random cycle and a single-entry completion write upstream in each of the
other three (untracked entries with random status on queues 1 to 3). Doorbells
are kept to one in four because a doorbell lost at its own queue is counted in
a later gap, and no record shows which it was.

Which events the block loses depends on timing, so the model holds the
stream and learns the losses from the block (``release_stream`` in
``tb/nct_ref_model.svh``). An entry whose record came was written, a gap of n
takes n events in link order from the event that its timestamp names, and an
entry with no record outside every gap was lost at the lookup queue. The
model then retires the rest and the gaps in order, and the scoreboard
compares every record. The block's timestamps run 4 cycles behind the model's
link cycle count; the phase measures that offset first from a 160-entry
overflow behind a stalled port, which it settles the same way. The run fails
unless every TLP started in its planned cycle, ``DN_TLPS`` and ``UP_TLPS``
moved by 20,000, ``EVENTS_DROPPED`` equals the sum of the gaps' counts,
``LOOKUP_DROPS`` equals the entries missing outside the gaps, and
``EVENTS_WRITTEN`` equals 20,000 less the losses plus the gaps.

Both simulators give the same figures (``tests/run_bench.sh``, release 1.0's
RTL in ``rtl/``, as CI runs it):

=========== ============ ============= ======= ======================= ===========
``cor_clk`` First drop   Dropped at    Gaps    Lost at the lookup      Burst run,
(ns)        (event)      the FIFO              queue                   Verilator
=========== ============ ============= ======= ======================= ===========
1.176       842          1,433         1,433   2,846                   4.8 s
1.000       none         0             0       0                       3.6 s
=========== ============ ============= ======= ======================= ===========

The first drop at 1.176 ns, event 842, agrees with the specification's burst
figure (124 free entries at 0.15 events per ns, about 820 to 829 events). At
1.000 ns ``EVENTS_WRITTEN`` moved by exactly 20,000. The other periods are in
the table above and in the specification, section Throughput.

On release 1.2's RTL (the patched copy in ``build/gates/rtl``, which the
sign-off command's bench runs), the same stream gives its first drop at event
851 and drops 1,419 events (2,817 lost at the lookup queue) at 1.176 ns, and
none at 1.000 ns (Verilator, run by hand on a file list that names the patched
sources). The gate check (``make gate-check``) compares the gated and ungated
memory wrappers over all twelve runs and passed (185,394 reads and 123,519
writes compared), so the difference lies in when the core drains, not in what
the memories hold; its cause was not traced further.

**Finding.** Under sustained overload the block loses more than the rates
alone give: at 1.176 ns, 4,279 of the 20,000 events (21%) against 15%. A drop
takes two cycles of the link side's merge (``nct_lnk_events``: the cycle of
the drop, in which nothing loads, and the cycle that loads the gap event), so
the per-direction queues back up, and upstream requests are then lost at the
lookup queue, counted in ``LOOKUP_DROPS`` and with no gap event. The
specification's Throughput section now states this.

Checks seen to fail on a bad input (each change reverted): the model made to
skip one gap gave ``ERROR EVENTS_DROPPED moved by 1436 over the stream, its
1435 gap records count 1435``, and a timestamp offset one cycle off gave
``ERROR model: gap 0 of 1 events from stream event 833 reaches event 833,
whose record came`` (both on the phase's first version, with the shared random
stream). ``tests/run_periods.sh`` reports the failing workload run at 0.950 ns
and ends with a non-zero status.

Not exercised by the stream: a gap that the model places one written entry
after its last event, and a gap of more than one event (the 27-event overflow
of the offset measurement covers the latter). Which doorbells a gap of several
events lost rests on the link-order rule, since doorbells give no record; the
final ``CQ_HEAD`` checks only the last ones.

The grade's limits
------------------

``signoff/iocaste_nct_1ghz.limits.toml`` is the locked copy of the grade's
limits (``cor_clk`` at 1.000 ns in every mode, and no dropped event on
``bench_fullrate_drops``). No configuration includes it yet; the grade's
sign-off configuration will include it alone. ``signoff lock``: LOCK PASS,
2 of 2 locked files unchanged.

Release 1.2 on the new testbench
--------------------------------

In the working copy at commit ``cbcdd11`` (the testbench of ``85187db``),
after ``make views`` (2 minutes, see below), ``make signoff-record
SIGNOFF_CORES=14`` synthesized the gated copy again (46 s) and ran
``signoff run signoff/iocaste_nct_sram_gates.toml -j 14 --record`` on release
1.2's layout as ``make final-gates`` rebuilt it: **SIGNOFF PASS**, 31 checks
passed, ``antenna``, ``levels`` and ``record`` not applicable, in 90.5
minutes. The record check wrote 16 figures into ``runs/signoff.csv``.

=============================== =========================== ===========================
Figure                          Run 45 (release 1.2)        Run 47 (new testbench)
=============================== =========================== ===========================
Events retired per 1,000 cycles 1,000                       1,000
FIFO read to trace port         6 core cycles               6 core cycles
``bench_fullrate_drops``        (no such run)               1,419
Lines and branches covered      98.3%, 95.3%                98.3%, 95.3%
Mutants caught, all draw        26 of 30                    26 of 30 (survivors 4, 5, 23, 28)
Mutants caught, control draw    19 of 20                    20 of 20
Power on the workload at SS     58.508 mW                   58.519 mW (+0.02%)
Setup and hold slack            +88.2 ps, +4.3 ps           +88.2 ps, +4.3 ps
The bench's runs in the check   not recorded                35.7 s (bar: 40 s)
=============================== =========================== ===========================

No figure moved beyond the record check's 2%; ``bench_fullrate_drops`` is new.
The survivors of the all draw are run 45's: mutants 4 (``nct_lnk_events``),
5 (``nct_lnk_align``) and 23 (``nct_latency_hist``) change nothing that the
ports show in the functional mode, and mutant 28 ties the core OCC's scan
select low and is caught only by the OCC cases. The control draw of this
version of the sign-off command no longer holds run 45's survivor 94
(``nct_apb_regs``, line 126); it was neither drawn nor tested here. The power
moved by the workload's changed traffic (3.4% more TLPs) and stays below the
goal of 61.39 mW.

CI
--

CI on a clean clone of ``b394fc7`` with an empty HOME (``.ci/run``, which
runs ``make ci``): 19 passed, 0 failed, in 1,294 s (21.6 minutes), with the
full-rate phase in its bench lane. The commit after it changes only this
record and the README.

Not done here
-------------

* The 0.950 ns miss above, and the cause of the different drop counts of
  release 1.0's and release 1.2's RTL.
* ``make signoff-record`` and ``make signoff`` name the views as prerequisites
  before ``flow/views.mk`` defines them, so the names expand to nothing and
  make does not build the views; the first attempt of this run's record run
  stopped on ``there is no file build/views/iocaste_nct.lef``. ``make views``
  was run first by hand. The Makefile was left as release 1.2 has it.
