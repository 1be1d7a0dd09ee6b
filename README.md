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

![Routed layout of release 1.5, runs 51 and 52: cells by unit (link green, core yellow, event FIFO magenta, APB cyan)](runs/routed_gates.png)

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.5 | `b1481ec` | four mends of the event intake and the page installs, laid out from the RTL in one run of the flow with its clock and gate stages (run 51) | release run 52: SIGNOFF FAIL under `--release` on the die area and the synthesized size (both in `signoff/pending`); 29 checks passed, record 18 of 18; the clock report misses shift insertion (364.0 ps at SS); every other project check passed |
| 1.4 | `43240ff` | five mends of the event intake and the page installs, and two faults found on the way, laid out from the RTL in one run of the flow with its clock and gate stages | release run 50: SIGNOFF FAIL under `--release` on the die area alone (11.1% over the outline goal, listed in `signoff/pending`); 30 checks passed, record 18 of 18; every project check passed (clock report, statistics, unknown-state check, OCC cases 60/60 and proofs, scan shift, wrapper gate check 3/3 faults, page-map collision check with its fault) |
| 1.3 | `3cde3ab` | ten functional repairs in the RTL, laid out from the RTL in one run of the flow with its clock and gate stages | release run 49: SIGNOFF FAIL under `--release` on the die area alone (3.8% over the outline goal, listed in `signoff/pending`); 30 checks passed, every project check passed |
| 1.2 | `cb19971` | a clock gate in front of each of the 25 SRAM clock pins, on release 1.1's routed layout | SIGNOFF PASS under `--release`, run 45 |
| 1.1 | `8233f53` | the shift clock ECO on release 1.0's layout | SIGNOFF PASS, run 41 |
| 1.0 | `c0edc9e` (no tag) | the first layout | SIGNOFF PASS, runs 39 and 41 |

Release 1.5 mends four faults of release 1.4's event intake and page installs
(`runs/51_release_1_5.rst` gives each cause, its mend, its test and the
figures before and after): a link reset or a disable that cut a FIFO
reservation published an entry that was never written, a walk's events were
dropped behind a backed-up lookup queue, a batch of page-map writes stopped
the lookup queue, and a long PRP list held the core long enough for a stream
to overflow the FIFO. The downstream event queue has 23 places, a batch of
map writes leaves out of a lookup only the words that it writes, so no lookup
waits for it, and the map writer writes batches of 16 from an install queue
of 32 at its floor of two core cycles a page. A fifth fault, device reads to
more than eight pages in turn faster than one a cycle lost at the lookup
queue, is a limit of the map's single read port, and stays open. Run 51 laid
the RTL out once and ran the whole sign-off with `--record` in the working
copy; run 52 (`runs/52_release_1_5.rst`) is the release run, which built the
same layout byte for byte from a clean clone. Its layout misses the shift
insertion limit (364.0 ps at SS against 350 ps); the trials of run 52 found
no change that lowers it, and it stays open with the die area and the size.

Release 1.4 (`runs/50_release_1_4.rst`) mended five faults of release 1.3's
event intake and page installs, and release 1.3 (`runs/48_repairs.rst`,
`runs/49_release_1_3.rst`) ten faults of release 1.2.

The RTL in `rtl/` is release 1.5's. The OCC and macro clock gate patches in
`eco/` apply to a copy of it, and the layout is one run of the flow: the
flow's stages, the shift clock stage and the macro clock gate stage. The views
in `views/` are release 1.5's (run 51's layout, which run 52 built again);
those of releases 1.0 to 1.4 are in `views/release_1.0` to
`views/release_1.4`. Release 1.5 rebuilds at its commit, `b1481ec`, and
release 1.4 at `43240ff`.

Only SIGNOFF PASS is signed off. Releases 1.3 to 1.5 add logic, and at the
specification's 52% starting utilization in its 4:1 strip, both kept, the die
is 65,162 um2 against the outline goal of 51,842 um2 (25.7% over), and the
synthesized netlist has 150,240 cells by the size check's count, 0.16% over
the 150,000 that it allows. `signoff/pending` lists both, and a run under
`--release` accepts no pending item. Release 1.2 (`cb19971`) stays the last
release with SIGNOFF PASS.

Releases 1.0 to 1.2 rebuild at their own commits above, with their ECOs on
release 1.0's and release 1.1's layouts. The targets that served them alone
(`make gate-estimate`, `make views-release`, `make views-release-1.1` and the
grade targets of `flow/grade.mk`) stay in the tree, outside the build and CI,
and run at commit `a670675`.

## Targets

Figures of release 1.5's layout (runs 51 and 52): run 52 is the release run
from a clean clone of `b1481ec`, which built run 51's layout byte for byte and
ran the whole sign-off under `--release` and the project's checks; run 51 ran
the sign-off with `--record` in the working copy. Release 1.4's figures are in
run 50, release 1.3's in runs 48 and 49, release 1.2's in runs 45 and 47,
release 1.1's in run 41 and release 1.0's in run 39. The block is flat, so
every timing figure is of the one flat level.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS and FF in func, shift and capture | no negative slack, routed | func +76.5 ps at SS, +347.4 at FF (+263.6 at TT); shift +383.4, +686.3; capture +76.5, +345.6 | sign-off, runs 51 and 52 |
| Hold at SS and FF in func, shift and capture | no negative slack, routed | +15.4 ps at SS in every mode; +5.2 at FF in every mode (func +9.6 at TT) | sign-off, runs 51 and 52 |
| Insertion delay per domain, func and capture | 350 ps at SS | func: link 292.3, core 311.0, APB 194.4; capture: link 303.9, core 322.5, APB 329.0 | clock report, runs 51 and 52 |
| Insertion delay, shift (all registers and macros as one domain) | 350 ps at SS | **missed**: 364.0 ps at SS, 246.7 at FF (release 1.4: 348.3 at SS) | clock report, runs 51 and 52 |
| Skew per domain, func and capture | 80 ps | 0.2 to 37.6 ps at SS, 0.3 to 29.7 ps at FF | clock report, runs 51 and 52 |
| Skew, shift | 80 ps | 47.6 ps at SS, 46.4 at FF | clock report, runs 51 and 52 |
| Power on the workload at SS | reported | 62.43 mW (release 1.4: 60.11) | sign-off, runs 51 and 52 |
| Events retired per 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload run, run 51 |
| Completion entry, FIFO read to trace port | at most 9 core cycles | 6 | testbench, workload run, run 51 |
| Full-rate stream at 850 MHz | dropped events counted | 251 dropped at the FIFO on the patched RTL, 253 on `rtl/` (release 1.4: 255 and 254) | sign-off bench and `tests/run_periods.sh`, run 51 |
| OCC pulses and switching | exact 0, 1, 2 pulses, no runt | 60 of 60 in both simulators on the patched RTL and on both OCC cones of the routed netlist; planted extra pulse caught | `make occ-gates`, `make occ-final-gates`, run 52 |
| Clock gating and pulse width at every gate | no violation | the sign-off times every gate's enable in its setup and hold, and every pulse-width item passes | sign-off, runs 51 and 52 |
| Gated wrappers against ungated ones | same read data, memory words and clock edges only at accesses | 12 of 12 testbench runs on release 1.5's patched RTL; 3 of 3 planted faults caught | `make gate-check`, `make gate-check-fault`, run 52 |
| Page-map reads against the core's writes | no read of a word while the core writes it | 12 of 12 testbench runs (101,607 way reads and 17,332 word writes); the planted wrap fault caught | `make map-check`, `make map-check-fault`, run 52 |
| Control outputs after reset, four states | none unknown | none unknown; both planted faults caught | `make xcheck-gates`, run 52 |
| Outline | die at most 51,842 um2 | **open**: 508.09 x 128.25 um, 65,162 um2, 25.7% over (release 1.4: 57,607) | sign-off goal, runs 51 and 52; `signoff/pending` |
| Floorplan | 4:1 strip, 52% starting utilization | core 507.01 x 127.17 um, 52.0% from the synthesized netlist | the specification, section Sizing (run 51) |
| Utilization of the core, routed | reported | 51.07% (logic and taps over core less macros) | `scripts/layout_stats.sh`, runs 51 and 52 |
| SLVT share of cells | at most 28% | 6.74% | `scripts/layout_stats.sh`, runs 51 and 52 |
| Routing layers | M1 to M7 | M2 to M7, no router violation | run 51 |
| Static IR drop per rail | at most 2% (12.6 mV) | 4.66 mV (0.74%), static, with ideal supplies on the M7 pins; an estimate, as the SRAMs' power is | sign-off, runs 51 and 52 |
| Scan | eight chains, none across a domain | 8 chains shifted through the routed netlist | `make scan-final-gates`, run 52 |
| Mutants | sign-off bars | 26 of 30 of the all draw, 17 of 20 of the control draw (one more proved equivalent) | sign-off, run 52 |
| Cells | at most 150,000 synthesized (1.5 times the limits' 100,000); about 130,000 placed cells in the corrected plan (the specification, section Sizing) | **open**: 150,240 synthesized, 181,780 routed logic cells | sign-off size check and `scripts/layout_stats.sh`, runs 51 and 52; `signoff/pending` |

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
and none of the layouts of releases 1.3 to 1.5 (+76.5 ps at 1.176 ns in run 51)
has been timed at 1.000 ns.

Run 47 (`runs/47_testbench_clocks.rst`) readied the testbench for the grade.
Every design input now changes away from the edges of the clock that samples
it, and every run passes in both simulators at `cor_clk` periods of 1.000,
1.010, 1.050, 1.100, 1.176 and 1.200 ns. The burst run ends with a full-rate
stream of one event per link cycle for 20,000 cycles: no event is dropped
at 1.000 ns. At 1.176 ns release 1.2's patched RTL dropped 1,419; release
1.5's RTL in `rtl/` drops 253 (first drop at event 836) and its patched copy
251 (run 51). The
grade's limits are in `signoff/iocaste_nct_1ghz.limits.toml`, which no
configuration includes yet.

## What is closed and what is open

Closed: the documents in `doc/`, the protocol models, the RTL and its
testbench, coverage and mutants, the constraints of the three modes, the flow
to the GDS with both equivalence checks and its clock and gate stages, setup,
hold and the clock limits other than shift insertion in every mode at SS and
FF, the hand-off views, the project's checks with their planted faults, and
CI. Four of release 1.5's five mends: each is mended with a test phase that
fails on release 1.4 and passes on release 1.5 in both simulators
(`runs/51_release_1_5.rst`).

Open:

- Shift insertion: release 1.5's layout has 364.0 ps at SS in shift, 14 ps
  over the 350 ps limit (release 1.4: 348.3 ps on a die 30 um narrower; runs
  51 and 52). Most of the link domain is late, not a few paths: `scan_clk`
  crosses about 280 um from the west pin to the link OCC, which stands beside
  the `lnk_clk` pin at the west end of the link region (129.1 ps at its mux's
  output by the flow's extraction, against 60.9 ps for `lnk_clk` in func),
  and the link tree from that corner takes 200 to 230 ps more. Three kinds of
  trial missed (run 52's record, `make trial-shift` and `flow/trials/`):
  changes to the routed shift path (a pin buffer of its own, the branch
  repeater moved and made larger, the tree's root moved), which made the
  link domain 1.4 to 21.4 ps later; the tree builder's settings (larger
  buffers, a slew aim of 70 ps, a skew bound of 80 ps), which left its
  latency equal or up to 6.9 ps later; and copies of the clock gates near
  their registers, with and without a tree below them, which did not lower
  it either. Moving the link OCC to the middle of its region departs from the
  architecture's floorplan and was not tried. Shift runs at 100 MHz, and
  setup (+383.4 ps) and hold in shift are met.
- Outline: the die is 65,162 um2, 25.7% over the outline goal of 51,842 um2,
  because releases 1.3 to 1.5 add logic and the specification's 52% starting
  utilization and 4:1 strip are kept (`signoff/pending`).
- Size: 150,240 synthesized cells against the 150,000 that the size check
  allows, 0.16% over, with `QUEUE_PAIRS` at its floor of 16
  (`signoff/pending`; the specification, section Sizing). The flow's own
  synthesis of the same RTL, which the CI's size step reads, gives 150,297
  (0.20% over), a row of its own in `signoff/pending`. Under `--release`
  these two items make a run SIGNOFF FAIL, so release 1.2 (`cb19971`) stays
  the last release with SIGNOFF PASS.
- Device requests to more than eight pages in turn at more than one per cycle
  are lost in part at the lookup queue while the FIFO has room (fault 3 of
  release 1.5's list, 13 of a run of 128 reads to sixteen pages at 1.25 per
  ns). One lookup reads the four ways' single read ports, which the memory
  plan fixes. The burst run's phase for it runs only by hand
  (`+pages_in_turn_16`) and fails.
- A PRP list still holds the core's later events while its pages install,
  about 2.35 ns for each entry beyond 30; a stream of 0.75 events per ns
  passes lists of up to about 108 entries, and a list of 112 loses 2 events
  at the FIFO and 2 requests at the lookup queue (a probe in a copy of the map
  run, run 51's record). The writer's floor is two accesses of the
  single-port tag word per page.
- The downstream queue's 23 places cover a walk behind a full lookup queue of
  reads. Each further completion write of three or four entries among the
  requests ahead adds a cycle, and mixes reached 32 places in trials (about
  38 derived, some 20,000 cells more); the specification lists it under
  Limitations. Doorbells behind a full lookup queue wait in their queue of 16
  and need 25 places at 0.8 per ns, and a long walk takes every FIFO write, so
  upstream requests that arrive meanwhile are lost at the lookup queue (10 of
  48 reads behind a 64-entry list): both listed under Limitations, not
  mended.
- The test that catches the batch mask's compare mutant (burst run,
  `reads_beside_batches`) depends on timing: the same inversion of bits 0 or
  6 of that compare (the head register's waiting path) is not caught, and the
  other buffer places and the load and move-up compares were not mutated one
  by one.
- The mended handshake's wait before a new request (H3, H4) rests on a
  derivation. No core-reset phase across a batch or the sweep was written.
- In a measurement-only build of release 1.4 with a downstream queue of 16
  and probes, the scoreboard once received a gap where a completion record
  was due; it was not followed up.
- The collision check catches the batch wrap fault only in the reset_link
  run, and the testbench alone, without the bound check, does not.
- Mutant survivors of run 51's draws: 4 (`nct_lnk_events`, line 331,
  functionally invisible: no event on those ports has that kind bit set), 5
  (`nct_lnk_align`, line 116), 24 (`nct_latency_hist`, line 31) and 28
  (`nct_clk_select`, caught by the OCC cases only) of the all draw; the
  control draw leaves 95 (`nct_apb_regs`, line 127), 104 (`nct_lnk_events`,
  line 469), 108 (`nct_map_writer`, line 527) and 109 (`nct_lnk_queue`, line
  55), with no test written for them. The bars are met.
- Global routing ends with 22 congestion markers (11 on release 1.4).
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
  measurement relies on arrivals outrunning the core (runs 47 to 51). It
  passes at every period from 1.000 to 1.200 ns.
- Under sustained overload upstream requests are also lost at the lookup
  queue, with no gap event: at 850 MHz the full-rate run loses 3,064 of its
  20,000 events (253 at the FIFO, 2,811 at the lookup queue) on `rtl/`,
  against the 15% that the rates give (run 51, the specification, section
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

CI stops at placement. `make final-gates` builds release 1.5's layout to the
GDS (16 minutes at 4 threads in run 51), `make bench` runs the twelve
testbench runs, and `make signoff` builds release 1.5's layout and views and
runs its release sign-off and the project's checks (101.4 minutes for release 1.4 at
`SIGNOFF_CORES=12` in run 50).
`doc/build_guide.rst` describes every target, the sign-off runs, CI and the
planted faults, and `tools/README.rst` gives the tools and which runs each
step. The specification and the other documents are in `doc/`. The records
are in `runs/`, with the table of runs, the sign-off figures and a picture of
the routed wires (`runs/routed_gates_wires.png`).
