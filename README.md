# Iocaste-NCT

Iocaste-NCT is the NVMe command tracer of a PCIe Gen5 protocol analyzer. It
watches both directions of one x8 link on the PCS clock (`lnk_clk`, 1 GHz),
turns doorbells, submission-entry fetches, PRP and SGL lists, data transfers
and completion-entry writes into events, and carries them to the core clock
(`cor_clk`, 850 MHz) through a 128-deep two-clock FIFO. The core tracks queues
and outstanding commands, checks every completion entry against its queue's
tail and phase, bins its latency and sends a 128-bit trace record north. APB
configures the block and reads its counters and histogram. The block is one
flat level, `iocaste_nct`, in ASAP7 with 14 SRAM macros, and the chip carries
two.

![Routed layout of release 1.4, run 50: cells by unit (link green, core yellow, event FIFO magenta, APB cyan)](runs/routed_gates.png)

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.4 | `43240ff` | five mends of the event intake and the page installs, and two faults found on the way, laid out from the RTL in one run of the flow with its clock and gate stages | release run 50: SIGNOFF FAIL under `--release` on the die area alone (11.1% over the outline goal, listed in `signoff/pending`); 30 checks passed, record 18 of 18; every project check passed (clock report, statistics, unknown-state check, OCC cases 60/60 and proofs, scan shift, wrapper gate check 3/3 faults, page-map collision check with its fault) |
| 1.3 | `3cde3ab` | ten functional repairs in the RTL, laid out from the RTL in one run of the flow with its clock and gate stages | release run 49: SIGNOFF FAIL under `--release` on the die area alone (3.8% over the outline goal, listed in `signoff/pending`); 30 checks passed, every project check passed |
| 1.2 | `cb19971` | a clock gate in front of each of the 25 SRAM clock pins, on release 1.1's routed layout | SIGNOFF PASS under `--release`, run 45 |
| 1.1 | `8233f53` | the shift clock ECO on release 1.0's layout | SIGNOFF PASS, run 41 |
| 1.0 | `c0edc9e` (no tag) | the first layout | SIGNOFF PASS, runs 39 and 41 |

Release 1.4 mends five faults of release 1.3's event intake and page installs
(`runs/50_release_1_4.rst` gives each cause, its mend, its test and the
figures before and after): a FIFO that stopped after an errored walked
completion, walked list events lost behind an older upstream request, device
reads to pages in turn lost at the lookup queue, the core held for a few
hundred cycles while page installs waited, and gap records with a wrong
timestamp. The downstream event queue has 9 places, the page map keeps the
results of eight pages in flops, and the map writer prepares a page in two
core cycles and writes up to eight under one grant of the write handshake.
A review of the changed plan (`doc/design_review.rst`, H1 to H13) and a
collision check bound into the page map found two more faults, which are
mended too. Release 1.3 (`runs/48_repairs.rst`, `runs/49_release_1_3.rst`)
mended ten faults of release 1.2.

The RTL in `rtl/` is release 1.4's. The OCC and macro clock gate patches in
`eco/` apply to a copy of it, and the layout is one run of the flow: the
flow's stages, the shift clock stage and the macro clock gate stage. The views
in `views/` are release 1.4's; those of releases 1.0 to 1.3 are in
`views/release_1.0` to `views/release_1.3`.

Only SIGNOFF PASS is signed off. Releases 1.3 and 1.4 add logic, and at the
specification's 52% starting utilization in its 4:1 strip, both kept, the die
is 57,607 um2 against the outline goal of 51,842 um2 (11.1% over);
`signoff/pending` lists the miss, and a run under `--release` accepts no
pending item. Release 1.2 (`cb19971`) stays the last release with SIGNOFF
PASS.

Releases 1.0 to 1.2 rebuild at their own commits above, with their ECOs on
release 1.0's and release 1.1's layouts. The targets that served them alone
(`make gate-estimate`, `make views-release`, `make views-release-1.1` and the
grade targets of `flow/grade.mk`) stay in the tree, outside the build and CI,
and run at commit `a670675`.

## Targets

Figures of release 1.4 (run 50): the whole sign-off of
`signoff/iocaste_nct_repairs.toml` with `--record` and the project's checks
on the layout in the working copy, and the release run of the same
configuration from a clean clone of `43240ff`, whose layout is built again
with the same settings. Release 1.3's figures are in runs 48 and 49, release
1.2's in runs 45 and 47, release 1.1's in run 41 and release 1.0's in run 39.
The block is flat, so every timing figure is of the one flat level.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS and FF in func, shift and capture | no negative slack, routed | func +38.3 ps at SS, +351.9 at FF (+257.3 at TT); shift +440.1, +717.5; capture +38.3, +351.9 | sign-off, run 50 |
| Hold at SS and FF in func, shift and capture | no negative slack, routed | func and capture +19.3 ps at SS, shift +16.8; +4.1 at FF in every mode (func +11.3 at TT) | sign-off, run 50 |
| Insertion delay per domain, func and capture | 350 ps at SS | func: link 280.0, core 313.9, APB 213.0; capture: link 291.3, core 325.1, APB 326.8 | clock report, run 50 |
| Insertion delay, shift (all registers and macros as one domain) | 350 ps at SS | 348.3 ps at SS, 239.0 at FF (release 1.3: 344.1 at SS) | clock report, run 50 |
| Skew per domain, func and capture | 80 ps | 0.1 to 34.9 ps at SS, 0.1 to 29.4 ps at FF | clock report, run 50 |
| Skew, shift | 80 ps | 40.6 ps at SS, 36.6 at FF | clock report, run 50 |
| Power on the workload at SS | reported | 60.11 mW (release 1.3: 59.05) | sign-off, run 50 |
| Events retired per 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload run, run 50 |
| Completion entry, FIFO read to trace port | at most 9 core cycles | 6 | testbench, workload run, run 50 |
| Full-rate stream at 850 MHz | dropped events counted | 255 dropped at the FIFO on the patched RTL (release 1.3: 253, before two test phases moved the stream's start) | sign-off bench, run 50 |
| OCC pulses and switching | exact 0, 1, 2 pulses, no runt | 60 of 60 cases pass on the patched RTL and on each OCC's cone of the routed netlist | `make occ-gates`, `make occ-final-gates`, run 50 |
| Clock gating and pulse width at every gate | no violation | the sign-off times every gate's enable in its setup and hold, and every pulse-width item passes | sign-off, run 50 |
| Gated wrappers against ungated ones | same read data, memory words and clock edges only at accesses | 12 of 12 testbench runs; 3 of 3 planted faults caught | `make gate-check`, `make gate-check-fault`, run 50 |
| Page-map reads against the core's writes | no read of a set while the core writes it | 12 of 12 testbench runs, 19,811 reads and 15,335 writes checked; the planted wrap fault caught | `make map-check`, `make map-check-fault`, run 50 |
| Control outputs after reset, four states | none unknown | none | `make xcheck-gates`, run 50 |
| Outline | die at most 51,842 um2 | **open**: 478.39 x 120.42 um, 57,607 um2, 11.1% over (release 1.3: 53,802) | sign-off goal, run 50; `signoff/pending` |
| Floorplan | 4:1 strip, 52% starting utilization | core 477.31 x 119.34 um, 52.0% from the synthesized netlist | the specification, section Sizing (run 50) |
| Utilization of the core, routed | reported | 49.50% (logic and taps over core less macros) | `scripts/layout_stats.sh`, run 50 |
| SLVT share of cells | at most 28% | 3.76% | `scripts/layout_stats.sh`, run 50 |
| Routing layers | M1 to M7 | M2 to M7, no router violation | run 50 |
| Static IR drop per rail | at most 2% (12.6 mV) | 3.45 mV (0.55%) on VDD and on VSS, static, with ideal supplies on the M7 pins; an estimate, as the SRAMs' power is | sign-off, run 50 |
| Scan | eight chains, none across a domain | 8 chains, shift passes on the routed netlist | `make scan-final-gates`, run 50 |
| Mutants | sign-off bars | 26 of 30 of the all draw, 17 of 20 of the control draw | sign-off source checks, run 50 |
| Cells | about 50,000 planned, corrected to about 130,000 placed cells (the specification, section Sizing) | 127,142 synthesized, 151,929 routed logic cells | sign-off size check and `scripts/layout_stats.sh`, run 50 |

## 1 GHz core grade (estimate, no release)

A `cor_clk` of 1 GHz would let the core keep up with full-rate traffic down to
44-byte payloads instead of 56 (the specification, section Throughput). Run 46
(`runs/46_grade_estimate.rst`) timed release 1.2's layout at 1.000 ns with the
sign-off parasitics: func -85.2 ps at SS (139 endpoints, all in the core),
capture -85.2, shift +419.1, hold at FF +4.5. A trial ECO of sizes and
threshold swaps only (280 cells, 13 moved by legalization, no hold buffer,
SLVT 2.58%) brought func and capture to +3.7 ps with the flow's extraction and
+5.8 ps in the sign-off command's timing check, at 60.97 mW on the workload
(+4.2%). The data support the ECO route. Nothing of the trial is released,
and neither release 1.3's nor release 1.4's layout (+38.3 ps at 1.176 ns)
has been timed at 1.000 ns.

Run 47 (`runs/47_testbench_clocks.rst`) readied the testbench for the grade.
Every design input now changes away from the edges of the clock that samples
it, and every run passes in both simulators at `cor_clk` periods of 1.000,
1.010, 1.050, 1.100, 1.176 and 1.200 ns. The burst run ends with a full-rate
stream of one event per link cycle for 20,000 cycles: no event is dropped
at 1.000 ns. At 1.176 ns release 1.2's patched RTL dropped 1,419; release
1.4's RTL in `rtl/` drops 254 (first drop at event 836) and its patched copy
255 (run 50). The
grade's limits are in `signoff/iocaste_nct_1ghz.limits.toml`, which no
configuration includes yet.

## What is closed and what is open

Closed: the documents in `doc/`, the protocol models, the RTL and its
testbench, coverage and mutants, the constraints of the three modes, the flow
to the GDS with both equivalence checks and its clock and gate stages, setup,
hold and the clock limits in every mode at SS and FF, the hand-off views, the
project's checks with their planted faults, and CI. The five mends of release
1.4: each is mended with a test phase that fails on release 1.3 and passes on
release 1.4 in both simulators (one of them, the errored walk, was seen to fail
in Verilator with a later phase left out, because that phase stops the run
first on release 1.3), and run 50 (`runs/50_release_1_4.rst`) laid the
release out once and made its record and release runs.

Open:

- Outline: release 1.4's die is 57,607 um2, 11.1% over the outline goal of
  51,842 um2, because releases 1.3 and 1.4 add logic and the specification's
  52% starting utilization and 4:1 strip are kept (`signoff/pending`). Under
  `--release` this item makes the release run SIGNOFF FAIL, so release 1.4 is
  not signed off; release 1.2 (`cb19971`) is the last release with SIGNOFF
  PASS.
- Shift insertion is 348.3 ps at SS, 1.7 ps inside the 350 ps limit (release
  1.3: 344.1), and hold at FF is +4.1 ps in every mode.
- The batch hold of the map writes (review finding H1): a lookup into a set
  that a batch holds stops the in-order lookup queue for up to about 18 ns,
  so device requests to the pages being installed can be lost at the lookup
  queue at rates that lose nothing otherwise, and a walk behind them can
  overflow its queue. It is stated in the specification, section Limitations,
  as an estimate, and no test covers it.
- The mended handshake's wait before a new request (H3, H4) rests on a
  derivation. Its test phase (link resets across a batch's writes) and the
  page-map collision check pass, but neither was seen to fail on the old
  handshake, whose fault the macro model does not show. No core-reset phase
  across a batch or the sweep was written.
- The downstream queue's depth of 9 rests on a sweep of cases in the
  testbench, not a proof. In a measurement-only build with a queue of 16 and
  probes, the scoreboard once received a gap where a completion record was
  due; it was not followed up.
- The collision check catches the batch wrap fault only in the reset_link
  run, and the testbench alone, without the bound check, does not.
- Mutant survivors of run 50's draws: 3 (`nct_lnk_events`, line 329), 4
  (`nct_lnk_align`, line 116), 24 (`nct_latency_hist`, line 31) and 28
  (`nct_clk_select`, caught by the OCC cases only) of the all draw, as in run
  49; the control draw leaves 100 (`nct_lnk_queue`, line 55), 104
  (`nct_lnk_events`, line 467) and 108 (`nct_map_writer`, line 525), with no
  test written for them. The bars are met (26 of 30, 17 of 20).
- A PRP list holds the core's later events while its pages install, about
  3.4 ns for each entry beyond 16 (an estimate), so a long list in a dense
  stream can still fill the FIFO; the map run checks lists of 31 and 64
  entries in a stream of 0.75 events per ns.
- Device requests to more than eight pages in turn are answered at one per
  cycle, the limit of the map's read port, and a stream of them faster than
  that is lost in part at the lookup queue (the specification, Units).
- Untested: a link reset or a disable of the tracer while a FIFO reservation
  behind a long TLP is open.
- Global routing ends with 11 congestion markers (7 on release 1.3).
  Detailed routing leaves no violation, and the sign-off's `routing` and
  `drc` checks pass.
- The command table loses inserts at high occupancy (about 30% of inserts in
  steady state at 512 outstanding commands), a property of the planned two-way
  table (the specification, section Command-table occupancy).
- Known limitations of the function, such as a data page shared by two live
  commands, are listed in the specification, section Limitations.
- Release 1.0's shift ECO keeps its own copy of the route-the-changes
  procedure (its scripts stay as they were), and the grade's timing script
  repeats the clock report's reading of the kit's views.
- 1 GHz grade: the layout's implementation and the grade's sign-off
  configuration (which must include `signoff/iocaste_nct_1ghz.limits.toml`
  alone) are still to come, and run 46's ECO trial on release 1.2 leaves a
  thin margin (+3.7 ps with the flow's extraction, +5.8 ps in the sign-off's
  check).
- At `cor_clk` 0.950 ns, faster than `lnk_clk`, the workload run fails its
  retire measurement in both simulators (949 per 1,000 cycles), because the
  measurement relies on arrivals outrunning the core (runs 47 to 50). It
  passes at every period from 1.000 to 1.200 ns.
- Under sustained overload upstream requests are also lost at the lookup
  queue, with no gap event: at 850 MHz the full-rate run loses 3,065 of its
  20,000 events (254 at the FIFO, 2,811 at the lookup queue) on `rtl/`,
  against the 15% that the rates give (run 50, the specification, section
  Full-rate run).
- `make signoff-record` names the hand-off views before `flow/views.mk`
  defines them, so it does not build them: run `make views` first. `make
  signoff` gets them from `flow/views.mk` and built them in run 50.
- The power saving of the macro clock gates is an estimate, on the kit's SRAM
  views and the workload's access rates (runs 42 and 45).

## Building and testing

You need the sign-off command `signoff`, the tools in `tools/README.rst`,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys and KLayout.

The test command, which CI runs through `.ci/run`, is:

    make ci

CI stops at placement. `make final-gates` builds release 1.4's layout to the
GDS (14 minutes at 4 threads in run 50), `make bench` runs the twelve
testbench runs, and `make signoff` builds release 1.4's layout and views and
runs its release sign-off and the project's checks (101.4 minutes at
`SIGNOFF_CORES=12` in run 50).
`doc/build_guide.rst` describes every target, the sign-off runs, CI and the
planted faults, and `tools/README.rst` gives the tools and which runs each
step. The specification and the other documents are in `doc/`. The records
are in `runs/`, with the table of runs, the sign-off figures and a picture of
the routed wires (`runs/routed_gates_wires.png`).
