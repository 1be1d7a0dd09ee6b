Run 41: the shift clock ECO, release 1.1
========================================

Run 41 is the release run of release 1.1: a clean clone of commit
``8233f53`` with an empty HOME, in which
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` rebuilt release
1.0's layout from the sources, ran the clock ECO on it (``make eco-clock``,
``flow/eco_occ_clock.tcl``), built the views of both layouts, signed off the
ECO's configuration and then release 1.0's, and ran the project's checks on
the ECO's layout. The clone did not lie beside the locked limits, so the
command's ``lock`` check had nothing to compare there (N/A); it passed in the
working copy (below).

The ECO
-------

The ECO makes the change that the estimates of run 40 chose
(``runs/40_eco_estimates.rst``) on release 1.0's routed database, and routes
only the nets whose pins changed. Its log, in the run's order::

  Clock ECO: release, lnk earliest 348.0 ps, mean 370.6 ps, latest 384.7 ps
  Clock ECO: u_lnk_occ: two output muxes replaced by u_lnk_occ.u_output_mux.u_mux
  Clock ECO: u_cor_occ: two output muxes replaced by u_cor_occ.u_output_mux.u_mux
  Clock ECO: outputs, 8 cells added, 0 resized, 20 nets to route again
  Clock ECO: outputs, incremental global route: 4 congestion markers before, 4 after
  Clock ECO: clkbranch_u_lnk_occ_u_test_mux_u_mux_2 at (301.3, 1.4) um taken out
  Clock ECO: clktrunk_scan_clk_0 resized from BUFx24_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
  Clock ECO: clkbranch_u_lnk_occ_u_test_mux_u_mux_1 resized from BUFx24_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
  Clock ECO: clkbuf_0__0283_ resized from BUFx24_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
  Clock ECO: branch, 0 cells added, 3 resized, 5 nets to route again
  Clock ECO: core branch 2 pads to 0, APB branch 5 pads to 5, foreseen insertion 331.9 ps and skew 39.1 ps
  Clock ECO: balance, 0 cells added, 0 resized, 2 nets to route again
  Clock ECO: hold, 0 cells added, 0 resized, 0 nets to route again
  Clock ECO: slew, 0 cells added, 0 resized, 0 nets to route again
  Clock ECO: final, lnk earliest 292.8 ps, mean 315.3 ps, latest 329.5 ps
  Clock ECO: final, cor earliest 300.7 ps, mean 315.5 ps, latest 330.5 ps
  Clock ECO: final, apb earliest 319.5 ps, mean 324.0 ps, latest 325.1 ps
  Clock ECO: func, worst setup slack 77.9 ps, worst hold slack 5.5 ps

Every incremental global route of the ECO stored no congestion marker of its
own: the 4 markers are release 1.0's (``signoff/pending``,
global_route_overflow), and the router reported 0 violations after each
detailed route. The ECO's final DEF is the same file in the working copy and
in the clone (MD5 ``b44212d2...``), and release 1.0's DEF is the same in both
(``2db52282...``).

The link's latest register, before and after
--------------------------------------------

The stages of the clock path to ``u_link.u_up_align.previous_err``, the
latest link register in both layouts, in shift at SS with the sign-off's
parasitics of each layout (arrival at each stage's output, timed in a scratch
session on the sign-off's SS parasitics; the clock report counts 2 to 3 ps
more at the latest sink):

============================================== ============= =============
Stage                                          Release 1.0   Release 1.1
============================================== ============= =============
Port and pin buffer                            39.3          36.0
Branch to the OCC's scan input                 97.9          57.1
OCC output (two muxes; one AO222)              41.4          35.4
Tree root                                      25.1          20.0
Tree below the root, clock gate included       184.2         184.3
Latest link register                           387.9         332.8
============================================== ============= =============

The branch gained most: its second repeater and its BUFx24 delay are gone.
The tree below the root is unchanged. The latest shift sink is now a core
register (``u_core.u_cmd_table.overflow_key[5][12]``, 333.3 ps in the clock
report), as the balance step foresaw.

The sign-off command
--------------------

Both configurations ended with SIGNOFF PASS. The ECO's, without its notes and
with the lock line's reason in our words::

  signoff 1.6d: iocaste_nct_occ_clock (block, asap7); logs in build/signoff/iocaste_nct_occ_clock
  N/A   lock         (the locked limits did not lie beside the clone, so nothing was compared)
  PASS  rebuilt      3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 67 s
  PASS  size         2 of 2 items passed, 77 s
  PASS  grid         7 of 7 items passed, 96 s
  PASS  structure    7 of 7 items passed, 103 s
  PASS  bench        18 of 18 items passed, 126 s
  PASS  design       14 of 14 items passed, 331 s
  PASS  coverage     3 of 3 items passed, 341 s
  PASS  equiv        6 of 6 items passed, 360 s
  PASS  frozen       7 of 7 items passed, 423 s
  PASS  macros       15 of 15 items passed, 426 s
  PASS  crossings    16 of 16 items passed, 532 s
  PASS  parasitics   3 of 3 items passed, 585 s
  PASS  electrical   15 of 15 items passed, 586 s
  PASS  lvs          7 of 7 items passed, 603 s
  PASS  slack        49 of 49 items passed, 605 s
  PASS  corners      14 of 14 items passed, 606 s
  PASS  power        5 of 5 items passed, 1957 s
  PASS  ir           2 of 2 items passed, 2328 s
  PASS  clocks       21 of 21 items passed, 2480 s
  PASS  exceptions   3 of 3 items passed, 2480 s
  PASS  sdc          35 of 35 items passed, 2482 s
  PASS  routing      6 of 6 items passed, 2530 s
  PASS  drc          3 of 3 items passed, 2589 s
  PASS  rtl          7 of 7 items passed, 2591 s
  PASS  constrained  26 of 26 items passed, 2595 s
  PASS  mutants      2 of 2 items passed, 2809 s
  PASS  gatesim      24 of 24 items passed, 2963 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       9 of 9 items passed, 240 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS iocaste_nct_occ_clock: 30 passed; not applicable: lock, antenna, levels, record

Its items, from its report:

* frozen: ports, pins, pin order, outline, placement and clock tree
  unchanged but for the 13 cells that the configuration names; goals
  ``cells_added`` 8 (at most 8), ``cells_removed`` 11 (at most 11),
  ``cells_resized`` 3 (at most 3), ``cells_moved`` 0, ``nets_rerouted`` 29
  (at most 50).
* equiv and rtl: the ECO's routed netlist against the synthesized patched RTL
  and against the patched RTL, with ``scan_en`` at 0; in ``rtl`` 5 of 92,178
  compare points rest on 20,000 random cycles.
* slack: setup at SS +90.5 ps in func, +419.1 in shift, +89.0 in capture; at
  FF +336.2, +702.3 and +335.0; func at TT +251.4. Hold at SS +21.0 ps in func
  and capture and +11.7 in shift; at FF +5.0 in every mode; func at TT +11.8.
* clocks: port skew within its limit in every mode and corner; worst clock
  slew 41.9 ps at TT.
* power 120.1 mW on the workload at SS (97.8 mW in the SRAMs); IR drop
  9.18 mV (1.46%) on VDD and 7.02 mV (1.11%) on VSS.
* drc: 0 violations in the 111 windows that the deck ran on, 63,020 stock
  markers not judged.
* coverage 98.3% of lines and 95.3% of branches; mutants 27 of 30 (survivors
  in ``nct_lnk_events``, ``nct_lnk_align`` and ``nct_latency_hist``, as in
  release 1.0; release 1.0's ``nct_clk_mux`` survivor has no OCC mux left to
  live in) and control 19 of 20 (survivor 94, ``nct_apb_regs`` line 126, as
  in run 39).
* faults: 9 of 9, among them the OCC's extra pulse planted in the patched RTL
  and the capture gates held open in the ECO's routed netlist.

Release 1.0's configuration then ran on release 1.0's layout, rebuilt in the
same clone, and ended with ``SIGNOFF PASS iocaste_nct: 29 passed; not
applicable: lock, frozen, antenna, levels, record`` (53 minutes). Its figures
equal run 39's (setup at SS +85.9 ps in capture and +90.0 in func, hold
+4.6 ps, 120.08 mW, 952,708 um of wire), its committed views in
``views/release_1.0`` equal the ones rebuilt from the layout (``rebuilt``, 3
of 3), and its mutant draws left the five survivors of run 39. Both
configurations recorded their figures in ``runs/signoff.csv``; release 1.0's
rows are unchanged.

The project's own checks
------------------------

``make signoff`` then ran the project's checks on the ECO's layout, and all
passed; the whole target took 120.5 minutes.

* ``make clocks-eco`` with the ECO's sign-off parasitics: every group passes
  both limits at SS and FF. Shift: 333.3 ps of insertion and 38.2 ps of skew
  at SS, 226.5 and 34.5 at FF (latest sink
  ``u_core.u_cmd_table.overflow_key[5][12]``). Func at SS: link 265.5 ps,
  core 306.8, APB 194.8; capture at SS: link 276.6, core 318.6, APB on
  ``scan_clk`` 326.8; skew at most 37.6 ps at SS.
* ``make stats-eco``: 126,322 logic cells, 20,937.3 um2, utilization 48.24%
  of the core less macros with taps, SLVT 2.51%.
* ``make xcheck-eco``: 3 control outputs known in 5,853 samples after reset;
  both planted faults caught.
* ``make occ-eco`` and ``make occ-final-eco``: 60 of 60 cases on the patched
  RTL in both simulators and on each OCC's cone of the ECO's routed netlist,
  the 36 switching cases (``scan_en`` falling and rising at nine points of
  the fast period, at both fast periods) included; the planted bugs caught.
* ``make equiv-occ`` and ``make equiv-occ-fault``: the patched OCC equal to
  release 1.0's with ``test_mode`` held low and with every input free, each
  netlist against the other's reference; both proofs end on a difference for
  a patched OCC with the fast and scan selects swapped.
* ``make scan-final-eco``: 8 chains shifted 26,850 cycles with no mismatch.

Not run or not judged
---------------------

* ``signoff run --release`` on the ECO's configuration, since
  ``signoff/pending`` still lists the global route's overflow, which the ECO
  does not change.
* The command's ``lock`` check in the clone (N/A, above).

Release notes
-------------

Release 1.1 is commit ``8233f53``. It changes release 1.0's frozen RTL for
the shift clock insertion that release 1.0 missed (review item R6), by the
OCC patch in ``eco/``, which ``make eco-rtl`` applies to a copy
(``build/eco/rtl``). ``rtl/`` stays release 1.0's.

Release 1.1 stays buildable. ``make final-eco`` builds its layout with the
same final DEF, and ``make views-release-1.1`` its views, which
``views/release_1.1`` keeps. Its whole sign-off stands in this run (SIGNOFF
PASS). Since release 1.2, ``make signoff`` runs its configuration with
``lock``, ``rebuilt`` and ``frozen`` only (run 45).
