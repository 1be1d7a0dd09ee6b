Run 37: the release run of commit d54ced1
=========================================

Run 37 is the release run of the closure layout: a clean clone of commit
``d54ced1``, ``bash .ci/run`` with an empty HOME, then
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in the same
checkout. Its design, constraints, flow and sign-off configuration are run
36's (commit ``ec56bb2``); the commits between them add the views, the OCC
cases on the routed netlist, the planted faults and CI's lanes. The flow
figures equal run 36's: worst setup +77.8 ps on ``lnk_clk`` and +85.8 ps on
``cor_clk`` in the flow's final report, 10 gcell edges over at the first
global route and 4 at the end of the stage, no detailed routing violation,
126,325 logic cells and 6,228 taps.

CI
--

CI failed: 12 passed, 1 failed in 507 s. The failed step was
``signoff_early``, which printed::

  SIGNOFF ERROR: --early: there is no file build/flow/orfs/results/asap7/iocaste_nct/base/3_place.def

Commit ``d54ced1`` had moved the early sign-off to start as soon as CI's
flow step passed, but that step ends at global placement; the placed DEF
exists only once the placed netlist's equivalence has placed the design in
detail. Commit ``0d24973`` reverts the lanes to those of ``4a0d08d``, which a
clean clone passed in 1,705 s. The other 12 steps passed.

The sign-off command
--------------------

``make signoff`` went on from the layout that CI had placed: the clock
trees, routing, the shift ECO, the GDS and the views, then the command,
which ended with SIGNOFF FAIL. Its console lines, without the notes::

  signoff 1.6d: iocaste_nct (block, asap7); logs in build/signoff/iocaste_nct
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 70 s
  PASS  placement    4 of 4 items passed, 85 s
  PASS  structure    7 of 7 items passed, 134 s
  PASS  bench        18 of 18 items passed, 142 s
  PASS  design       14 of 14 items passed, 158 s
  PASS  grid         7 of 7 items passed, 168 s
  PASS  coverage     3 of 3 items passed, 222 s
  PASS  crossings    16 of 16 items passed, 577 s
  PASS  equiv        6 of 6 items passed, 761 s
  PASS  lvs          7 of 7 items passed, 887 s
  PASS  electrical   15 of 15 items passed, 1091 s
  PASS  parasitics   3 of 3 items passed, 1095 s
  PASS  slack        49 of 49 items passed, 1126 s
  PASS  corners      14 of 14 items passed, 1137 s
  PASS  macros       15 of 15 items passed, 1686 s
  PASS  power        5 of 5 items passed, 3592 s
  PASS  rtl          7 of 7 items passed, 3787 s
  PASS  exceptions   3 of 3 items passed, 4383 s
  PASS  clocks       21 of 21 items passed, 4384 s
  PASS  sdc          35 of 35 items passed, 4387 s
  PASS  ir           2 of 2 items passed, 4408 s
  PASS  routing      6 of 6 items passed, 4486 s
  PASS  constrained  26 of 26 items passed, 4624 s
  PASS  drc          3 of 3 items passed, 5866 s
  PASS  gatesim      24 of 24 items passed, 6068 s
  PASS  mutants      2 of 2 items passed, 6169 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  ERROR faults       8 of 9 items passed, 54 s
          error clock_report_late_register: the command fails without the fault: clock_report: FAIL, cannot read COPY/build/signoff/iocaste_nct/parasitics/FF.spef; see build/signoff/iocaste_nct/faults/clean-aef77ee2.log
          note: the project is over 3 GB, so its copies lack 98 built files of over 1 MB; a fault's needs = [paths] adds some
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_retire_per_kcycle=1000 bench_cqe_to_trace_cycles=6 synth_cells=1.0642e+05 die_area_um2=51842 core_area_um2=51230 cell_area_um2=20938 wire_length_um=9.5271e+05 power_mw=120.08 period_ns=1 setup_slack_ns=0.085857 hold_slack_ns=0.004616 timed_endpoints=2.18e+05 exceptions=51 excepted_endpoints=62808 max_delays_ns=1
  SIGNOFF FAIL iocaste_nct (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

COPY stands for the fault's temporary copy of the project, which the
command names by its absolute path on the machine.

Every check of the design and the layout passed. The failure is the clock
report's planted fault: its command read the sign-off's parasitics from
``build/signoff/iocaste_nct/parasitics``, the run's own output folder, which
the copies in which the faults run leave out, so the command failed in the
clean copy too and the fault could not be judged. A run of
``--only faults`` with another output folder, before run 37, had found the
folder of an earlier run and passed 9 of 9. The fault's command now links
the parasitics of the views, which ``make signoff`` builds before the run, in
both copies. With the corrected entry, ``signoff run
signoff/iocaste_nct.toml --only faults -j 8 --out build/signoff/faults_test``
on run 37's build printed::

  PASS  faults       9 of 9 items passed, 354 s

Figures of the report (``build/signoff/iocaste_nct/report.json``):

================================ ==================== ====================
Mode and corner                  Worst setup slack    Worst hold slack
================================ ==================== ====================
func, SS                         +90.0 ps             +21.0 ps
func, TT                         +250.5 ps            +11.8 ps
func, FF                         +335.4 ps            +5.0 ps
shift, SS                        +419.1 ps            +21.0 ps
shift, FF                        +702.3 ps            +4.6 ps
capture, SS                      +85.9 ps             +21.0 ps
capture, FF                      +333.2 ps            +5.0 ps
================================ ==================== ====================

* Pulse width: the worst slack over the pins that the check times is
  +425.7 ps (capture at SS); the worst in shift,
  +462.3 ps at SS and +479.3 ps at FF, is at the link OCC's gate enable.
* Power: 120.1 mW on the workload test at SS, 97.8 mW of it in the SRAMs,
  8.1 mW in the clock network and 3.2 mW of leakage.
* IR drop, static with ideal supplies on the 42 M7 pin shapes of each rail:
  9.18 mV (1.46%) on VDD at the fourth event-FIFO bank and 7.02 mV (1.11%) on
  VSS at the second page-map way.
* Wire length 952,708 um and 1,393,820 vias; no router violation.
* Mutants: 26 of 30 caught, control 20 of 20 (one more proved equivalent).
* Coverage: 98.3% of lines and 95.3% of branches.
* Clock slew: worst 41.9 ps at TT against 60 ps.

Notes that the run gave, and what they leave out:

* drc: the deck ran on 111 of the die's 552 windows; the other 441 were not
  checked. 63,024 markers lie in 15 rules that stock blocks break too and
  are not judged.
* lvs: the kit has no LVS deck; the GDS's metal and vias were traced to the
  cells' pins, no device was extracted, and the three SRAM kinds are black
  boxes taken as their LEF pins.
* slack, power, ir: paths through the SRAMs, their power and the IR drop
  rest on the kit's typical-only SRAM views and are estimates. Glitch power
  is left out (activity from a run without cell delays).
* equiv and rtl: compared with ``scan_en`` at 0, without the scan outputs;
  in ``rtl``, 5 of 92,178 compare points (the table's removal count) rest on
  20,000 random cycles and are not proved.
* crossings: structure only; Gray coding, pulse widths and data stability
  are left to the testbench, and shift mode and the scan chains were not
  searched.
* constrained: the three resets, ``scan_en`` and the pulse-count inputs are
  timed by ``set_max_delay`` alone.
* routing: nets with a non-default rule were held to the LEF's spacing, not
  to the rule's.

The project's own checks
------------------------

``make signoff`` then ran the project's checks on the routed layout and
exited 1, because the clock report failed on the shift insertion, which
``signoff/pending`` lists. It took 7,102 s in all.

* ``make clocks``, with the sign-off parasitics: func at SS, link 266.3 ps
  and skew 37.6 ps, core 301.8 and 28.9, APB 194.8 and 4.1; capture at SS,
  link 297.6, core 333.2, APB on ``scan_clk`` 329.7; shift at SS 390.5 ps
  (FAIL, insertion) with 64.8 ps of skew, and at FF 262.8 and 56.9 (PASS).
  The latest shift sink is ``u_link.u_up_align.previous_err``: 137.1 ps from
  the pin to the link OCC, 42.8 ps in its two muxes, the rest in the link
  tree. Every figure equals run 36's.
* ``make stats``: 126,325 logic cells, 20,938.3 um2, utilization 48.25% of
  the core less macros with taps, SLVT 2.51%.
* ``make xcheck``: 3 control outputs known in 5,853 samples after reset;
  both planted faults (a reset never asserted, and one cut at ``trc_valid``)
  caught.
* ``make occ`` and ``make occ-final``: 24 of 24 cases on the RTL, four-state
  run passed; 24 of 24 on each OCC's cone of the routed netlist, and the
  planted bug (capture gates held open) caught.
* ``make scan-final``: 8 chains shifted 26,850 cycles with no mismatch.

Not run: ``signoff run --release``, since ``signoff/pending`` lists open
items.
