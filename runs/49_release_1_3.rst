Run 49: release 1.3, tests for two mutants and the release run
==============================================================

Run 49 finishes release 1.3 (run 48 laid it out and gives the causes, mends
and tests of the ten repairs). It adds two testbench phases for the mutants
that survived run 48, renews the bench figure of the record, and makes the
release run.

Steps:

1. Tests (commits ``d8a7434`` and ``c06102a``, testbench only; the RTL and
   the layout are run 48's).
2. ``signoff run signoff/iocaste_nct_repairs.toml --only
   lock,design,bench,coverage,mutants`` and the same for
   ``signoff/iocaste_nct.toml``, 7 threads each, in the working copy: 26 of 30
   of the all draw caught on both, so the two mutant rows left
   ``signoff/pending`` (commit ``f01a683``).
3. The same checks of ``signoff/iocaste_nct_repairs.toml`` with ``--record``,
   10 threads: the three bench figures written into ``runs/signoff.csv``
   (``bench_fullrate_drops`` 254 to 253; commit ``3cde3ab``).
4. The release run: a clean clone of ``3cde3ab`` beside the locked limits,
   with ``build/`` a link to an empty folder, in which ``make final-gates
   gates-synth NUM_CORES=4`` and then ``make signoff SIGNOFF_CORES=12
   NUM_CORES=4`` ran (84.9 minutes for the second). The clone ran with the
   session's HOME, not an empty one.
5. ``tests/run_periods.sh --jobs 8`` in the working copy for the
   specification's full-rate table.

Mutant tests
------------

Order queue (``nct_lnk_queue``, ``u_order_queue``, index 2 and port 1: the
compare ``position[1] == 2`` read as ``== 0``). Port 1 carries only the last
events of a walked list completion. The mutant leaves place 2 as it was when
port 1's event should go there, which shows only if place 2 holds a doorbell
mark while the queue's count is 1 or 2. The places above the count keep old
marks, and a pop moves them down from the top place, which keeps its own; so
once the queue has been full with a doorbell last, every free place reads as a
doorbell. The new burst phase ``held_list_tails`` fills all twenty places
(four short list completions and sixteen doorbells, held behind 26 upstream
reads two to a beat), then holds one or two events with a walked PRP list of
5, 6 or 7 entries behind them, so that the list's last events take place 2,
two in a cycle or the tail alone. With the mutant the list's installs go
missing (``page installs: MAP_USED still reads 00000026 after 60 reads,
waiting for 00000027``). A scratch copy of the RTL with a plusarg-selected
place and port (not in the tree) gave the catch; 30 reads in the first window
lost lookups at the lookup queue and 28 still lost one, so the window uses 26.

Install queue (``nct_sqe_parse``, line 232: entry 0's drop test reads entry
1's command). Run 48's phase caught it only where the queue's tail happened to
lie, and with the burst phase merged it survived the sign-off's draw again.
A free of a completed read's queued request does nothing visible either way,
since its install finds the command gone; a live read's request dropped for a
neighbour's free loses a page. The map phase ``frees_while_queued`` now
completes the second and fourth of four queued one-page reads, so each live
read lies just ahead of a completed one, and runs ten times. A round takes
five install queue entries (the 32-page SGL block is one request), so the ten
rounds put a live read ahead of a completed one at each of the 16 entries. A
scratch copy in which entry e reads entry e + 1 fails the map run for every e
from 0 to 15.

Both phases pass in Verilator and in the four-state simulator with every
other run (12 of 12 in each). The two simulators' logs of the map run differ
in the APB polls of ``MAP_USED`` (the four-state run polls three more times),
as run 47 describes for other runs.

Sign-off figures
----------------

The release run, ``signoff run signoff/iocaste_nct_repairs.toml -j 12
--release`` inside ``make signoff``: **SIGNOFF FAIL**, 30 checks passed,
``goals`` failed on ``die_area_um2`` alone (53,802 um2 against the outline goal
of 51,842 um2), the item that ``signoff/pending`` lists and that a run under
``--release`` does not accept; ``frozen``, ``antenna`` and ``levels`` were
N/A. ``record`` passed (18 of 18 figures within 2% of ``runs/signoff.csv``)
and ``rebuilt`` passed on the committed views. The final DEF of the clone is
the working copy's file of run 48 (``a05554b6...``), and the clock stage's
(``ef1a7bab...``) too.

=================================== ================ ================
Figure                              Release 1.2      Release 1.3
                                    (runs 45, 47)    (run 49)
=================================== ================ ================
Setup, worst (capture at SS)        +88.2 ps         +46.8 ps
Setup, func at SS / FF              +90.8 / +337.0   +48.6 / +353.6
Hold, worst (FF, every mode)        +4.3 ps          +1.1 ps
Hold at SS, every mode              +11.7 ps         +17.7 ps
Shift insertion at SS / FF          334.4 / 226.4    344.1 / 236.3
Power on the workload at SS         58.52 mW         59.05 mW
of it in the SRAMs                  36.43 mW         36.42 mW
Static IR drop, VDD / VSS           3.48 / 3.75 mV   5.33 / 3.93 mV
Cells after synthesis               107,816          116,411
Logic cells, routed                 126,355          136,804
SLVT share                          2.51%            1.82%
Utilization (logic and taps)        48.28%           48.77%
Die                                 51,842 um2       53,802 um2
``bench_fullrate_drops``            1,419            253
Mutants caught, all / control       26/30, 20/20     26/30, 18/20
Line / branch coverage              --               98.6% / 96.2%
=================================== ================ ================

The remaining survivors of the all draw are mutants 3 (``nct_lnk_events``
line 327, bit 2 of the doorbell kind compare), 4 (``nct_lnk_align`` line 116,
the flush constant), 24 (``nct_latency_hist`` line 31) and 28
(``nct_clk_select``, the core OCC's scan select tied low, caught by the OCC
cases only). The control draw's survivors are 94 (``nct_apb_regs`` line 127),
95 (``nct_page_map`` line 329) and 105 (``nct_lnk_events`` line 465).

The worst static drop on VDD lies at the core clock's first trunk buffer
(``clktrunk_cor_clk_0``, a BUFx24 at x = 19 um, y = 58.6 um), beside the
command table's first macro near the west edge: 0.6247 V there. The
specification's estimate of the grid takes cells by their power per area and
does not cover one strong buffer's current in a short row, so the measured
5.33 mV lies above the estimate's 3.31 mV for a register file. It is 0.85% of
the slow corner's supply, within the limit of 2%.

Project checks on the layout (all passed inside ``make signoff``): clock
report (26 groups, insertion at SS: func link 271.8, core 301.0, APB 188.7 ps;
capture link 283.1, core 312.0, APB 322.2 ps; shift 344.1 ps; skews at most
44.0 ps), layout statistics, the unknown-state check with its two planted
faults, OCC cases 60 of 60 on the patched RTL and on each OCC's cone of the
routed netlist with the deliberate bug caught, both OCC proofs and their fault,
scan shift through 8 chains (27,065 cycles), and the wrapper gate check (12 of
12 runs, 178,725 reads and 112,068 writes compared, 3 of 3 planted faults
caught).

Full rate at several core periods
---------------------------------

``tests/run_periods.sh`` on ``rtl/``: every run passes in both simulators at
1.176, 1.000, 1.010, 1.050, 1.100 and 1.200 ns, and the workload run fails its
retire measurement at 0.950 ns in both (949 per 1,000 cycles), as in runs 47
and 48. At 1.176 ns the full-rate phase drops 255 events at the FIFO (first
drop at event 835) and loses 2,809 at the lookup queue; the table is in the
specification, section Full-rate run. The sign-off's bench check runs the
patched copy and reports 253.

Sign-off excerpt
----------------

The check lines and verdict of the release run, from its output::

  signoff 1.6d: iocaste_nct_repairs (block, asap7); logs in build/signoff/iocaste_nct_repairs
  N/A   frozen       the configuration freezes nothing
  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 46 s
  PASS  placement    4 of 4 items passed, 55 s
  PASS  structure    7 of 7 items passed, 80 s
  PASS  grid         7 of 7 items passed, 88 s
  PASS  bench        18 of 18 items passed, 115 s
  PASS  design       14 of 14 items passed, 246 s
  PASS  coverage     3 of 3 items passed, 320 s
  PASS  crossings    16 of 16 items passed, 320 s
  PASS  equiv        6 of 6 items passed, 353 s
  PASS  lvs          7 of 7 items passed, 571 s
  PASS  electrical   15 of 15 items passed, 863 s
  PASS  parasitics   3 of 3 items passed, 866 s
  PASS  slack        49 of 49 items passed, 874 s
  PASS  corners      14 of 14 items passed, 874 s
  PASS  macros       15 of 15 items passed, 1314 s
  PASS  rtl          7 of 7 items passed, 2370 s
  PASS  power        5 of 5 items passed, 2412 s
  PASS  ir           2 of 2 items passed, 3258 s
  PASS  drc          3 of 3 items passed, 3455 s
  PASS  routing      6 of 6 items passed, 3662 s
  PASS  mutants      2 of 2 items passed, 3748 s
  PASS  clocks       21 of 21 items passed, 3811 s
  PASS  exceptions   3 of 3 items passed, 3811 s
  PASS  sdc          35 of 35 items passed, 3814 s
  PASS  gatesim      24 of 24 items passed, 3829 s
  PASS  constrained  26 of 26 items passed, 4053 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  FAIL  goals        2 of 3 items passed, 0 s
  PASS  faults       11 of 11 items passed, 358 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL iocaste_nct_repairs (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels
  fail die_area_um2: 53802 (at most 51842) [open: ... the pending row, cut here]

Clock report, summary rows at SS (``make clocks-gates`` in the same run)::

  mode     corner domain   kind         clock      sinks  buffers  levels  fanout      min     mean      max  insertion    skew status reason
  func     SS     lnk      tree         lnk_clk    14580      490       9      29    227.8    256.8    271.8      271.8    44.0 PASS   -
  func     SS     cor      tree         cor_clk    16630      430       8      64    264.1    287.4    301.0      301.0    36.9 PASS   -
  func     SS     apb      tree         apb_clk      193       16       6      21    183.1    186.7    188.7      188.7     5.6 PASS   -
  func     SS     lnk_occ  occ_control  lnk_clk        7        1       1       8     30.5     30.6     30.7       30.7     0.2 PASS   -
  func     SS     cor_occ  occ_control  cor_clk        7        2       2       8     93.2     93.3     93.3       93.3     0.2 PASS   -
  shift    SS     all      tree         scan_clk   31403      936      12      64    300.1    327.9    344.1      344.1    44.0 PASS   -
  shift    SS     lnk_occ  occ_control  lnk_clk        7        1       1       8     30.5     30.6     30.7       30.7     0.2 PASS   -
  shift    SS     cor_occ  occ_control  cor_clk        7        2       2       8     93.2     93.3     93.3       93.3     0.2 PASS   -
  capture  SS     lnk      tree         lnk_clk    14580      490       9      29    239.1    268.0    283.1      283.1    44.0 PASS   -
  capture  SS     cor      tree         cor_clk    16630      430       8      64    275.1    298.4    312.0      312.0    36.9 PASS   -
  capture  SS     apb      tree         scan_clk     193       16      12      21    316.6    320.2    322.2      322.2     5.6 PASS   -
  capture  SS     lnk_occ  occ_control  lnk_clk        7        1       1       8     30.5     30.6     30.7       30.7     0.2 PASS   -
  capture  SS     cor_occ  occ_control  cor_clk        7        2       2       8     93.2     93.3     93.3       93.3     0.2 PASS   -

What stays open
---------------

* The die is 3.8% over the outline goal (``signoff/pending``), so release 1.3
  does not reach SIGNOFF PASS under ``--release``.
* Hold at FF is +1.1 ps in every mode, the thinnest margin of the releases.
* The four mutant survivors above and the three of the control draw.
* Untested: a link reset or disable while a FIFO reservation is open, and skip
  entries after an errored long TLP.
