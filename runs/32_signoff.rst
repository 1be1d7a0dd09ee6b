Run 32: the whole sign-off
==========================

``signoff run signoff/iocaste_nct.toml -j 8 --record`` ran whole on run 32
(commit ``d274f29``; the layout is rebuilt byte for byte from later commits)
in func at SS, TT and FF and in shift and capture at SS and FF. It took
6,166 s at 8 cores (the machine had up to 24 GB in use, with a CI run
beside it), and ended with SIGNOFF PASS.
``runs/signoff.csv`` holds the 15 figures that it recorded. The console
lines, without the notes::

  signoff 1.6d: iocaste_nct (block, asap7); logs in build/signoff/run32
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 72 s
  PASS  placement    4 of 4 items passed, 82 s
  PASS  structure    7 of 7 items passed, 113 s
  PASS  grid         7 of 7 items passed, 132 s
  PASS  bench        18 of 18 items passed, 133 s
  PASS  design       14 of 14 items passed, 152 s
  PASS  coverage     3 of 3 items passed, 258 s
  PASS  crossings    16 of 16 items passed, 482 s
  PASS  lvs          7 of 7 items passed, 741 s
  PASS  equiv        6 of 6 items passed, 1233 s
  PASS  electrical   15 of 15 items passed, 1240 s
  PASS  parasitics   3 of 3 items passed, 1244 s
  PASS  slack        49 of 49 items passed, 1255 s
  PASS  corners      14 of 14 items passed, 1255 s
  PASS  rtl          7 of 7 items passed, 3254 s
  PASS  macros       15 of 15 items passed, 3448 s
  PASS  power        5 of 5 items passed, 3544 s
  PASS  ir           2 of 2 items passed, 4137 s
  PASS  exceptions   3 of 3 items passed, 4858 s
  PASS  clocks       21 of 21 items passed, 4860 s
  PASS  sdc          35 of 35 items passed, 4862 s
  PASS  constrained  26 of 26 items passed, 5124 s
  PASS  routing      6 of 6 items passed, 5674 s
  PASS  drc          3 of 3 items passed, 5863 s
  PASS  gatesim      24 of 24 items passed, 5890 s
  PASS  mutants      2 of 2 items passed, 6166 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_retire_per_kcycle=1000 bench_cqe_to_trace_cycles=6 synth_cells=1.0642e+05 die_area_um2=51842 core_area_um2=51230 cell_area_um2=20921 wire_length_um=9.6816e+05 power_mw=119.39 period_ns=1 setup_slack_ns=0.077997 hold_slack_ns=0.001845 timed_endpoints=2.18e+05 exceptions=51 excepted_endpoints=62808 max_delays_ns=1
  SIGNOFF PASS iocaste_nct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the run gave, and what they leave out:

* drc: the kit's deck ran on 111 of the die's 552 windows of about 10 um,
  which the command draws with more weight where wires are dense; 78,552
  markers lie in the 12 rules that stock blocks break too and are not judged.
  The other 441 windows were not checked.
* lvs: the kit has no LVS deck. The command traced the GDS's metal and vias
  to the cells' pins and extracted no device; the three SRAM kinds are black
  boxes taken as their LEF pins.
* slack, power, ir: paths through the SRAMs, their power and the IR drop
  rest on the kit's typical-only SRAM views and are estimates. Static IR drop
  is 9.18 mV (1.46%) on VDD and 7.02 mV (1.11%) on VSS, with ideal supplies
  on the 42 M7 pin shapes of each rail. Power is 119.4 mW on the workload
  test at SS, 97.8 mW of it in the SRAMs.
* crossings: structure only; Gray coding, pulse widths and data stability
  are left to the testbench. Shift mode and the scan chains were not searched.
* equiv: compared with ``scan_en`` at 0, without the scan outputs.
* mutants: 26 of 30 caught, and 19 of 20 control mutants (one more control
  mutant was proved equivalent). The five survivors are the ones that the
  README explained at the time.
* routing: nets with a non-default rule were held to the LEF's spacing, not
  to the rule's.

The project's own checks on run 32 (``make clocks``, ``make stats``,
``make xcheck``, ``make scan-final``; the OCC check ran in CI):

* clock report with the sign-off parasitics: func and capture meet 350 ps
  and 80 ps in every domain; shift reads 415.1 ps and 93.4 ps at SS (both
  missed) and 287.8 ps and 75.5 ps at FF (met). The figures are in
  ``runs/30_shift_eco.rst``.
* layout statistics: 127,047 logic cells, 6,228 taps, utilization 48.21% of
  the core less macros, SLVT 2.26% of logic cells.
* four-state check: no control output unknown in 5,853 samples after reset;
  both planted faults caught.
* scan shift on the routed netlist: 8 chains, 26,850 cycles, pass.
