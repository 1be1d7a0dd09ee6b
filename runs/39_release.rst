Run 39: the release run of commit c0edc9e
=========================================

Run 39 is the release run of release 1.0: two clean clones of commit
``c0edc9e``, with ``bash .ci/run`` in one and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in the other, side by
side, each with an empty HOME. Its design, constraints and flow are run 36's
and run 37's; against run 37 (commit ``d54ced1``) it has CI's lanes of
``4a0d08d`` again and the corrected entry of the clock report's planted
fault.

CI
--

``13 passed, 0 failed`` in 999 s. The steps' times::

  ci: floorplan_case passed in 1 s
  ci: occ_check passed in 13 s
  ci: ci_flow passed in 80 s
  ci: signoff_size passed in 42 s
  ci: equiv_place passed in 88 s
  ci: scan_shift passed in 53 s
  ci: floorplan_check passed in 14 s
  ci: layout_stats passed in 6 s
  ci: layout_stats_case passed in 5 s
  ci: unknown_outputs passed in 8 s
  ci: unknown_outputs_case passed in 7 s
  ci: signoff_sources passed in 488 s
  ci: signoff_early passed in 813 s

The same lanes took 1,705 s on a clean clone of ``4a0d08d`` in an earlier
session, with the early sign-off at 1,345 s; what else ran on the machine
then was not recorded, so the difference is not explained.

The sign-off command
--------------------

``make signoff`` built the block from the sources (synthesis, the flow to the
GDS with the shift ECO, and the views), then ran the command, which ended with
SIGNOFF PASS. Its console lines, without the notes::

  signoff 1.6d: iocaste_nct (block, asap7); logs in build/signoff/iocaste_nct
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 59 s
  PASS  placement    4 of 4 items passed, 71 s
  PASS  structure    7 of 7 items passed, 102 s
  PASS  design       14 of 14 items passed, 112 s
  PASS  bench        18 of 18 items passed, 116 s
  PASS  grid         7 of 7 items passed, 120 s
  PASS  coverage     3 of 3 items passed, 158 s
  PASS  crossings    16 of 16 items passed, 418 s
  PASS  equiv        6 of 6 items passed, 429 s
  PASS  lvs          7 of 7 items passed, 657 s
  PASS  electrical   15 of 15 items passed, 1138 s
  PASS  parasitics   3 of 3 items passed, 1141 s
  PASS  slack        49 of 49 items passed, 1157 s
  PASS  corners      14 of 14 items passed, 1162 s
  PASS  rtl          7 of 7 items passed, 2224 s
  PASS  macros       15 of 15 items passed, 2890 s
  PASS  exceptions   3 of 3 items passed, 3559 s
  PASS  clocks       21 of 21 items passed, 3559 s
  PASS  sdc          35 of 35 items passed, 3562 s
  PASS  constrained  26 of 26 items passed, 3719 s
  PASS  power        5 of 5 items passed, 4457 s
  PASS  ir           2 of 2 items passed, 4906 s
  PASS  routing      6 of 6 items passed, 4965 s
  PASS  drc          3 of 3 items passed, 5254 s
  PASS  gatesim      24 of 24 items passed, 5506 s
  PASS  mutants      2 of 2 items passed, 5562 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       9 of 9 items passed, 305 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_retire_per_kcycle=1000 bench_cqe_to_trace_cycles=6 synth_cells=1.0642e+05 die_area_um2=51842 core_area_um2=51230 cell_area_um2=20938 wire_length_um=9.5271e+05 power_mw=120.08 period_ns=
  SIGNOFF PASS iocaste_nct: 30 passed; not applicable: frozen, antenna, levels, record

Every figure of the report equals run 37's except the RTL simulation's time
and the control mutants,
whose draw differs from run to run: 19 of 20 caught here, 20 of 20 in run
37. The survivor is new::

  note: survivor 94 (control): rtl/nct_apb_regs.sv:126: 'state == STATE_IDLE' stuck at 1, in the logic of u_apb_regs.db_page_low

It writes a local configuration register again in the cycle after the write,
when the slave is in its done state and the master is in the access phase of
the same transfer, with the address, direction and data that APB holds stable
through the transfer. It therefore differs from the design only for a master
that breaks the protocol. This is read from the RTL; the command did not
prove the mutant equivalent, and no test for it was written. The README lists
it with the other four survivors.

The notes equal run 37's (``runs/37_release.rst``): the deck ran on 111 of
the die's 552 windows, 63,024 markers in 15 stock rules are not judged, the
kit has no LVS deck, the SRAMs' timing, power and IR drop are estimates on
typical-only views, and 5 of 92,178 compare points of ``rtl`` rest on random
simulation. ``runs/signoff.csv``, which this run recorded, equals run 37's.

The project's own checks
------------------------

``make signoff`` then ran the project's checks on the routed layout and
exited 1, because the clock report failed on the shift insertion, which
``signoff/pending`` lists. It took 6,938 s in all. The final DEF is byte for
byte run 37's, and every figure below equals run 37's.

* ``make clocks``, with the sign-off parasitics: func at SS, link 266.3 ps
  and skew 37.6 ps, core 301.8 and 28.9, APB 194.8 and 4.1; capture at SS,
  link 297.6, core 333.2, APB on ``scan_clk`` 329.7; shift at SS 390.5 ps
  (FAIL, insertion) with 64.8 ps of skew, and at FF 262.8 and 56.9 (PASS).
  The latest shift sink is ``u_link.u_up_align.previous_err``.
* ``make stats``: 126,325 logic cells, 20,938.3 um2, utilization 48.25% of
  the core less macros with taps, SLVT 2.51%.
* ``make xcheck``: 3 control outputs known in 5,853 samples after reset;
  both planted faults caught.
* ``make occ`` and ``make occ-final``: 24 of 24 cases on the RTL in both
  simulators; 24 of 24 on each OCC's cone of the routed netlist, and the
  planted bug (capture gates held open) caught.
* ``make scan-final``: 8 chains shifted 26,850 cycles with no mismatch.
* Global routing, in the flow's log: 10 gcell edges over at the first route
  and 4 at the end of the stage, as in run 37.

Not run: ``signoff run --release``, since ``signoff/pending`` lists two
items: the shift insertion (390.5 ps at SS against 350 ps) and the global
route's 4 edges over by one track.

Release notes
-------------

Release 1.0 is commit ``c0edc9e``, which carries no tag. Its RTL is frozen as
it stands at commit ``2660a7a``, unchanged since ``302fb60``. The floorplan
derived from it a die of 452.84 x 114.48 um, a core of 451.76 x 113.40 um
(51,230 um2) and a starting utilization of 52.5% (floorplan check, run 29).
The runs to GDS called for no RTL change. From here on an RTL change needs a
reason from a report, a review or a failing test, and the later releases
change the RTL only by patches in ``eco/``, applied to copies.

Release 1.0 stays buildable. ``make final`` builds its layout with the same
final DEF, and ``make views-release`` its views, which ``views/release_1.0``
keeps. Its whole sign-off stands in this run and in run 41 (SIGNOFF PASS).
Since release 1.2, ``make signoff`` runs its configuration with ``lock``,
``rebuilt`` and ``frozen`` only (run 45).
