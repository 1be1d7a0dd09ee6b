Runs 30 to 32: shift hold and the routed shift ECO
==================================================

Run 29 left two shift hold misses from ``scan_in[5]`` and ``scan_in[6]`` to
the first registers of their chains (-24 ps at FF in sign-off), which the
flow's own timing had passed. Runs 30 to 32 find the cause, repair hold in
shift with the right constraints, and add a stage after detailed routing
that times shift on the routed wires.

Cause
-----

The shift balance step loaded the design with the functional constraints and
sourced the capture and shift constraints on top of them. Sourcing replaces
clocks, delays and case analysis, but keeps the exceptions that were read
before, among them the functional mode's ``set_false_path -hold -from
[get_ports scan_in*]``. Hold from the scan inputs was therefore never timed
in that step, and its extra 30 ps of input margin did nothing on those ports.
A session that reads the routed database of run 29 with the shift constraints
alone finds the two misses at almost the sign-off figures::

  Hold ECO: before, fast: 2 shift endpoints below 5 ps, worst -23.4 ps
  Hold ECO:   scan_in[6] to u_core.u_cmd_table.overflow_key[30][16]$_DFFE_PP_/SI, -23.4 ps
  Hold ECO:   scan_in[5] to u_core.u_cmd_table.compare_key[2]$_DFF_P_/SI, -19.3 ps

(sign-off: -23.7 and -18.7 ps at FF.)

Fix
---

* Hold in shift is repaired in a session of its own
  (``flow/shift_hold.tcl``) that loads a copy of the shift constraints and
  nothing else. It inserted 1,370 hold buffers in run 32.
* After detailed routing, ``flow/eco_shift.tcl`` extracts the routed wires,
  times shift at both corners with the shift constraints alone, pads the
  scan_clk branches again, adds hold buffers where shift misses 5 ps of hold
  slack, and routes only the nets whose pins changed. Cells that were there
  stay where they are. It ends with functional setup and hold on the same
  database.

Run 30 (the hold session and a hold-only ECO) left no shift endpoint below
5 ps in the flow's extraction.

Run 31 let the ECO take pads out of the core branch as well as add them to
the APB branch, for the least skew. It took both core pads out and added one
to the APB branch (foreseen skew 90.3 ps at SS). The core registers then came
37 ps earlier, which moved the mean arrival that the port budgets count from,
and 30 PCS input paths missed hold in shift by up to 11 ps. The 18 hold
buffers that mended them sit on paths that also carry functional data, and
functional setup fell from +74.7 to +4.7 ps in the flow's final report
(``pcs_up_sop_pos[3]`` to ``u_link.u_up_capture.beat_closed[1]``, through
two HB hold cells). The ECO therefore keeps the core branch's pads.

Run 32 (commit ``d274f29``) adds one pad to the APB branch and six hold
buffers::

  Shift ECO: one pad adds 18.6 ps
  Shift ECO: core branch +0 pads, APB branch +1 pads, foreseen skew 97.4 ps and insertion 407.2 ps
  Shift ECO: hold, 6 cells added, 0 resized, 12 nets to route again
  Shift ECO: after, slow: 0 endpoints below 5 ps of hold slack, worst none
  Shift ECO: after, fast: 0 endpoints below 5 ps of hold slack, worst none
  worst slack max 74.67
  worst slack min 5.80

``signoff run --only slack,electrical`` on run 32 passes both (the one failing
item was the pending row for slack, now removed)::

  PASS  electrical   15 of 15 items passed, 1183 s
  FAIL  slack        49 of 50 items passed, 1188 s
        fail pending/*: nothing fails under the pending row iocaste_nct:slack: remove the row
  figures: period_ns=1 setup_slack_ns=0.077997 hold_slack_ns=0.001845

======================= ============ ============ ============
Sign-off slack          Run 29       Run 32       Limit
======================= ============ ============ ============
Setup, SS, func         +69.3 ps     +82.4 ps     0
Setup, SS, capture      +69.3 ps     +78.0 ps     0
Hold, FF, func          +5.7 ps      +5.7 ps      0
Hold, FF, shift         -23.7 ps     +1.8 ps      0
Hold, SS, shift         -20.4 ps     +15.7 ps     0
======================= ============ ============ ============

The shift hold at FF meets by 1.8 ps, where the flow's extraction read 5 ps:
the flow's extraction reads these port paths about 3 ps better than sign-off.

Global routing of runs 30 to 32 ends with 11 edges over capacity by one or
two tracks, the tightest at (222.3, 52.4) um in the crossing column, and
detailed routing, and the ECO's routing after it, end with no violation.

Shift clock
-----------

The project's clock report on run 32, with the sign-off parasitics of the
partial run:

======== ====== ====== ============== ========= ======
Mode     Corner Domain Insertion (ps) Skew (ps) Result
======== ====== ====== ============== ========= ======
shift    SS     all             415.1      93.4 FAIL
shift    FF     all             287.8      75.5 PASS
capture  SS     apb             339.8      18.1 PASS
capture  SS     cor             344.6      48.3 PASS
func     SS     cor             313.2      48.3 PASS
======== ====== ====== ============== ========= ======

Against run 29 (412.1 ps and 109.3 ps at SS, 84.5 ps at FF), the shift skew
now meets at FF and misses by 13 ps at SS. The APB domain in capture reads
339.8 ps, 7.8 ps later than the flow's extraction (332.0 ps), inside the
15 ps that the ECO keeps back. The link registers, at up to 400 ps in the
flow's extraction, set both the insertion and the skew: scan_clk enters on
the west edge, and its branch to the link OCC is 300 um long.

A trial outside the repository put ``scan_clk`` on the south edge, 100 um
west of the link region. At the tree stage it read the link registers' mean
arrival in shift at 327 ps, against 410 ps with the pin on the west edge. The
requirements put the scan pins on the west edge, so the trial was not kept.

DRC markers of run 28
---------------------

The deck had written markers of M4.W.5, M5.W.5, V1.M2.EN.2, M2.A.1, M3.A.1,
GCUT.AUX.1, M3.S.2 and M3.S.6 in the window files of run 28's sign-off run.
Each was located against the window that it came from: every one lies in the
0.6 um margin that the cut adds around its window, and none touches the window
itself. A cell that straddles the margin's outer edge keeps only the shapes
that reach into it, which fits markers such as a gate cut without its gate,
though that was not traced shape by shape. The drc check counts only markers
that touch their window, so none of them counts, and the pending row for drc
was removed. The whole sign-off on run 32 judges the DRC afresh.
