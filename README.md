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

![Routed layout of release 1.3, run 49 (the same final DEF as run 48): cells by unit (link green, core yellow, event FIFO magenta, APB cyan)](runs/routed_gates.png)

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.3 | `3cde3ab` | ten functional repairs in the RTL, laid out from the RTL in one run of the flow with its clock and gate stages | release run 49: SIGNOFF FAIL under `--release` on the die area alone (3.8% over the outline goal, listed in `signoff/pending`); 30 checks passed, every project check passed |
| 1.2 | `cb19971` | a clock gate in front of each of the 25 SRAM clock pins, on release 1.1's routed layout | SIGNOFF PASS under `--release`, run 45 |
| 1.1 | `8233f53` | the shift clock ECO on release 1.0's layout | SIGNOFF PASS, run 41 |
| 1.0 | `c0edc9e` (no tag) | the first layout | SIGNOFF PASS, runs 39 and 41 |

Release 1.3 mends ten faults of release 1.2's function and test protocol
(`runs/48_repairs.rst` gives each cause, its mend, its test and the figures
before and after): events lost or invented at the link side, errored TLPs
taken as good, page installs lost, the event FIFO's pointers at power-on, and
APB accesses just after a short reset. The RTL in `rtl/` is release 1.3's. The
OCC and macro clock gate patches in `eco/` apply to a copy of it, and the
layout is one run of the flow: the flow's stages, the shift clock stage and
the macro clock gate stage. The views in `views/` are release 1.3's; those of
releases 1.0 to 1.2 are in `views/release_1.0` to `views/release_1.2`.

Only SIGNOFF PASS is signed off. Release 1.3's repairs add logic, and at the
specification's 52% starting utilization in its 4:1 strip, both kept, the die
is 53,802 um2 against the outline goal of 51,842 um2; `signoff/pending` lists
the miss, and a run under `--release` accepts no pending item. Every other
check of run 49 passed. Release 1.2 (`cb19971`) stays the last release with
SIGNOFF PASS.

Releases 1.0 to 1.2 rebuild at their own commits above, with their ECOs on
release 1.0's and release 1.1's layouts. The targets that served them alone
(`make gate-estimate`, `make views-release`, `make views-release-1.1` and the
grade targets of `flow/grade.mk`) stay in the tree, outside the build and CI,
and run at commit `a670675`.

## Targets

Figures of release 1.3 (run 49, the release run of
`signoff/iocaste_nct_repairs.toml` and the project's checks on its layout,
from a clean clone of `3cde3ab`); release 1.2's are in runs 45 and 47,
release 1.1's in run 41 and release 1.0's in run 39. The block is flat, so
every timing figure is of the one flat level.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS and FF in func, shift and capture | no negative slack, routed | func +48.6 ps at SS, +353.6 at FF (+253.8 at TT); shift +437.5, +721.9; capture +46.8, +353.6 | sign-off, run 49 |
| Hold at SS and FF in func, shift and capture | no negative slack, routed | +17.7 ps at SS and +1.1 at FF in every mode (func +11.4 at TT) | sign-off, run 49 |
| Insertion delay per domain, func and capture | 350 ps at SS | func: link 271.8, core 301.0, APB 188.7; capture: link 283.1, core 312.0, APB 322.2 | clock report, run 49 |
| Insertion delay, shift (all registers and macros as one domain) | 350 ps at SS | 344.1 ps at SS, 236.3 at FF (release 1.2: 334.4 at SS) | clock report, run 49 |
| Skew per domain, func and capture | 80 ps | 0.2 to 44.0 ps at SS, 0.2 to 30.1 ps at FF | clock report, run 49 |
| Skew, shift | 80 ps | 44.0 ps at SS, 38.2 at FF | clock report, run 49 |
| Power on the workload at SS | reported | 59.05 mW, 36.42 mW of it in the SRAMs (release 1.2: 58.52 and 36.43) | sign-off, run 49 |
| Events retired per 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload run, run 49 |
| Completion entry, FIFO read to trace port | at most 9 core cycles | 6 | testbench, workload run, run 49 |
| Full-rate stream at 850 MHz | dropped events counted | 253 dropped at the FIFO on the patched RTL (release 1.2: 1,419) | sign-off bench, run 49 |
| OCC pulses and switching | exact 0, 1, 2 pulses, no runt | 60 of 60 cases pass on the patched RTL and on each OCC's cone of the routed netlist, switching between shift and capture in both directions included | `make occ-gates`, `make occ-final-gates`, run 49 |
| Clock gating and pulse width at every gate | no violation | the sign-off times every gate's enable (clock-gating checks) in its setup and hold, and every pulse-width item passes | sign-off, run 49 |
| Gated wrappers against ungated ones | same read data, memory words and clock edges only at accesses | 12 of 12 testbench runs, 178,725 reads and 112,068 writes compared; 3 of 3 planted faults caught | `make gate-check`, `make gate-check-fault`, run 49 |
| Control outputs after reset, four states | none unknown | none | `make xcheck-gates`, run 49 |
| Outline | die at most 51,842 um2 | **open**: 461.27 x 116.64 um, 53,802 um2, 3.8% over (release 1.2: 51,842) | sign-off goal, run 49; `signoff/pending` |
| Floorplan | 4:1 strip, 52% starting utilization | core 460.19 x 115.56 um, 52.0% from the synthesized netlist | the specification, section Sizing (run 48) |
| Utilization of the core, routed | reported | 48.77% (logic and taps over core less macros) | `scripts/layout_stats.sh`, run 49 |
| SLVT share of cells | at most 28% | 1.82% | `scripts/layout_stats.sh`, run 49 |
| Routing layers | M1 to M7 | M2 to M7, no router violation | run 49 |
| Static IR drop per rail | at most 2% (12.6 mV) | 5.33 mV (0.85%) on VDD, 3.93 mV (0.62%) on VSS, static, with ideal supplies on the M7 pins; an estimate, as the SRAMs' power is | sign-off, run 49 |
| Scan | eight chains, none across a domain | 8 chains, shift passes on the routed netlist | `make scan-final-gates`, run 49 |
| Mutants | sign-off bars | 26 of 30 of the all draw, 18 of 20 of the control draw; line coverage 98.6%, branch 96.2% | sign-off, run 49 |
| Cells | about 50,000 planned, corrected to about 130,000 placed cells (the specification, section Sizing) | 116,411 synthesized, 136,804 routed logic cells | sign-off size check and `scripts/layout_stats.sh`, run 49 |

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
and release 1.3's layout, with its thinner setup margin (+46.8 ps at
1.176 ns), has not been timed at 1.000 ns.

Run 47 (`runs/47_testbench_clocks.rst`) readied the testbench for the grade.
Every design input now changes away from the edges of the clock that samples
it, and every run passes in both simulators at `cor_clk` periods of 1.000,
1.010, 1.050, 1.100, 1.176 and 1.200 ns. The burst run ends with a full-rate
stream of one event per link cycle for 20,000 cycles: no event is dropped
at 1.000 ns. At 1.176 ns release 1.2's patched RTL dropped 1,419; release
1.3's RTL in `rtl/` drops 255 (first drop at event 835) and its patched copy
253 (run 49). The
grade's limits are in `signoff/iocaste_nct_1ghz.limits.toml`, which no
configuration includes yet.

## What is closed and what is open

Closed: the documents in `doc/`, the protocol models, the RTL and its
testbench, coverage and mutants, the constraints of the three modes, the flow
to the GDS with both equivalence checks and its clock and gate stages, setup,
hold and the clock limits in every mode at SS and FF, the hand-off views, the
project's checks with their planted faults, and CI. The ten repairs of
release 1.3: every item is mended with a test that
fails on release 1.2 and passes on release 1.3 in both simulators
(`runs/48_repairs.rst`), and run 49 (`runs/49_release_1_3.rst`) made the
release run.

Open:

- Outline: release 1.3's die is 53,802 um2, 3.8% over the outline goal of
  51,842 um2, because the repairs add logic and the specification's 52%
  starting utilization and 4:1 strip are kept (`signoff/pending`). Under
  `--release` this one item makes run 49 SIGNOFF FAIL, so release 1.3 is not
  signed off; release 1.2 (`cb19971`) is the last release with SIGNOFF PASS.
- Hold at FF is +1.1 ps in every mode on release 1.3, against +4.3 ps on
  release 1.2; it passes, with the thinnest margin of the releases.
- Static IR drop: 5.33 mV on VDD at the core clock's first trunk buffer near
  the west edge, above the specification's grid estimate of 3.31 mV, which
  takes cells by their power per area; within the 2% limit (run 49).
- Mutant survivors of run 49's draws. Mutants 3 (`nct_lnk_events`, line 327),
  4 (`nct_lnk_align`, line 116) and 24 (`nct_latency_hist`, line 31) of the
  all draw change nothing that the ports show in the functional mode, which
  the testbench runs (read from the RTL, not proved). Mutant 28 ties the core
  OCC's scan select low (`nct_clk_select`) and is caught only by the OCC
  cases, outside the locked testbench. The control draw leaves 94
  (`nct_apb_regs`, line 127), 95 (`nct_page_map`, line 329) and 105
  (`nct_lnk_events`, line 465), with no test written for them. The sign-off
  bars are met (26 of 30 and 18 of 20).
- Untested: a link reset or a disable of the tracer while a FIFO reservation
  behind a long TLP is open, and skip entries after an errored long TLP.
- Global routing of release 1.3 ends with 7 gcell edges over capacity by one
  track (horizontal, in the channels at x = 61, 244, 277 and 293 um).
  Detailed routing leaves no violation, and the sign-off's `routing` and
  `drc` checks pass. Starting detailed routing without overflow is a working
  rule, not an item of the specification's sign-off.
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
  measurement relies on arrivals outrunning the core (runs 47 to 49). It
  passes at every period from 1.000 to 1.200 ns.
- Under sustained overload upstream requests are also lost at the lookup
  queue, with no gap event: at 850 MHz the full-rate run loses 3,064 of its
  20,000 events (255 at the FIFO, 2,809 at the lookup queue), against the 15%
  that the rates give (run 49, the specification, section Full-rate run).
- `make signoff-record` names the hand-off views before `flow/views.mk`
  defines them, so it does not build them: run `make views` first. `make
  signoff` gets them from `flow/views.mk` and built them in run 49.
- The power saving of the macro clock gates is an estimate, on the kit's SRAM
  views and the workload's access rates (runs 42 and 45).

## Building and testing

You need the sign-off command `signoff`, the tools in `tools/README.rst`,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys and KLayout.

The test command, which CI runs through `.ci/run`, is:

    make ci

CI stops at placement. `make final-gates` builds release 1.3's layout to the
GDS, `make bench` runs the twelve testbench runs, and `make signoff` builds
release 1.3's layout and views and runs its release sign-off and the
project's checks (84.9 minutes at `SIGNOFF_CORES=12` in run 49).
`doc/build_guide.rst` describes every target, the sign-off runs, CI and the
planted faults, and `tools/README.rst` gives the tools and which runs each
step. The specification and the other documents are in `doc/`. The records
are in `runs/`, with the table of runs, the sign-off figures and a picture of
the routed wires (`runs/routed_gates_wires.png`).
