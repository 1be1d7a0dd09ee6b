Run 46: estimate of a 1 GHz core grade on release 1.2
=====================================================

Run 46 measures how far release 1.2's routed layout is from ``cor_clk`` at
1.000 ns (1 GHz) in place of 1.176 ns, with every other clock and target as
it is, and decides the route to such a grade. It makes no release: release
1.2 stays the 850 MHz part, and its files are unchanged. The throughput that
the grade would gain is derived in the specification, section Throughput
(smallest full-rate payload 56 bytes at 850 MHz, 44 bytes at 1 GHz).

The run was made in the working copy on top of commit ``fc6151d``, with the
targets of ``flow/grade.mk`` (listed with each figure). Release 1.2's layout
was first rebuilt by ``make final-gates`` at 4 threads on this machine (19
minutes): its final DEF is byte for byte release 1.2's (md5 ``eea5889e...``).
A first pass of this run on the machine before gave the same figures for every
step that was repeated here; its build folder was lost with that machine, so
only the new-implementation trial (last section) rests on that first pass.

Route: **ECO**. A timing ECO of sizes and threshold swaps alone, with no cell
moved beyond legalization, brings every endpoint to at least 0 ps at SS in
func, capture and shift at 1.000 ns, with the flow's extraction and with the
sign-off command's, keeps SLVT at 2.58% of cells and needs no hold buffer.
The margin is thin (+3.7 ps with the flow's extraction, +5.8 ps in the
sign-off command's timing check), so the grade's implementation should keep
the ECO's setup margin or more. Before any implementation of the grade starts,
the testbench race below must be fixed and the testbench locked again, and the
specification's ``cor_clk`` target for the grade must be set, since the
locked limits name 1.176 ns.

1. The testbench's core period
------------------------------

``tb/nct_tb.sv`` takes ``+cor_period_ns=`` (default 1.176 ns) in place of the
fixed ``always #0.588``; nothing else in ``tb/`` changed.
``tests/run_bench.sh`` gained ``--out DIR`` and ``--plusargs ARGS``, and
``tests/compare_runs.sh BEFORE AFTER`` compares two sets of logs line by line,
without the simulator's own report lines, and fails on any difference.

Release 1.2's runs are unchanged. A clean clone of ``fc6151d`` (before the
change) and the working copy each ran the twelve runs in both simulators:

=================================== ============ ===========================
Runs (after the change)             Result       ``compare_runs`` with before
=================================== ============ ===========================
Verilator, default period           12 of 12     12 same, 0 differ
Verilator, ``+cor_period_ns=1.176`` 12 of 12     12 same, 0 differ
four-state, default period          12 of 12     12 same, 0 differ
four-state, ``+cor_period_ns=1.176`` 12 of 12    12 same, 0 differ
Verilator, ``+cor_period_ns=1.000`` 11 of 12     0 same, 12 differ (fails, as it should on changed logs)
=================================== ============ ===========================

The bench figures stay 1,000 events per 1,000 core cycles and 6 cycles from
FIFO read to trace port. The sign-off command's own bench check on the
working copy,
``signoff run signoff/iocaste_nct_sram_gates.toml --only lock,design,bench``,
passed lock 1 of 1, design 14 of 14 and bench 18 of 18 with those figures
(SIGNOFF PARTIAL, as any ``--only`` run).

**Open: a testbench race at equal periods.** At ``+cor_period_ns=1.000``
(``make grade-bench``), ``reset_core`` fails in both simulators with
``[9270.5 ns] ERROR trc_valid is high during a core reset``; the other eleven
runs pass. The testbench drives every DUT input from ``always @(lnk_clk)``,
so a core reset that the test asserts at 9267.05 ns reaches the DUT at the
``lnk_clk`` edge of 9267.5 ns, which at equal periods coincides with a
``cor_clk`` edge. The reset synchronizer's first stage misses that edge,
while the trace monitor counts its three-edge bound from 9267.05 ns, so the
DUT clears ``trc_valid`` at the monitor's fourth edge. The run passes at
0.990, 1.050, 1.100, 1.150 and 1.176 ns and fails at 0.950, 1.000 and 1.010
ns (Verilator, first pass). It is a race of phase-aligned clocks in the
testbench, not a fault of the design. The issue allowed no other change in
``tb/``, so it is not fixed: the testbench must drive the core-domain inputs
(``cor_rst_n``, ``trc_ready``) clear of ``cor_clk`` edges, for instance with a
phase offset between the clocks, before it is locked again for the grade.

2. Release 1.2 at 1.000 ns
--------------------------

``make grade-timing``: the sign-off command extracts release 1.2's
parasitics (``--only parasitics``), and ``scripts/grade_timing.sh`` times the
routed layout with them at SS (setup, with OCV and uncertainty from the
constraints) and FF (hold), in each mode, from copies of the constraints with
only ``cor_clk``'s period changed (``make grade-sdc``). In shift mode the
OCCs' counters and synchronizers run on the raw ``cor_clk``, which these
copies change too. At 1.176 ns the script gives the sign-off's figures of run
45 (func +90.8 ps, capture +88.2, shift +419.1), which calibrates it.

======== =========== ========== ============= ===============
Mode     WNS (ps)    TNS (ps)   Failing       Endpoints
======== =========== ========== ============= ===============
func     -85.2       -3,715.7   139           93,428
capture  -85.2       -3,764.9   145           62,432
shift    +419.1      0          0             28,709
======== =========== ========== ============= ===============

Hold at FF at 1.000 ns: func +4.5 ps, shift +4.9, capture +4.5.

By path class in func at SS (capture differs only in inputs to registers,
-21.7 ps, -382.9 ps, 34 failing):

========================================== ========= ========= =======
Class                                      WNS (ps)  TNS (ps)  Failing
========================================== ========= ========= =======
register to register                       -85.2     -3,220.4  98
register to macro                          -61.0     -161.7    13
input to register (``trc_ready``)          -20.1     -333.7    28
register to clock-gate enable              +3.9      0         0
macro to register                          +38.9     0         0
input to gate enable (``trc_ready`` to the
FIFO's read-clock gates)                   +47.2     0         0
input to macro                             +101.2    0         0
register to output                         +144.8    0         0
macro to gate enable                       +160.4    0         0
crossings' maximum delays (bounded)        +230.0 register to register, +303.0 input to register, +303.7 input to gate, +745.9 register to output
========================================== ========= ========= =======

The crossings' bounds do not follow the core period, so they keep their
slack. Failing units in func (two levels under ``u_core``):

====================== ========= ========= =======
Unit                   WNS (ps)  TNS (ps)  Failing
====================== ========= ========= =======
``u_trace_out``        -85.2     -2,600.8  93
``u_map_writer``       -66.9     -718.1    23
``u_latency_hist``     -61.0     -129.0    9
``u_sqe_parse``        -57.9     -189.5    6
``u_cmd_table``        -20.3     -42.1     3
``u_queue_ctx``        -17.6     -36.2     5
====================== ========= ========= =======

The worst paths (``build/grade/release_1000/func_SS_setup_paths.txt``):

* ``u_cmd_table.latency_way0[1]`` to ``u_trace_out.skid_data[3][71]``:
  40 cells, most of them a chain of OA222 selects that builds the trace
  record; the launch clock arrives at 292.1 ps, data at 1,308.7 ps against
  1,223.5 ps required, -85.2 ps.
* ``u_map_writer.clean_way[0]`` to ``map_used[21]``: 41 cells, -66.9 ps.
* ``u_latency_hist.add_bin[4]`` to the bins macro: 37 cells, -61.0 ps.
* ``u_map_writer.slot_dead[128]`` to ``u_sqe_parse.occupancy[4]``: 27 cells,
  -57.9 ps.
* ``u_cmd_table.compare_overflow_hits[14]`` to ``count_removed[4]``: -20.3 ps.
* ``u_map_writer.job_aux[5]`` to the queue-context macro: -17.6 ps.
* ``trc_ready`` to ``u_trace_out.skid_data[1][111]``: 20 cells, -20.1 ps.

Excerpt of the worst path::

  Startpoint: u_core.u_cmd_table.latency_way0[1]$_DFF_P_
  Endpoint: u_core.u_trace_out.skid_data[3][71]$_DFFE_PP_
                33.4    1.9  292.1 ^ u_core.u_cmd_table.latency_way0[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8    4.9   72.0   91.9  384.1 ^ u_core.u_cmd_table.latency_way0[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                            1308.7   data arrival time
                            1223.5   data required time
                             -85.2   slack (VIOLATED)

3. Timing ECO trial
-------------------

``make grade-eco NUM_CORES=8`` copies release 1.2's final database into a
scratch variant (``grade_eco``) and runs ``flow/grade_eco.tcl``: setup repair
at 1.000 ns on the failing paths by upsizing and threshold swaps only
(``-sequence size,vt_swap -skip_size_down``, 5 ps setup margin), legalization,
incremental global and detailed routing of the changed nets, then hold repair
at FF. Under the flow's extraction the release reads -91.0 ps at 1.000 ns
(215 endpoints failing, TNS -5,687.2 ps).

================================= ===========================================
ECO figure                        Value (run 46)
================================= ===========================================
cells resized                     280 (cells added: 0)
cells moved by legalization       13
nets routed again                 909
global-route congestion markers   4 before, 4 after (release 1.0's)
detailed routing                  0 violations
hold buffers added                0 (limit 300)
SLVT share                        3,258 of 126,355 cells, 2.58% (release 2.51%; cap 28%)
setup, ECO session (flow SDC)     +1.5 ps
================================= ===========================================

A first trial that also sized down (first pass only) reached +3.4 ps in func
and capture with 266 cells resized; it was not kept. ``make grade-eco-timing``
times the trial's DEF with the flow's SPEF: func +3.7 ps, capture +3.7,
shift +416.7 at SS, no endpoint below 0 (register to register +3.7, register
to gate +9.3, input to register +10.3 in func and +12.2 in capture, register
to macro +12.7); hold at FF func +5.1, shift +5.6, capture +5.1. The ECO
session's own +1.5 ps comes from its port budgets, measured before
extraction. Every criterion of the ECO route is met.

The sign-off command's timing and power checks on the trial at 1.000 ns
(``make grade-signoff``: ``scripts/grade_config.py`` writes a configuration
into the build folder from release 1.2's, without its frozen, rebuilt, fault
and goal entries, with the grade's constraints, the trial's DEF and the
workload at ``+cor_period_ns=1.000``; it signs nothing off) passed 9 checks (SIGNOFF PARTIAL, 60.966 mW, setup 5.839 ps, hold 4.147 ps):
electrical 15 of 15, parasitics 3 of 3, slack 49 of 49, corners 14 of 14,
power 5 of 5, clocks 21 of 21, exceptions 3 of 3, sdc 35 of 35, constrained
26 of 26. Setup: func and capture +5.8 ps at SS, func +245.8 at FF, shift
+419.1 at SS; worst hold +4.1 ps (shift, FF), func +4.5 at FF.

4. Power of the grade
---------------------

``make grade-power`` compares the sign-off command's power check on the
trial at 1.000 ns (workload run at that core period) with its power check on
release 1.2 (``--only power``, 58.508 mW, equal to run 45):

=================== ============= ============= ===========
Group (mW, SS)      Release 1.2   Grade trial   Change
=================== ============= ============= ===========
clock network       7.95          8.72          +0.77
sequential          13.58         15.25         +1.67
combinational       0.54          0.56          +0.01
macro               36.43         36.44         +0.01
total               58.51         60.97         +2.46 (+4.2%)
=================== ============= ============= ===========

By kind: internal 16.49 to 18.42, switching 4.78 to 5.29, leakage 3.24 to
3.25 mW. The power check's workload spans 93,305.1 ns in the release's run and
97,705.1 ns in the grade's, as the script reads them from the two reports.
Had every group scaled with the core clock (x 1.176), the total would be
68.80 mW.
Only the core domain's clock scales (16,128 registers on ``cor_clk``,
13,666 on ``lnk_clk``), data switching follows the event rate that the link
sets, and the gated macros' power follows their accesses, so the total rises
by 4.2%, not by the 17.6% of the core clock.

5. New-implementation trial (first pass only)
---------------------------------------------

The issue asks for this trial only where the ECO route fails; it was run in
the first pass for comparison (``make grade-place``) and not repeated after
the machine changed, so its figures rest on that pass alone. The gated copy
synthesized at 1.000 ns gave 107,554 cells of 24,405.0 um2 (release 1.2's
gated synthesis: 108,055 cells, 24,394.7 um2). On the standard outline (die
452.844 x 114.480 um, core 51,230 um2) its instances took 24,563.6 um2
(47.9%) and 26,981 um2 after the scan swap (52.7%, release 1.0: 52.5%); the
floorplan's sizing rule would have asked for a 453.654 x 114.750 um die
(52,057 um2, above the goal of 51,842 um2), which the trial did not take.
Placed with ideal clocks (``make grade-place-timing``): func +43.1 ps,
capture +43.1, shift +229.0, no class failing, SLVT 7.4% (release placement:
2.3%). No path needed an RTL change at placement, so neither fixed latency
(a queue's one-cycle tail and phase update, the 9-cycle bound from FIFO read
to trace port) is touched; this stays unconfirmed after the clock tree and
routing.

What stays open
---------------

* The testbench race at equal clock periods (section 1): to be fixed, and the
  testbench locked again, before the grade's implementation starts.
* The grade's ``cor_clk`` target: the specification and its locked limits
  give 1.176 ns; a 1 GHz part needs that target set for it.
* The ECO's margin is +3.7 ps (flow extraction) and +5.8 ps (sign-off
  command); an implementation should carry the ECO's setup margin or more.
* Nothing of the trials lands but this record, its table row and the scripts
  of ``flow/grade.mk``; the trial's layout is in the build folder only.

CI of the record's commit ``7f963ed`` on a clean clone with an empty HOME:
19 passed, 0 failed in 1,396 s (23.3 minutes), with the sign-off command's
grade and release power runs beside it on the machine.
