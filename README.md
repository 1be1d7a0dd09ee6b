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

![Routed layout of release 1.2, run 45: cells by unit (link green, core yellow, event FIFO magenta, APB cyan)](runs/routed_gates.png)

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.3 (not released) | this commit | ten functional repairs, laid out from the RTL in one run of the flow with the clock and gate stages | open: SIGNOFF FAIL on mutants (24 of 30), die area open, run 48 |
| 1.2 | `cb19971` | a clock gate in front of each of the 25 SRAM clock pins, on release 1.1's routed layout | SIGNOFF PASS under `--release`, run 45 |
| 1.1 | `8233f53` | the shift clock ECO on release 1.0's layout | SIGNOFF PASS, run 41 |
| 1.0 | `c0edc9e` (no tag) | the first layout | SIGNOFF PASS, runs 39 and 41 |

Release 1.2 cuts the block's power on the workload at SS from 120.1 mW to
58.51 mW. Run 45, its release run, ran `make signoff` from a clean checkout of
`cb19971`: SIGNOFF PASS under `--release` for
`signoff/iocaste_nct_sram_gates.toml`, releases 1.0 and 1.1 rebuilt with
unchanged final DEFs, and the project's checks passed. The saving rests on the
kit's SRAM views, which charge energy on every clock edge, and on the
workload's access rates (0.2% to 2.1% of cycles a port). The views in `views/`
are release 1.2's, and those of 1.0 and 1.1 are in `views/release_1.0` and
`views/release_1.1`. The RTL in `rtl/` is release 1.0's and is frozen; later
releases change it only by patches in `eco/`, applied to copies.

## Targets

Figures of release 1.2 (run 45, sign-off of `signoff/iocaste_nct_sram_gates.toml`
and the project's checks on its layout); release 1.1's are in run 41 and
release 1.0's in run 39. The block is flat, so every timing figure is of the
one flat level. Run 47 signed release 1.2 off again, whole, on the new
testbench (SIGNOFF PASS): every figure below held, the power on the workload
became 58.52 mW, and the new full-rate figure is 1,419 events dropped at
850 MHz.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS and FF in func, shift and capture | no negative slack, routed | func +90.8 ps at SS, +337.0 at FF (+251.0 at TT); shift +419.1, +702.3; capture +88.2, +334.8 | sign-off, run 45 |
| Hold at SS and FF in func, shift and capture | no negative slack, routed | func +19.9 ps at SS, +4.5 at FF (+11.7 at TT); shift +11.7, +4.3; capture +19.9, +4.5 | sign-off, run 45 |
| Insertion delay per domain, func and capture | 350 ps at SS | func: link 267.1, core 306.8, APB 194.8; capture: link 278.3, core 318.5, APB 326.8 | clock report, run 45 |
| Insertion delay, shift (all registers and macros as one domain) | 350 ps at SS | 334.4 ps at SS, 226.4 at FF (release 1.1: 333.3 at SS) | clock report, run 45 |
| Skew per domain, func and capture | 80 ps | 4.1 to 39.2 ps at SS, 3.5 to 31.7 ps at FF | clock report, run 45 |
| Skew, shift | 80 ps | 39.2 ps at SS, 34.4 at FF | clock report, run 45 |
| Macro clock pins against release 1.1 | kept where release 1.1 has them | each of the 25 pins within -2.3 to +3.1 ps of release 1.1's arrival at SS and -0.9 to +5.1 ps at FF, in every mode | clock report, runs 41 and 45 |
| Power on the workload at SS | goal: at most the estimate plus 5% (61.39 mW) | 58.51 mW, 36.43 mW of it in the SRAMs (release 1.1: 120.1 and 97.8); estimate 58.47 mW | sign-off, run 45; estimate, run 42 |
| Events retired per 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload run |
| Completion entry, FIFO read to trace port | at most 9 core cycles | 6 | testbench, workload run |
| OCC pulses and switching | exact 0, 1, 2 pulses, no runt | 60 of 60 cases pass on the patched RTL and on each OCC's cone of the routed netlist, switching between shift and capture in both directions included | `make occ-gates`, `make occ-final-gates`, run 45 |
| Clock gating and pulse width at every gate | no violation | the sign-off times every gate's enable (clock-gating checks) in its setup and hold, and every pulse-width item passes | sign-off, run 45 |
| Gated wrappers against ungated ones | same read data, memory words and clock edges only at accesses | 12 of 12 testbench runs, 59,696 reads and 53,382 writes compared; 3 of 3 planted faults caught | `make gate-check`, `make gate-check-fault`, run 45 |
| Control outputs after reset, four states | none unknown | none | `make xcheck-gates`, run 45 |
| Outline | die at most 51,842 um2 | 452.84 x 114.48 um, 51,842 um2 | sign-off goal, run 45 |
| Floorplan | 4:1 strip, 52% starting utilization | core 451.76 x 113.40 um, 52.5% | floorplan check, run 29 |
| Utilization of the core, routed | reported | 48.28% (logic and taps over core less macros) | `scripts/layout_stats.sh`, run 45 |
| SLVT share of cells | at most 28% | 2.51% | `scripts/layout_stats.sh`, run 45 |
| Routing layers | M1 to M7 | M2 to M7, no router violation | run 45 |
| Static IR drop per rail | at most 2% (12.6 mV) | 3.48 mV (0.55%) on VDD, 3.75 mV (0.60%) on VSS, static, with ideal supplies on the M7 pins; an estimate, as the SRAMs' power is | sign-off, run 45 |
| Scan | eight chains, none across a domain | 8 chains, shift passes on the routed netlist | `make scan-final-gates`, run 45 |
| Cells | about 50,000 planned, corrected to about 130,000 placed cells (the specification, section Sizing) | 107,816 synthesized, 126,355 routed logic cells | sign-off size check and `scripts/layout_stats.sh`, run 45 |

## 1 GHz core grade (estimate, no release)

A `cor_clk` of 1 GHz would let the core keep up with full-rate traffic down to
44-byte payloads instead of 56 (the specification, section Throughput). Run 46
(`runs/46_grade_estimate.rst`) timed release 1.2's layout at 1.000 ns with the
sign-off parasitics: func -85.2 ps at SS (139 endpoints, all in the core),
capture -85.2, shift +419.1, hold at FF +4.5. A trial ECO of sizes and
threshold swaps only (280 cells, 13 moved by legalization, no hold buffer,
SLVT 2.58%) brought func and capture to +3.7 ps with the flow's extraction and
+5.8 ps in the sign-off command's timing check, at 60.97 mW on the workload
(+4.2%). The data support the ECO route. Release 1.2 stays the 850 MHz part,
and nothing of the trial is released.

Run 47 (`runs/47_testbench_clocks.rst`) readied the testbench for the grade.
Every design input now changes away from the edges of the clock that samples
it, and every run passes in both simulators at `cor_clk` periods of 1.000,
1.010, 1.050, 1.100, 1.176 and 1.200 ns. The burst run ends with a full-rate
stream of one event per link cycle for 20,000 cycles: no event is dropped
at 1.000 ns, and 1,433 are dropped at 1.176 ns (first drop at event 842) on
the RTL in `rtl/`, 1,419 on release 1.2's patched RTL. The
grade's limits are in `signoff/iocaste_nct_1ghz.limits.toml`, which no
configuration includes yet.

## What is closed and what is open

Closed: the documents in `doc/`, the protocol models, the RTL and its
testbench, coverage and mutants, the constraints of the three modes, the flow
to the GDS with both equivalence checks, the ECOs of releases 1.1 and 1.2,
setup, hold and the clock limits in every mode at SS and FF, the hand-off
views, the project's checks with their planted faults, and CI. Run 45's
record lists all of it and explains each open item.

Open:

- Release 1.3 (run 48, `runs/48_repairs.rst`): the RTL in `rtl/` now holds
  ten functional repairs with their tests, and its layout passed 28 sign-off
  checks. The mutant check fails (24 of 30, bar 26), the die is 3.8% over
  the outline goal (53,802 um2), and no release run was made, so release 1.2
  (`cb19971`) stays the signed-off part. Both are in `signoff/pending`.
- Mutant survivors of runs 45 and 47. Mutants 4 (`nct_lnk_events`),
  5 (`nct_lnk_align`) and 23 (`nct_latency_hist`) of the all draw change
  nothing that the ports show in the functional mode, which the testbench runs.
  Run 45's control mutant 94 (`nct_apb_regs`, line 126) differs only for an
  APB master that breaks the protocol (read from the RTL, not proved, no
  test); run 47's draw no longer holds it, and caught 20 of 20. Mutant 28
  of the all draw ties the core OCC's scan select low (`nct_clk_select`) and
  is caught only by the OCC cases (56 of 60 fail, run 43), outside the locked
  testbench.
- Global routing ends with 4 gcell edges over the adjusted capacity by one
  track on M6, above the command table's second macro, all with free tracks
  (release 1.0's placement, kept by the ECOs). Detailed routing
  leaves no violation, and the sign-off's `routing` and `drc` checks pass.
  Three attempts are recorded (runs 33, 34 and 38), and the last two were not
  kept. Starting detailed routing without overflow is a working rule, not an
  item of the specification's sign-off, so `signoff/pending` is empty.
- The command table loses inserts at high occupancy (about 30% of inserts in
  steady state at 512 outstanding commands), a property of the planned two-way
  table (the specification, section Command-table occupancy).
- Known limitations of the function, such as a page shared by two live
  commands, are listed in the specification, section Limitations.
- Release 1.0's shift ECO keeps its own copy of the route-the-changes
  procedure (its scripts stay as they were), and the grade's timing script
  repeats the clock report's reading of the kit's views.
- 1 GHz grade: the layout's implementation and the grade's sign-off
  configuration (which must include `signoff/iocaste_nct_1ghz.limits.toml`
  alone) are still to come, and run 46's ECO trial leaves a thin margin
  (+3.7 ps with the flow's extraction, +5.8 ps in the sign-off's check).
- At `cor_clk` 0.950 ns, faster than `lnk_clk`, the workload run fails its
  retire measurement in both simulators (949 per 1,000 cycles), because the
  measurement relies on arrivals outrunning the core (run 47). It passes at
  every period from 1.000 to 1.200 ns.
- Under sustained overload a drop at the FIFO takes two cycles of the link
  side's merge, so upstream requests are also lost at the lookup queue, with
  no gap event: at 850 MHz the full-rate run loses 21% of its events against
  the 15% that the rates give (run 47, the specification, section
  Throughput). Release 1.0's and release 1.2's RTL drop 1,433 and 1,419
  events in that run; the cause of the difference was not traced.
- `make signoff-record` and `make signoff` name the hand-off views as
  prerequisites before `flow/views.mk` defines them, so make does not build
  them; run 47 ran `make views` first.
- The power saving of release 1.2 is an estimate, on the kit's SRAM views and
  the workload's access rates (runs 42 and 45).

## Building and testing

You need the sign-off command `signoff`, the tools in `tools/README.rst`,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys and KLayout.

The test command, which CI runs through `.ci/run`, is:

    make ci

CI stops at placement. `make final-gates` builds release 1.2's layout to the
GDS, `make bench` runs the twelve testbench runs, and `make signoff` rebuilds
the three layouts and signs release 1.2 off (85.6 minutes in run 45).
`doc/build_guide.rst` describes every target, the sign-off runs, CI and the
planted faults, and `tools/README.rst` gives the tools and which runs each
step. The specification and the other documents are in `doc/`. The records
are in `runs/`, with the table of runs, the sign-off figures and a picture of
the routed wires (`runs/routed_gates_wires.png`).
