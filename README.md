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

![Routed layout of release 1.6, run 53: cells by unit (link green, core yellow, event FIFO magenta, APB cyan)](runs/routed_gates.png)

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.6 | `5c6e688` | three mends of the event intake and the page installs and a mend of a stop of the block, laid out from the RTL in one run of the flow with its clock and gate stages (run 53) | run 53 with `--record` in the working copy: SIGNOFF FAIL, on gatesim (the burst run's gate-level simulation reached no verdict in the check's 20 minutes, so two random runs were not simulated) and on the three items of `signoff/pending` (die area, size, mutants); every other check that reported passed; the clock report misses shift insertion (373.2 ps at SS); every other project check passed; no release run |
| 1.5 | `b1481ec` | four mends of the event intake and the page installs, laid out from the RTL in one run of the flow with its clock and gate stages (run 51) | release run 52: SIGNOFF FAIL under `--release` on the die area and the synthesized size (both in `signoff/pending`); 29 checks passed, record 18 of 18; the clock report misses shift insertion (364.0 ps at SS); every other project check passed |
| 1.4 | `43240ff` | five mends of the event intake and the page installs, and two faults found on the way, laid out from the RTL in one run of the flow with its clock and gate stages | release run 50: SIGNOFF FAIL under `--release` on the die area alone (11.1% over the outline goal, listed in `signoff/pending`); 30 checks passed, record 18 of 18; every project check passed (clock report, statistics, unknown-state check, OCC cases 60/60 and proofs, scan shift, wrapper gate check 3/3 faults, page-map collision check with its fault) |
| 1.3 | `3cde3ab` | ten functional repairs in the RTL, laid out from the RTL in one run of the flow with its clock and gate stages | release run 49: SIGNOFF FAIL under `--release` on the die area alone (3.8% over the outline goal, listed in `signoff/pending`); 30 checks passed, every project check passed |
| 1.2 | `cb19971` | a clock gate in front of each of the 25 SRAM clock pins, on release 1.1's routed layout | SIGNOFF PASS under `--release`, run 45 |
| 1.1 | `8233f53` | the shift clock ECO on release 1.0's layout | SIGNOFF PASS, run 41 |
| 1.0 | `c0edc9e` (no tag) | the first layout | SIGNOFF PASS, runs 39 and 41 |

Release 1.6 mends three faults of release 1.5 that lost data in front of a
FIFO with room, and a stop of the block that a probe found
(`runs/53_release_1_6.rst` gives each cause, its mend, its test and the
figures before and after): device reads to more than eight pages in turn
faster than one a cycle, upstream requests beside a long list walk and
doorbells behind a full lookup queue were lost at their queues, a long PRP
list held the core until a stream overflowed the FIFO, and a list long enough
to fill the FIFO stopped the block until a reset. The lookup queue has 50
places, enough for a run of 128 requests at the link's peak, the doorbell
queue 48, a place of the install queue holds two PRP entries, and the link
side grants a batch of map writes once every earlier read's compare is in
registers. The writer's rate of a page in two core cycles is set by the
context macro's single port, so lists longer than 136 entries in a stream of
0.75 events a ns still overflow the FIFO, and the specification lists the
bound. Run 53 laid the RTL out once and ran the whole sign-off with
`--record` in the working copy; no release run from a clean clone was made.
Its layout misses the shift insertion limit (373.2 ps at SS against 350
ps): the die is 19 um wider again, and more trials of the clock tree found
no change that lowers it.

Release 1.5 (`runs/51_release_1_5.rst`, `runs/52_release_1_5.rst`) mended
four faults of release 1.4's event intake and page installs, release 1.4
(`runs/50_release_1_4.rst`) five faults of release 1.3's, and release 1.3
(`runs/48_repairs.rst`, `runs/49_release_1_3.rst`) ten faults of release 1.2.

The RTL in `rtl/` is release 1.6's. The OCC and macro clock gate patches in
`eco/` apply to a copy of it, and the layout is one run of the flow: the
flow's stages, the shift clock stage and the macro clock gate stage. The views
in `views/` are release 1.6's (run 53's layout); those of releases 1.0 to 1.5
are in `views/release_1.0` to `views/release_1.5`. Release 1.6 rebuilds at
its commit, `5c6e688`, and release 1.5 at `b1481ec`.

Only SIGNOFF PASS is signed off. Releases 1.3 to 1.6 add logic, and at the
specification's 52% starting utilization in its 4:1 strip, both kept, the die
is 70,005 um2 against the outline goal of 51,842 um2 (35.0% over), and the
synthesized netlist has 157,807 cells by the size check's count, 5.20% over
the 150,000 that it allows. The mutants' all draw of release 1.6's RTL
catches 24 of 30 against a bar of 26. `signoff/pending` lists all three, and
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
before the page-map grant mend (`6ad3b84`).

## Targets

Figures of release 1.6's layout (run 53): run 53 built it from the RTL in the
working copy and ran the whole sign-off with `--record` and the project's
checks on it; no release run from a clean clone was made. Release 1.5's
figures are in runs 51 and 52, release 1.4's in run 50, release 1.3's in runs
48 and 49, release 1.2's in runs 45 and 47, release 1.1's in run 41 and
release 1.0's in run 39. The block is flat, so every timing figure is of the
one flat level.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS and FF in func, shift and capture | no negative slack, routed | func +19.9 ps at SS, +324.6 at FF (+230.8 at TT); shift +324.6, +670.4; capture +19.9, +324.6 | sign-off, run 53 |
| Hold at SS and FF in func, shift and capture | no negative slack, routed | +17.6 ps at SS in every mode; +4.4 at FF in every mode (func +10.0 at TT) | sign-off, run 53 |
| Insertion delay per domain, func and capture | 350 ps at SS | func: link 303.7, core 315.6, APB 200.0; capture: link 315.0, core 327.2, APB 336.5 | clock report, run 53 |
| Insertion delay, shift (all registers and macros as one domain) | 350 ps at SS | **missed**: 373.2 ps at SS, 254.2 at FF (release 1.5: 364.0, release 1.4: 348.3 at SS) | clock report, run 53 |
| Skew per domain, func and capture | 80 ps | 0.1 to 44.1 ps at SS, 0.2 to 38.6 ps at FF | clock report, run 53 |
| Skew, shift | 80 ps | 49.1 ps at SS, 48.3 at FF | clock report, run 53 |
| Power on the workload at SS | reported | 62.69 mW, 36.45 mW of it in the SRAMs (release 1.5: 62.43) | sign-off, run 53 |
| Events retired per 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload run, run 53 |
| Completion entry, FIFO read to trace port | at most 9 core cycles | 6 | testbench, workload run, run 53 |
| Full-rate stream at 850 MHz | dropped events counted | 253 dropped at the FIFO on the patched RTL, 254 on `rtl/` (release 1.5: 251 and 253) | sign-off bench and `tests/run_periods.sh`, run 53 |
| OCC pulses and switching | exact 0, 1, 2 pulses, no runt | 60 of 60 in both simulators on the patched RTL and on both OCC cones of the routed netlist; planted extra pulse caught | `make occ-gates`, `make occ-final-gates`, run 53 |
| Clock gating and pulse width at every gate | no violation | the sign-off times every gate's enable in its setup and hold, and every pulse-width item passes | sign-off, run 53 |
| Gated wrappers against ungated ones | same read data, memory words and clock edges only at accesses | 12 of 12 testbench runs on release 1.6's patched RTL (478,339 reads and 301,582 writes compared); 3 of 3 planted faults caught | `make gate-check`, `make gate-check-fault`, run 53 |
| Page-map reads against the core's writes | no read of a word while the core writes it | 12 of 12 testbench runs (106,910 way reads and 18,930 word writes); the planted wrap fault caught in 2 of 12 runs | `make map-check`, `make map-check-fault`, run 53 |
| Control outputs after reset, four states | none unknown | none unknown; both planted faults caught | `make xcheck-gates`, run 53 |
| Outline | die at most 51,842 um2 | **open**: 526.99 x 132.84 um, 70,005 um2, 35.0% over (release 1.5: 65,162) | sign-off goal, run 53; `signoff/pending` |
| Floorplan | 4:1 strip, 52% starting utilization | core 525.91 x 131.76 um, 52.0% from the synthesized netlist | the specification, section Sizing (run 53) |
| Utilization of the core, routed | reported | 51.33% (logic and taps over core less macros) | `scripts/layout_stats.sh`, run 53 |
| SLVT share of cells | at most 28% | 3.66% | `scripts/layout_stats.sh`, run 53 |
| Routing layers | M1 to M7 | M2 to M7, no router violation | run 53 |
| Static IR drop per rail | at most 2% (12.6 mV) | 4.62 mV (0.73%) on VDD, 4.06 mV (0.64%) on VSS, static, with ideal supplies on the M7 pins; an estimate, as the SRAMs' power is | sign-off, run 53 |
| Scan | eight chains, none across a domain | 8 chains shifted through the routed netlist | `make scan-final-gates`, run 53 |
| Mutants | sign-off bars | **open**: 24 of 30 of the all draw against a bar of 26, 16 of 20 of the control draw (the CI's draw of `rtl/` and the sign-off's of the patched copy alike) | sign-off, run 53; `signoff/pending` |
| Cells | at most 150,000 synthesized (1.5 times the limits' 100,000); about 130,000 placed cells in the corrected plan (the specification, section Sizing) | **open**: 157,807 synthesized, 189,821 routed logic cells | sign-off size check and `scripts/layout_stats.sh`, run 53; `signoff/pending` |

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
and none of the layouts of releases 1.3 to 1.6 (+19.9 ps at 1.176 ns in run
53) has been timed at 1.000 ns.

Run 47 (`runs/47_testbench_clocks.rst`) readied the testbench for the grade.
Every design input now changes away from the edges of the clock that samples
it, and on release 1.6's RTL every run passes in both simulators at `cor_clk`
periods of 1.000, 1.010, 1.050, 1.100, 1.176 and 1.200 ns, with the same log
line for line in both (run 53). The burst run ends with a full-rate stream of
one event per link cycle for 20,000 cycles: no event is dropped at 1.000 ns.
At 1.176 ns release 1.2's patched RTL dropped 1,419; release 1.6's RTL in
`rtl/` drops 254 (first drop at event 818) and its patched copy 253
(run 53). The
grade's limits are in `signoff/iocaste_nct_1ghz.limits.toml`, which no
configuration includes yet.

## What is closed and what is open

Closed: the documents in `doc/`, the protocol models, the RTL and its
testbench, coverage, the constraints of the three modes, the flow to the GDS
with both equivalence checks and its clock and gate stages, setup, hold and
the clock limits other than shift insertion in every mode at SS and FF, the
hand-off views, the project's checks with their planted faults, and CI. The
mends of release 1.6: each has a test phase that fails on release 1.5 (the
stop's on the RTL just before its mend) and passes on release 1.6 in both
simulators (`runs/53_release_1_6.rst`).

After release 1.6 the testbench gained one phase and the RTL did not change
(run 54, `runs/54_valid_low_fields.rst`): the reset_link run's
`fields_without_valid` shows a doorbell downstream and a device write upstream
on beats with `pcs_*_valid` low, from before a link reset to after its
release, and checks that the link takes none of them. It catches the capture
register's `beat_valid` reset to 1 (`nct_lnk_capture`, line 44), which every
earlier test passed, in both simulators; `rtl/` passes in both. Release 1.6's
figures stay run 53's; CI of the commit with the phase (run 54) gave the
same mutant draws (24 of 30 and 16 of 20, the same survivors) and line and branch
coverage of 99.04% and 97.35%.

Open:

- Shift insertion: release 1.6's layout has 373.2 ps at SS in shift,
  23.2 ps over the 350 ps limit (release 1.5: 364.0 ps, release 1.4:
  348.3 ps, on dies 19 and 49 um narrower; runs 50 to 53). Most of the link
  domain is late, not a few paths: `scan_clk` crosses about 280 um from the
  west pin to the link OCC, which stands beside the `lnk_clk` pin at the west
  end of the link region as the architecture places it, and the link tree
  below it has seven cells from the OCC's mux to a gated register. Four kinds
  of trial missed (the records of runs 52 and 53, `make trial-shift`, `make
  trial-cts` and `flow/trials/`): changes to the routed shift path (a pin
  buffer of its own, the branch repeater moved and made larger, the tree's
  root moved), which made the link domain 1.4 to 21.4 ps later; the tree
  builder's settings (larger buffers, a slew aim of 70 ps, a skew bound of 80
  ps, SLVT clock gates, larger sink clusters, a larger tree buffer, a tree that
  ignores the data paths), which left its latency equal or up to 8.3 ps later;
  copies of the clock gates near their registers, with and without a tree
  below them; and after the tree, every link clock gate raised one level
  (58.9 ps later) or driving its registers alone (18.9 ps later). The tree's
  depth, set by some 24,700 link clock pins and the balance of gated against
  ungated ones, not its span, sets the latency. Shift runs at 100 MHz, and
  setup (+324.6 ps at SS) and hold in shift are met.
- Outline: the die is 70,005 um2, 35.0% over the outline goal of 51,842 um2,
  because releases 1.3 to 1.6 add logic and the specification's 52% starting
  utilization and 4:1 strip are kept (`signoff/pending`).
- Size: 157,807 synthesized cells against the 150,000 that the size check
  allows, 5.20% over, with `QUEUE_PAIRS` at its floor of 16
  (`signoff/pending`; the specification, section Sizing). The flow's own
  synthesis of the same RTL, which the CI's size step reads, gives 157,067
  (4.71% over), a row of its own in `signoff/pending`.
- Mutants: the all draw of release 1.6's RTL catches 24 of 30 against a bar
  of 26 (`signoff/pending`). Survivors: 2 (`nct_page_map`, the bound of the
  lookup queue's read guard, which acts only on pointer values that only a
  power-up leaves until the first flush), 4 (`nct_lnk_events`, line 332,
  functionally invisible: no event on those ports has that kind bit set), 5
  (`nct_lnk_align`, line 116: link resets and disables in every walk cycle
  from 0 to 40 and every write cycle from 0 to 17 gave the same records with
  it as without), 17 (`nct_clk_mux`, caught by the OCC cases only), 21
  (`nct_lnk_spill`, bit 29 of a doorbell's timestamp in one ring row, which
  needs 2^29 link cycles of simulated time) and 26 (`nct_latency_hist`, line
  31, an extra read of the histogram's macro). The control draw catches 16 of
  20 and meets its bar: 96 (`nct_apb_regs`, line 127), 103 and 105
  (`nct_lnk_events`, lines 469 and 470) and 109 (`nct_map_writer`, line 527)
  survive, with no test written for them. Under `--release` the three items
  of `signoff/pending` make a run SIGNOFF FAIL, so release 1.2 (`cb19971`)
  stays the last release with SIGNOFF PASS.
- Gate-level simulation: in run 53's sign-off the burst run on the routed
  netlist reached no verdict within the check's 20 minutes (with `patience =
  2`, while the machine also ran CI), so the two random runs were not
  simulated at gate level (21 of 24 items). Release 1.6's burst run is longer
  than release 1.5's, whose gate-level runs passed 24 of 24 (run 52). The check
  was not run again; it is a failed item of run 53, not a pending one.
- A PRP list still holds the core's later events while its pages install,
  about 2.35 ns for each entry beyond 62: a stream of 0.75 events per ns
  passes lists of up to 136 entries, and lists of 144, 160 and 176 entries
  lose 1, 18 and 55 events at the FIFO. A whole list page of 512 entries in
  that stream installs 422 entries (90 sets full), and 168 events are dropped
  at the FIFO and 361 requests lost at the lookup queue before the block
  catches up. The writer's rate is two accesses of the single-port tag word
  per page, which the memory plan fixes; the map run's hand-run check of the
  512-entry list for no loss (`+list_512`) fails.
- Lookup queue: a run of misses longer than about 128 at more than one per
  cycle, or a long walk beside fast reads (5 of 128 reads at 1.5625 per ns
  beside 256 entries, 28 of 192 beside 448), is still lost in part at the
  lookup queue of 50, and doorbells faster than 0.8 per ns behind a full
  lookup queue can fill their queue of 48.
- The downstream queue's 23 places cover a walk behind 16 requests that each
  take a map read. Behind more of them, which the lookup queue of 50 now
  holds, the walk waits longer, and a list of 93 entries behind 27 or 43 such
  reads loses 3 events there (with a gap record). Each completion write of
  three or four entries among the requests ahead adds a cycle too; no
  stimulus was found that fails on release 1.5, and no phase covers it. A
  queue of 57 places took some 35,000 cells and missed the link clock in
  synthesis. The specification lists both under Limitations.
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
- Global routing ends with 45 congestion markers (22 on release 1.5).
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
  measurement relies on arrivals outrunning the core (runs 47 to 53). It
  passes at every period from 1.000 to 1.200 ns.
- Under sustained overload upstream requests are also lost at the lookup
  queue, with no gap event: at 850 MHz the full-rate run loses 3,068 of its
  20,000 events (254 at the FIFO, 2,814 at the lookup queue) on `rtl/`,
  against the 15% that the rates give (run 53, the specification, section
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

CI stops at placement. `make final-gates` builds release 1.6's layout to the
GDS (19 minutes at 4 threads with `gates-synth` in run 53), `make bench` runs
the twelve testbench runs, and `make signoff` builds release 1.6's layout and
views and runs its release sign-off and the project's checks (release 1.5's
release run took 147 minutes for the sign-off at `SIGNOFF_CORES=10` and 23
for the checks, run 52; run 53's sign-off with `--record` took 185
minutes at 10).
`doc/build_guide.rst` describes every target, the sign-off runs, CI and the
planted faults, and `tools/README.rst` gives the tools and which runs each
step. The specification and the other documents are in `doc/`. The records
are in `runs/`, with the table of runs, the sign-off figures and a picture of
the routed wires (`runs/routed_gates_wires.png`).
