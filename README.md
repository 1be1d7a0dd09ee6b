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

![Routed layout of release 1.7, run 55: cells by unit (link green, core yellow, event FIFO magenta, APB cyan)](runs/routed_gates.png)

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.7 | `5e08248` | mends of the events that waited behind the other direction's lookups, laid out from the RTL in one run of the flow with its clock and gate stages (run 55) | run 55 with `--record` in the working copy, whose last checks (the planted faults and the record) were still running when this landed: SIGNOFF FAIL on gatesim (the fetch and reset_link runs on the routed netlist reached no verdict in the check's 20 minutes) and on mutants (the pending row named both draws, and the sign-off's draw of the patched copy passes, 26 of 30; the row now names the CI's draw alone), with die area and size open in `signoff/pending`; every other check that reported passed (setup +46.2 ps, hold +2.2 ps); the clock report misses capture insertion on the link domain (359.5 ps), shift insertion (417.3 ps) and shift skew (98.3 ps); every other project check passed; no release run |
| 1.6 | `5c6e688` | three mends of the event intake and the page installs and a mend of a stop of the block, laid out from the RTL in one run of the flow with its clock and gate stages (run 53) | run 53 with `--record` in the working copy: SIGNOFF FAIL, on gatesim (the burst run's gate-level simulation reached no verdict in the check's 20 minutes, so two random runs were not simulated) and on the three items of `signoff/pending` (die area, size, mutants); every other check that reported passed; the clock report misses shift insertion (373.2 ps at SS); every other project check passed; no release run |
| 1.5 | `b1481ec` | four mends of the event intake and the page installs, laid out from the RTL in one run of the flow with its clock and gate stages (run 51) | release run 52: SIGNOFF FAIL under `--release` on the die area and the synthesized size (both in `signoff/pending`); 29 checks passed, record 18 of 18; the clock report misses shift insertion (364.0 ps at SS); every other project check passed |
| 1.4 | `43240ff` | five mends of the event intake and the page installs, and two faults found on the way, laid out from the RTL in one run of the flow with its clock and gate stages | release run 50: SIGNOFF FAIL under `--release` on the die area alone (11.1% over the outline goal, listed in `signoff/pending`); 30 checks passed, record 18 of 18; every project check passed (clock report, statistics, unknown-state check, OCC cases 60/60 and proofs, scan shift, wrapper gate check 3/3 faults, page-map collision check with its fault) |
| 1.3 | `3cde3ab` | ten functional repairs in the RTL, laid out from the RTL in one run of the flow with its clock and gate stages | release run 49: SIGNOFF FAIL under `--release` on the die area alone (3.8% over the outline goal, listed in `signoff/pending`); 30 checks passed, every project check passed |
| 1.2 | `cb19971` | a clock gate in front of each of the 25 SRAM clock pins, on release 1.1's routed layout | SIGNOFF PASS under `--release`, run 45 |
| 1.1 | `8233f53` | the shift clock ECO on release 1.0's layout | SIGNOFF PASS, run 41 |
| 1.0 | `c0edc9e` (no tag) | the first layout | SIGNOFF PASS, runs 39 and 41 |

Release 1.7 mends the loss of events in front of a FIFO with room when they
wait behind upstream requests that are still being looked up
(`runs/55_release_1_7.rst` gives each cause, its mend, its tests and the
figures before and after). The merge keeps a list of the lookups in flight
and reserves FIFO entries for the oldest of them while a walk's event waits
behind them, so the walk's events are written behind those entries instead
of waiting in their queue; a doorbell and an upstream event can share a FIFO
entry; and the doorbell queue has 80 places, the lookup queue 56 and the
downstream queue 26. A PRP list in one completion still holds the core while
its pages install, at the writer's rate of one page in two core cycles set
by the context macro's single port: a stream of 0.75 events a ns passes
lists of up to 148 entries, and a longer list overflows the FIFO. Retiring
the other events meanwhile would need about 450 list entries held outside
the FIFO, which no memory of the plan has room for, so this stays open and
the specification lists the bound. Run 55 laid the RTL out once and ran the
whole sign-off with `--record` in the working copy; no release run from a
clean clone was made. The new flops put 33,048 clock pins in the link domain
(release 1.6: about 24,700), and the layout misses the insertion limit in
capture in the link domain (359.5 ps at SS) and in shift (417.3 ps), and the
skew limit in shift (98.3 ps at SS).

Release 1.6 (`runs/53_release_1_6.rst`) mended three faults of release 1.5's
event intake and page installs and a stop of the block that a probe found.
Release 1.5 (`runs/51_release_1_5.rst`, `runs/52_release_1_5.rst`) mended
four faults of release 1.4's event intake and page installs, release 1.4
(`runs/50_release_1_4.rst`) five faults of release 1.3's, and release 1.3
(`runs/48_repairs.rst`, `runs/49_release_1_3.rst`) ten faults of release 1.2.

The RTL in `rtl/` is release 1.7's. The OCC and macro clock gate patches in
`eco/` apply to a copy of it, and the layout is one run of the flow: the
flow's stages, the shift clock stage and the macro clock gate stage. The views
in `views/` are release 1.7's (run 55's layout); those of releases 1.0 to 1.6
are in `views/release_1.0` to `views/release_1.6`. Release 1.7 rebuilds at
`5e08248` (its RTL and flow; later commits change documents, views, records
and the pending list), release 1.6 at `5c6e688` and release 1.5 at `b1481ec`.

Only SIGNOFF PASS is signed off. Releases 1.3 to 1.7 add logic, and at the
specification's 52% starting utilization in its 4:1 strip, both kept, the die
is 76,978 um2 against the outline goal of 51,842 um2 (48.5% over), and the
synthesized netlist has 172,950 cells by the size check's count, 15.30% over
the 150,000 that it allows. The mutants' all draw of release 1.7's RTL
catches 25 of 30 against a bar of 26. `signoff/pending` lists all three, and
a run under `--release` accepts no pending item. Release 1.2 (`cb19971`)
stays the last release with SIGNOFF PASS.

Releases 1.0 to 1.2 rebuild at their own commits above, with their ECOs on
release 1.0's and release 1.1's layouts. The targets that served them alone
(`make gate-estimate`, `make views-release`, `make views-release-1.1` and the
grade targets of `flow/grade.mk`) stay in the tree, outside the build and CI,
and run at commit `a670675`. The shift insertion trials (`make trial-shift`,
`make trial-cts` and the patches in `flow/trials/`) stay outside the build
and CI too. They run at this commit on its own placement and routed layout;
run 52's figures came from release 1.5's layout at `b1481ec`, and run 53's
from release 1.5's placement and from a placement of release 1.6's queues
before the page-map grant mend (`6ad3b84`). Run 55 ran no such trial.

## Targets

Figures of release 1.7's layout (run 55): run 55 built it from the RTL at
`5e08248` and ran the whole sign-off with `--record` and the project's checks
on it in the working copy; no release run from a clean clone was made.
Release 1.6's figures are in run 53, release 1.5's in runs 51 and 52,
release 1.4's in run 50, release 1.3's in runs 48 and 49, release 1.2's in
runs 45 and 47, release 1.1's in run 41 and release 1.0's in run 39. The
block is flat, so every timing figure is of the one flat level.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS and FF in func, shift and capture | no negative slack, routed | func +46.2 ps at SS, +299.3 at FF (+220.0 at TT); shift +404.0, +704.5; capture +46.2, +298.6 | sign-off, run 55 |
| Hold at SS and FF in func, shift and capture | no negative slack, routed | +20.5 ps at SS in every mode; +2.2 at FF in every mode (func +10.7 at TT) | sign-off, run 55 |
| Insertion delay per domain, func and capture | 350 ps at SS | func: link 347.6, core 310.6, APB 200.8; capture: **missed** on the link domain, 359.5 (release 1.6: 315.0), core 322.6, APB 338.2 | clock report, run 55 |
| Insertion delay, shift (all registers and macros as one domain) | 350 ps at SS | **missed**: 417.3 ps at SS, 287.8 at FF (release 1.6: 373.2, release 1.5: 364.0, release 1.4: 348.3 at SS) | clock report, run 55 |
| Skew per domain, func and capture | 80 ps | 0.1 to 46.9 ps at SS, 0.2 to 34.0 ps at FF | clock report, run 55 |
| Skew, shift | 80 ps | **missed**: 98.3 ps at SS, 83.7 at FF (release 1.6: 49.1 and 48.3) | clock report, run 55 |
| Power on the workload at SS | reported | the power check passed 5 of 5 items; its figure goes into `runs/signoff.csv` with the run's record, which had not been written when this landed (release 1.6: 62.69 mW) | sign-off, run 55 |
| Events retired per 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload run, run 55 |
| Completion entry, FIFO read to trace port | at most 9 core cycles | 6 | testbench, workload run, run 55 |
| Full-rate stream at 850 MHz | dropped events counted | 277 dropped at the FIFO on the patched RTL, 279 on `rtl/` (release 1.6: 253 and 254), with 2,801 requests lost at the lookup queue | sign-off bench and `tests/run_periods.sh`, run 55 |
| OCC pulses and switching | exact 0, 1, 2 pulses, no runt | 60 of 60 in both simulators on the patched RTL and on both OCC cones of the routed netlist; planted extra pulse caught | `make occ-gates`, `make occ-final-gates`, run 55 |
| Clock gating and pulse width at every gate | no violation | the sign-off times every gate's enable in its setup and hold, and every pulse-width item passes | sign-off, run 55 |
| Gated wrappers against ungated ones | same read data, memory words and clock edges only at accesses | 12 of 12 testbench runs on release 1.7's patched RTL (485,979 reads and 303,497 writes compared); 3 of 3 planted faults caught | `make gate-check`, `make gate-check-fault`, run 55 |
| Page-map reads against the core's writes | no read of a word while the core writes it | 12 of 12 testbench runs (112,743 way reads and 20,440 word writes); the planted wrap fault caught in 2 of 12 runs | `make map-check`, `make map-check-fault`, run 55 |
| Control outputs after reset, four states | none unknown | none unknown; both planted faults caught | `make xcheck-gates`, run 55 |
| Outline | die at most 51,842 um2 | **open**: 552.53 x 139.32 um, 76,978 um2, 48.5% over (release 1.6: 70,005) | sign-off goal, run 55; `signoff/pending` |
| Floorplan | 4:1 strip, 52% starting utilization | core 551.45 x 138.24 um, 52.0% from the synthesized netlist | the specification, section Sizing (run 55) |
| Utilization of the core, routed | reported | 51.87% (logic over core less macros), 52.22% with taps | `scripts/layout_stats.sh`, run 55 |
| SLVT share of cells | at most 28% | 7.54% | `scripts/layout_stats.sh`, run 55 |
| Routing layers | M1 to M7 | M2 to M7, no router violation; the sign-off's routing (6 of 6) and DRC (3 of 3) checks pass | sign-off, run 55 |
| Static IR drop per rail | at most 2% (12.6 mV) | 4.85 mV (0.77%) on VDD, 3.83 mV (0.61%) on VSS, static, with ideal supplies on the M7 pins; an estimate, as the SRAMs' power is | sign-off, run 55 |
| Scan | eight chains, none across a domain | 8 chains shifted through the routed netlist (39,030 cycles) | `make scan-final-gates`, run 55 |
| Mutants | sign-off bars | **open**: the sign-off's draw of the patched copy catches 26 of 30 of the all draw (its bar) and the control draw meets its bar; the CI's draw of `rtl/` catches 25 of 30 (survivors below) | sign-off, run 55; `signoff/pending` |
| Cells | at most 150,000 synthesized (1.5 times the limits' 100,000); about 130,000 placed cells in the corrected plan (the specification, section Sizing) | **open**: 172,950 synthesized, 210,502 routed logic cells | sign-off size check and `scripts/layout_stats.sh`, run 55; `signoff/pending` |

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
and none of the layouts of releases 1.3 to 1.7 has been timed at 1.000 ns.

Run 47 (`runs/47_testbench_clocks.rst`) readied the testbench for the grade.
Every design input now changes away from the edges of the clock that samples
it, and on release 1.7's RTL every run passes in both simulators at `cor_clk`
periods of 1.000, 1.010, 1.050, 1.100, 1.176 and 1.200 ns, with the same log
line for line in both (run 55). The burst run ends with a full-rate stream of
one event per link cycle for 20,000 cycles: no event is dropped at 1.000 ns.
At 1.176 ns release 1.2's patched RTL dropped 1,419; release 1.7's RTL in
`rtl/` drops 279 (first drop at event 818) and its patched copy 277
(run 55). The
grade's limits are in `signoff/iocaste_nct_1ghz.limits.toml`, which no
configuration includes yet.

## What is closed and what is open

Closed: the documents in `doc/`, the protocol models, the RTL and its
testbench, coverage, the constraints of the three modes, the flow to the GDS
with both equivalence checks and its clock and gate stages, setup, hold and
the clock limits other than the link domain's capture insertion and shift
insertion and skew in every mode at SS and FF, the
hand-off views, the project's checks with their planted faults (but for the
clock report's three misses below), and CI (with its equivalence step open,
below). The mends of release 1.7: each has a test phase that fails on release 1.6 (or on
the commit before the mend of a fault that a probe found on the way) and
passes on release 1.7 in both simulators (`runs/55_release_1_7.rst`).

The reset_link run ends with the phase `fields_without_valid`: on every beat
with `pcs_*_valid` low, from 20 link cycles before a link reset to 20 after
its release, the link driver shows a doorbell downstream and a device write
upstream in every other field, and `DN_TLPS`, `UP_TLPS`, `EVENTS_WRITTEN`,
`DB_IGNORED` and `EVENTS` must then read as the model gives, with no record
that the model does not expect (run 54).

Open:

- Clock tree of the link domain: release 1.7's link domain has 33,048 clock
  pins (release 1.6: about 24,700), from the lookup list, the ring of
  reservations and the deeper doorbell, lookup and downstream queues, and its
  tree has 13 levels with 1,808 clock gates. Its insertion at SS is 347.6 ps
  in func, inside the limit, and 359.5 ps in capture, 9.5 ps over it (release
  1.6: 303.7 and 315.0 ps). In shift, where every register is one domain, the
  insertion is 417.3 ps at SS (release 1.6: 373.2 ps) and the skew 98.3 ps at
  SS and 83.7 ps at FF, over the 80 ps limit (release 1.6: 49.1 and 48.3 ps),
  because the link registers arrive late against the others (run 55, clock
  report). The latest link register is in the page map's page cache. No trial
  on release 1.7's tree was run; fewer link flops (for example timestamps of
  the lookup list held relative to the link's counter, or a ring of 32
  reservations) and the tree work below are the next steps. For shift most
  of the link domain is late, not a few paths: `scan_clk` crosses about 280 um from the west pin to the link OCC,
  which stands beside the `lnk_clk` pin at the west end of the link region as
  the architecture places it, and the link tree below it has seven cells from
  the OCC's mux to a gated register. Four kinds of trial missed on releases
  1.5 and 1.6 (the records of runs 52 and 53, `make trial-shift`, `make
  trial-cts` and `flow/trials/`): changes to the routed shift path (a pin
  buffer of its own, the branch repeater moved and made larger, the tree's
  root moved), which made the link domain 1.4 to 21.4 ps later; the tree
  builder's settings (larger buffers, a slew aim of 70 ps, a skew bound of 80
  ps, SLVT clock gates, larger sink clusters, a larger tree buffer, a tree that
  ignores the data paths), which left its latency equal or up to 8.3 ps later;
  copies of the clock gates near their registers, with and without a tree
  below them; and after the tree, every link clock gate raised one level
  (58.9 ps later) or driving its registers alone (18.9 ps later). The tree's
  depth, set by the link clock pins and the balance of gated against ungated
  ones, not its span, sets the latency, and release 1.7's die is wider still.
  No further trial was run for release 1.7. Shift runs at 100 MHz, and setup
  and hold in shift are met.
- Outline: the die is 76,978 um2, 48.5% over the outline goal of 51,842 um2,
  because releases 1.3 to 1.7 add logic and the specification's 52% starting
  utilization and 4:1 strip are kept (`signoff/pending`).
- Size: 172,950 synthesized cells against the 150,000 that the size check
  allows, 15.30% over, with `QUEUE_PAIRS` at its floor of 16
  (`signoff/pending`; the specification, section Sizing). The flow's own
  synthesis of the same RTL, which the CI's size step reads, gives 172,730
  (15.15% over), a row of its own in `signoff/pending`.
- Mutants: the all draw of release 1.7's RTL (CI's draw of `rtl/`, run 55)
  catches 25 of 30 against a bar of 26 (`signoff/pending`). Survivors: 4
  (`nct_lnk_events`, the doorbell ports' kind compare, functionally
  invisible: no event on those ports has that kind bit set), 5
  (`nct_lnk_align`, line 116: link resets and disables in every walk cycle
  from 0 to 40 and every write cycle from 0 to 17 gave the same records with
  it as without), 16 (`nct_clk_mux`, caught by the OCC cases only), 22
  (`nct_lnk_spill`, a value bit of a doorbell in a ring row that only 53
  waiting doorbells reach; no test fills the ring that far with doorbells
  whose values the records show) and 27 (`nct_latency_hist`, line 31, an
  extra read of the histogram's macro). The control draw catches 17 of 20 and
  meets its bar: 96 (`nct_apb_regs`, line 127), 99 (`nct_lnk_queue`, a push
  position of the doorbell queue's flops) and 108 (`nct_map_writer`, line
  527) survive, with no test written for them. The sign-off's draw of the patched copy (run 55) leaves 4, 5, 22 and 26 and catches 26 of 30, which meets the bar, so `signoff/pending` lists the CI's draw alone. Under
  `--release` the three items of `signoff/pending` make a run SIGNOFF FAIL,
  so release 1.2 (`cb19971`) stays the last release with SIGNOFF PASS.
- Gate-level simulation: in run 55's sign-off the fetch run (four starts)
  and the reset_link run (one start) on the routed netlist reached no verdict
  within the check's 20 minutes (with `patience = 2`), so the other runs on
  the routed netlist were not simulated (16 of 24 items; every run on the
  synthesized netlist passed). The fetch run, which release 1.7's phases
  made longer (about 190 us of simulated time), had reached about 98 us. A
  longer time-out or a split of the fetch run is the next step; the check was
  not run again, and it is a failed item of run 55, not a pending one.
- Equivalence in CI: the check of the CI flow's placed netlist against
  `rtl/` ends INCONCLUSIVE (exit 2) on release 1.7's RTL: its proof leaves
  two points undecided, the data of the downstream order ring's two head
  flags (`nct_lnk_order`), which rest on bits of the alignment windows that
  the placed netlist drops as unread (run 55). `signoff/pending` lists the CI
  step `equiv_place` as open. The sign-off's own equivalence check of the
  synthesized and routed netlists against the RTL passes 6 of 6 (run 55).
- A PRP list still holds the core's later events while its pages install,
  about 2.35 ns for each entry beyond 62: a stream of 0.75 events per ns
  passes lists of up to 148 entries, and lists of 152, 160 and 176 entries
  lose 1, 1 and 49 events at the FIFO and 0, 11 and 3 requests at the lookup
  queue. A whole list page of 512 entries in that stream installs 422
  entries and counts 74 as failed, and 140 events are dropped at the FIFO and
  380 requests lost at the lookup queue before the block catches up (run 55).
  The writer's rate is two accesses of the single-port tag word per page,
  which the memory plan fixes, and retiring the other events meanwhile would
  need about 450 list entries (some 20,000 bits) held outside the FIFO, which
  no memory of the plan has room for. The map run's hand-run check of the
  512-entry list for no loss (`+list_512`) fails.
- Lookup queue: a run of misses longer than about 128 at more than one per
  cycle is still lost in part at the lookup queue of 56, and so is a fast run
  beside a long walk, which takes the FIFO's one write a cycle with one wide
  event a beat: beside 256 entries 128 reads at 1.5625 per ns lose 4, and
  beside 448 entries 192 reads lose 38 (run 55, the specification,
  Limitations).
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
- Global routing ends with 21 congestion markers (45 on release 1.6, 22 on
  release 1.5).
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
  measurement relies on arrivals outrunning the core (runs 47 to 55). It
  passes at every period from 1.000 to 1.200 ns.
- Under sustained overload upstream requests are also lost at the lookup
  queue, with no gap event: at 850 MHz the full-rate run loses 3,080 of its
  20,000 events (279 at the FIFO, 2,801 at the lookup queue) on `rtl/`,
  against the 15% that the rates give (run 55, the specification, section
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

CI stops at placement. `make final-gates` builds release 1.7's layout to the
GDS (16 minutes at 4 threads with `gates-synth` in run 55), `make bench` runs
the twelve testbench runs, and `make signoff` builds release 1.7's layout and
views and runs its release sign-off and the project's checks (release 1.5's
release run took 147 minutes for the sign-off at `SIGNOFF_CORES=10` and 23
for the checks, run 52; run 55's sign-off with `--record` had run 206
minutes at 10 when this landed, with the planted faults and the record still to end, and the project's checks 7 minutes beside it).
`doc/build_guide.rst` describes every target, the sign-off runs, CI and the
planted faults, and `tools/README.rst` gives the tools and which runs each
step. The specification and the other documents are in `doc/`. The records
are in `runs/`, with the table of runs, the sign-off figures and a picture of
the routed wires (`runs/routed_gates_wires.png`).
