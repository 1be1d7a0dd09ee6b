Run 52: release 1.5's release run, and trials on the shift insertion
===================================================================

Run 52 is the release run of release 1.5 at ``b1481ec``, whose RTL, flow and
layout are run 51's (``runs/51_release_1_5.rst`` gives the causes, mends,
tests and figures before and after). Before it, the shift insertion miss of
run 51's layout was taken up in trials on the routed layout and on the clock
tree stage. None of them lowered it, so the release run built the layout of
run 51 unchanged and the miss is listed.

Release run
-----------

A clean clone of ``b1481ec`` beside the locked limits, with ``build/`` a link
to an empty folder and an empty HOME:

1. ``make final-gates gates-synth NUM_CORES=4`` built the layout from the RTL
   in 17.9 minutes. Its final DEF is run 51's byte for byte (md5
   2687c07e...).
2. ``make signoff SIGNOFF_CORES=10 NUM_CORES=4`` ran the whole sign-off of
   ``signoff/iocaste_nct_repairs.toml`` under ``--release``, then the
   project's checks of the layout.

The sign-off under ``--release`` gave **SIGNOFF FAIL**: 29 checks passed,
``size`` and ``goals`` failed on the two items that ``signoff/pending`` lists
(150,240 synthesized cells against 150,000; a die of 65,162 um2 against the
outline goal of 51,842), which a run under ``--release`` does not accept, and
``frozen``, ``antenna`` and ``levels`` were N/A. ``record`` passed (18 of 18
figures within 2% of run 51's), ``rebuilt`` passed on the committed views,
and the bench, gatesim (24 of 24) and mutants checks ran the final testbench
(mutants 26 of 30 and 17 of 20, one more proved equivalent). The sign-off
took 147 minutes at 10 threads, longer than run 51's with other runs beside
it early on.

.. code-block:: text

   FAIL  size         1 of 2 items passed, 59 s
           fail cells: 1.5024e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned [open: ...]
   PASS  slack        49 of 49 items passed, 3955 s
   PASS  ir           2 of 2 items passed, 4053 s
   PASS  drc          3 of 3 items passed, 8022 s
   PASS  mutants      2 of 2 items passed, 8340 s
   PASS  clocks       21 of 21 items passed, 8434 s
   PASS  gatesim      24 of 24 items passed, 8472 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 65162 (at most 51842) [open: ...]
   PASS  faults       11 of 11 items passed, 430 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL iocaste_nct_repairs (not signed off): 29 passed; failed: size, goals; not applicable: frozen, antenna, levels

Its figures equal run 51's: setup +76.5 ps at SS, hold +5.2 ps at FF, 62.43
mW on the workload at SS, static IR drop 4.66 mV on VDD and 3.51 mV on VSS,
150,240 synthesized and 181,780 placed logic cells, ``bench_fullrate_drops``
251.

The project's checks inside ``make signoff``:

* clock report: **FAIL** on shift insertion alone, 364.0 ps at SS (skew
  47.6 ps); every other group passes, with the same figures as run 51 (func
  link 292.3, core 311.0, APB 194.4 ps; capture 303.9, 322.5, 329.0 ps),
* layout statistics: PASS, 6.74% SLVT of 181,780 logic cells,
* unknown-state check: PASS, with both planted faults caught,
* OCC cases: 60 of 60 in both simulators on the patched RTL and on each OCC's
  cone of the routed netlist, the planted extra pulse caught (6 of 60 pass
  with it),
* OCC proofs (``make equiv-occ``) and their fault: PASS,
* scan shift through the 8 chains of the routed netlist: PASS,
* wrapper gate check: PASS, 3 of 3 planted faults caught,
* page-map collision check: PASS (101,607 reads and 17,332 writes checked),
  the planted wrap fault caught in 1 of 12 runs.

``make signoff`` ran every step and failed at the end on the sign-off
command and on the clock report alone. The whole release run took 188
minutes (build 18, sign-off 147, project checks 23).

Shift insertion trials
----------------------

Run 51's layout misses the shift insertion limit: 364.0 ps at SS in the
clock report against 350 ps (359.6 ps by the flow's own extraction). Nearly
the whole link domain is late in shift, not a few paths: in run 51's layout
10,927 of its 20,432 clock pins arrive after 350 ps at SS, gated and ungated
ones alike (medians 348 to 354 ps by kind). Every link pin's path runs through
the same four stages: the ``scan_clk`` pin buffer at the west edge, about 280
um of wire with one repeater along the south edge to the link OCC's output
mux at x = 299 um (129.1 ps at its output), the link tree's root buffer
beside it, and 113 um of wire up to the tree's first branch point (189.0 ps
at its output). The tree below has four more levels of buffers before the
clock gates, one of them a level of single-load buffers that balance the
gated branches against the ungated ones.

Three kinds of change were tried, each judged before detailed routing of a
new layout (on the clock tree's own latency estimate) or on the routed layout
itself (by the flow's extraction). None lowered the link domain's latest
arrival, so the layout stays as run 51 made it, and the miss is listed.

On the routed layout, with ``make trial-shift`` (``flow/trials/``, one trial
at a time; link domain's latest shift arrival at SS by the flow's
extraction, 359.6 ps before):

================================================ ============ =========
Change                                           Latest, link Change
================================================ ============ =========
A buffer of its own (BUFx24) at the ``scan_clk``  365.6 ps     +6.0 ps
pin for the link branch
The branch repeater moved from x = 150 to 170 um  361.0 ps     +1.4 ps
and made BUFx16f
The tree's root buffer moved halfway to its load  381.0 ps     +21.4 ps
and made BUFx16f
================================================ ============ =========

A buffer of its own at the pin sharpened the repeater's input (44.6 ps of
slew against 56.6) but added its own delay; the repeater moved east drove the
mux's input faster but took longer to be reached; and the root moved away
from the mux left the mux, a two-strength AO222, to drive 56 um of wire (59.1
ps of slew at its output).

From the clock tree stage of a new layout (same placement as run 51; the
tree builder's estimate of the link tree's latest latency, 287.6 ps in run
51):

================================================ ============ =========
Change                                           Latest, link Change
================================================ ============ =========
BUFx24 and BUFx16f added to the tree's buffers    294.5 ps     +6.9 ps
``-max_slew`` 70 ps in place of 55                291.6 ps     +4.0 ps
``-max_skew`` 80 ps in place of 60                287.6 ps     0
Each clock gate copied for every group of its     294.1 ps     +6.5 ps
registers within 24 um, at the group's centre
(1,018 copies of 691 gates;
``flow/trials/cts_gate_copies.patch``)
The same copies, each gated net driven by its     287.8 ps     +0.2 ps
gate alone with no buffer below it
(``flow/trials/cts_gate_copies_driven_alone.patch``)
================================================ ============ =========

The last trial also left 133.9 ps of slew at a register. The copies tested
whether the gated branches that need a buffer of their own set the depth of
the whole tree; they do not: the tree's depth follows from a root at the
south-west corner of the link region, about 20,000 pins over 210 x 128 um,
and the balance of gated against ungated pins. The tools' README gives one
more trial with an option of the tree builder's own, which changed nothing.

What limits it: the link OCC stands beside the ``lnk_clk`` pin at the west
end of the link region, as the architecture places it, so in shift the clock
crosses about 280 um from the west ``scan_clk`` pin before the link tree
begins (129.1 ps to the mux's output, against 60.9 ps for ``lnk_clk`` in
func), and the tree from that corner takes 200 to 230 ps. Release 1.4's die,
30 um narrower, had 348.3 ps. Moving the OCC to the middle of the link
region, which would shorten the tree, departs from the architecture's
floorplan and was not tried.
