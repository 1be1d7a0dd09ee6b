# Iocaste-NCT

Iocaste-NCT is the NVMe command tracer of a PCIe Gen5 protocol analyzer. It
watches both directions of one x8 link on the PCS clock (`lnk_clk`, 1 GHz),
turns doorbells, submission-entry fetches, PRP and SGL lists, data transfers
and completion-entry writes into events, carries them to the core clock
(`cor_clk`, 850 MHz) through a 128-deep two-clock FIFO, tracks queues and
outstanding commands, checks every completion entry against its queue's tail
and phase, bins its latency and sends a 128-bit trace record north. APB
configures the block and reads its counters and histogram. It is one flat
level, `iocaste_nct`, in ASAP7 with 14 SRAM macros, and the chip carries two.

![Routed layout of release 1.2, run 45: cells by unit (link green, core yellow, event FIFO magenta, APB cyan)](runs/routed_gates.png)

**Release 1.2** is commit `cb19971`: release 1.1's routed layout with a clock
gate in front of each of the 25 SRAM clock pins, which cuts the block's power
on the workload at SS from 120.1 mW to 58.51 mW. Run 45, its release run,
ran `make signoff` from a clean checkout of that commit: it rebuilt releases
1.0, 1.1 and 1.2, and the sign-off command ended with **SIGNOFF PASS** under
`--release` for release 1.2's configuration
(`signoff/iocaste_nct_sram_gates.toml`). Releases 1.0 and 1.1 were rebuilt
with their final DEFs and views unchanged. The project's own checks pass on
release 1.2's layout. The commits after `cb19971` add only run 45's records
and the documents. The hand-off views in `views/` are release 1.2's.

The saving rests on the kit's SRAM views, which charge energy on every clock
edge whatever the enables, so a memory whose idle cycles already cost little
would save less on silicon. It also rests on the workload, which accesses each
macro port in 0.2% to 2.1% of its cycles; at the full event rate the FIFO's
ports are accessed in every cycle and save nothing.

**Release 1.1** is commit `8233f53`, the shift clock ECO on release 1.0's
layout. It stays buildable: `make final-eco` builds its layout with the same
final DEF, and `make views-release-1.1` its views, which `views/release_1.1`
keeps. Its whole sign-off stands in run 41 (SIGNOFF PASS); `make signoff`
now runs its configuration with `lock`, `rebuilt` and `frozen` only.

**Release 1.0** is commit `c0edc9e` (it carries no tag). It stays buildable:
`make final` builds its layout with the same final DEF, and
`make views-release` its views, which `views/release_1.0` keeps. Its whole
sign-off stands in runs 39 and 41 (SIGNOFF PASS); `make signoff` now runs its
configuration with `lock`, `rebuilt` and `frozen` only.

The RTL of release 1.0 is frozen (see RTL freeze). Releases 1.1 and 1.2
change it only by patches in `eco/`, applied to copies. The run records are in
`runs/`, with a picture of the routed wires in `runs/routed_gates_wires.png`.

## Targets

Figures of release 1.2 (run 45, sign-off of `signoff/iocaste_nct_sram_gates.toml`
and the project's checks on its layout); release 1.1's are in run 41 and
release 1.0's in run 39.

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
| Cells | about 50,000 planned | 107,816 synthesized, 126,355 routed logic cells | sign-off size check and `scripts/layout_stats.sh`, run 45; see below |

The planned 50,000 cells did not hold. The specification, section Sizing,
gives the corrected size of about 130,000 placed cells with hold buffers, sets
`QUEUE_PAIRS` to 16 and explains where the registers go; nothing was cut to
approach the first figure. The routed layout of release 1.2 has
126,355 logic cells and 6,228 taps: release 1.1's, less the 25 leaf
buffers that the gates replace, with the 25 gates, their 25 tie cells and 8
repair buffers added. The patched RTL of release 1.2 synthesizes to
107,816 cells (the sign-off's count, buffers and ties aside), against
106,678 for release 1.1's and 106,423 for release 1.0's. The differences lie
in units that the patches do not touch, and they do not come from the order in
which synthesis reads the files: release 1.0's sources with release 1.1's new
file added, at its sorted place or last, synthesize to release 1.0's cells,
and release 1.1's patched sources give the same cells in either order (run
42). Synthesis times the design as a whole against its estimate of the clock
trees, in which the patched cells lie, so a change there moves its choices
elsewhere. The ECOs keep release 1.0's cells, so the layouts do not depend on
these counts.

## Sign-off

Run 45 signed off release 1.2 in two steps, since a run under `--release`
compares its figures with `runs/signoff.csv` and may not write them (run 44).
First, in the working copy at commit `581de62`, on the layouts that run 44 had
rebuilt from a clean clone with the same final DEFs,
`signoff run signoff/iocaste_nct_sram_gates.toml --record` (what
`make signoff-record` runs) signed off the whole configuration at 14 cores in
53 minutes and wrote its figures into `runs/signoff.csv`.
Then a clean clone of commit `cb19971`, which adds that record, placed
beside the locked limits, ran `make signoff SIGNOFF_CORES=12` with an empty
HOME (`runs/45_gate_release.rst`): it rebuilt the three layouts with the same
final DEFs, and the sign-off command ended with SIGNOFF PASS under
`--release` (60 minutes), which needs every check passed and
nothing open.

| Check | Run 45, release 1.2 | Figures and notes |
|---|---|---|
| lock, goals | pass | die 51,842 um2 (goal at most 51,842), 1,000 events retired per 1,000 core cycles, 6 cycles from FIFO read to trace port, 58.51 mW (goal at most 61.39); the ECO's extent within its goals: 58 cells added (at most 75), 25 removed (25), 10 resized (16), 4 moved (16), 113 nets rerouted (182) |
| frozen | pass | against release 1.1's final DEF: ports, pins, pin order, outline, placement and clock tree unchanged but for the gates, the 25 leaf buffers that they replace, the 14 macros that now hang on the gates and the ten tree buffers made larger, each named with its reason |
| rebuilt | pass | the committed LEF and both Liberty views equal the ones rebuilt from release 1.2's layout |
| design, bench, coverage | pass | the locked testbench, unchanged, on the patched RTL; 18 bench items; 98.3% of lines and 95.3% of branches |
| mutants | pass | 26 of 30 caught, control 19 of 20; the survivors are explained below |
| size | pass | 107,816 synthesized cells, buffers and ties aside, against 150,000 |
| equiv, rtl | pass | the routed netlist against the patched RTL's synthesis and against the patched RTL, macros compared at their pins (the gated clock pins included), with `scan_en` at 0 and without the scan outputs; in `rtl`, 5 of 92,203 compare points rest on 20,000 random cycles, not a proof |
| structure, crossings | pass | structure only, and shift mode not searched |
| placement, macros, grid, routing | pass | 0 router violations; nets with a non-default rule held to the LEF's spacing |
| slack, corners, parasitics | pass | setup and hold as in the targets table, with the gates' clock-gating checks; paths through the SRAMs are estimates (typical-only views) |
| clocks, electrical | pass | port skew within its limit in every mode and corner; worst clock slew 41.9 ps at TT |
| sdc, constrained, exceptions | pass | 51 exceptions, which cover 62,812 endpoints |
| power, ir | pass | 58.51 mW on the workload test at SS, 36.43 mW of it in the SRAMs; IR as in the targets table; both estimates |
| drc | pass | 0 violations; the deck ran on 111 of the die's 552 windows, and 63,044 markers in 15 rules that stock blocks break too are not judged |
| lvs | pass | metal and vias traced to the cells' pins; the kit has no LVS deck and the SRAMs are black boxes |
| gatesim | pass | 24 runs on the synthesized and the routed netlist |
| faults | pass | 11 of 11 planted faults caught, each with its text: the OCC's extra pulse and its scan select tied low on the patched RTL, the wrapper gate check's wrong enable, and the layout checks' faults |
| record | pass | the release run's figures lie within 2% of the record run's 15 figures in `runs/signoff.csv` |

Releases 1.0 and 1.1 were rebuilt in the same run and their configurations
run with `lock`, `rebuilt` and `frozen`: their committed views in
`views/release_1.0` and `views/release_1.1` equal the rebuilt ones, and
release 1.1's layout keeps release 1.0's but for its 13 named cells. Their
final DEFs are the working copy's (MD5 in run 45's record).

The project's own checks, which `make signoff` runs on release 1.2's layout
after the command: the clock report with release 1.2's sign-off parasitics
(every domain meets both limits in every mode at SS and FF, and every macro
clock pin's arrival is listed), the layout statistics, the four-state check
after reset with its two planted faults, the OCC cases on the patched RTL and
on each OCC's cone of the routed netlist (60 of 60 each, and the planted bugs
caught), the OCC proofs and their failing case, the scan shift on the routed
netlist (8 chains), and the wrapper gate check through the twelve testbench
runs with its three planted faults. All of them passed in run 45, and `make signoff` ended without a failure after 85.6 minutes: 14 to rebuild the three layouts and their views, 60 for the sign-off of release 1.2, 4 for releases 1.0 and 1.1, and 8 for the project's checks.

## RTL freeze

The RTL is frozen as it stands at commit `2660a7a`, unchanged since `302fb60`.
The floorplan derived from it a die
of 452.84 x 114.48 um, a core of 451.76 x 113.40 um (51,230 um2) and a
starting utilization of 52.5% (floorplan check, run 29). The runs to GDS called
for no RTL change. From here on an RTL change needs a reason from a report, a
review or a failing test. Release 1.1 changes the RTL for the shift clock
insertion that release 1.0 missed (review item R6), by the OCC patch, and
release 1.2 for power, by the gate patch applied after it. Both stand in
`eco/`, and `make eco-rtl` applies them to copies (`build/eco/rtl` with the
OCC patch, `build/gates/rtl` with both); `rtl/` stays release 1.0's. Coverage
stands at 98.3% of lines and 95.3% of branches on release 1.2's copy (sign-off, run 45), against a bar
of 90%, and CI runs it.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`); the two Murphi models (`make model`); the full RTL of every unit;
the self-checking testbench with its reference model, twelve runs that pass in
both simulators; the OCC pulse and switching cases on the RTL and on the
routed netlist; the eight scan chains and their shift simulation, on the
placed and on the routed netlist; coverage and mutants; the constraints of the
three modes; synthesis, floorplan, power grid, scan-flop swap, placement,
clock trees, global and detailed routing, the shift ECO on the routed layout
(padding, hold and slew), fill and the GDS (`make final`), with both
equivalence checks; release 1.0's sign-off (SIGNOFF PASS, runs 39 and 41);
the shift clock ECO of release 1.1 (`make final-eco`) with its OCC patch,
proofs and sign-off (SIGNOFF PASS, run 41); the macro clock gates of release
1.2: the power estimate (run 42), the review of the change (G1 to G6 in
`doc/design_review.rst`), the gate patch, the wrapper gate check with its
planted faults, the gate ECO (`make final-gates`) and its sign-off under
`--release` (SIGNOFF PASS, run 45); setup and hold in all three modes at SS
and FF; the clock insertion and skew limits in every domain and mode; the
hand-off views (`make views`); the project's layout checks; the planted
faults of the project's checks; CI.

The gate ECO (`runs/45_gate_release.rst`) replaces each macro clock pin's own
BUFx6f leaf buffer with one of the kit's DC clock gates, which drive a macro
pin as fast as the buffer. Their clock inputs take about five times a
BUFx6f's, so ten tree buffers that drive the gates' input nets were made
larger to keep their other loads' arrivals; a first trial without that step
moved the tag log's pins 12 ps later at SS and the shift insertion to 345.8 ps
(run 43). With it, every macro pin lies within -2.3 to +3.1 ps at SS and -0.9 to +5.1 ps at FF
of release 1.1's arrival, and the hold repair added 7 buffers.

Mutant survivors of run 45's draws, each of which changes nothing that the
ports may show under the specification and the APB protocol in the
functional mode that the testbench runs: a compare bit that no reachable
event kind sets (`nct_lnk_events`), a stale alignment flag after a flush that
only delays upstream events (`nct_lnk_align`), extra histogram reads whose
data nobody samples (`nct_latency_hist`; with release 1.2 they also cost the
histogram's read clock edges), and, in the control draw, the idle-state term
of the configuration write held true (`nct_apb_regs`, line 126), which
differs only for a master that breaks the protocol (read from the RTL; not
proved, no test). Mutant 28 of the all draw, new in release 1.2's draw, ties the OCC output's scan select low (`nct_clk_select`), which stops every shift clock: the testbench runs the functional mode only and cannot see it, and the OCC cases fail 56 of 60 on it (`tests/occ/scan_select_stuck.patch`, one of release 1.2's planted faults), so it has a test outside the locked testbench.

Open:

- Global routing: release 1.0's placement, which releases 1.1 and 1.2 keep,
  ends global routing with 4 gcell edges over the adjusted capacity by one
  track on M6 (10 at the first route), all with free tracks, and detailed
  routing leaves no violation; the sign-off's `routing` and `drc` checks pass.
  The ECOs' incremental routes add no congestion marker (runs 41 and 45). The
  edges lie over the command table's second macro, where the table's channel
  logic reaches the core logic east of the macro and M6 is the only
  horizontal layer. Three attempts are recorded: the macro placer's halo
  (run 33, 11 edges down to 4), global placement aimed at 90% of the tracks
  (run 34, 4 edges) and the queue-context macro moved one width east (run 38,
  2 edges, but the shift skew foreseen at 79.0 ps against 80 ps); neither of
  the last two was kept (`runs/34_closure.rst`, `runs/38_table_crossing.rst`).
  Starting detailed routing only without overflow is a working rule for
  judging layouts, not an item of the specification's sign-off, so it is no
  longer listed in `signoff/pending`, which is empty.
- The command table loses inserts at high occupancy (about 30% of inserts in
  steady state at 512 outstanding commands), a property of the planned two-way
  table that the specification states with its figures.
- Known limitations of the function are listed in the specification, section
  Limitations (a page shared by two live commands, chained PRP lists, and
  others).
- Release 1.0's shift ECO (`flow/eco_shift.tcl`) keeps its own copy of the
  route-the-changes procedure, because release 1.0's scripts stay as they
  were; releases 1.1 and 1.2 share `flow/eco_procs.tcl`.

The block is flat, so there is no hierarchy and no flat timing across levels:
every timing figure is of the one flat level.

## Building and testing

You need the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys and KLayout.

The test command, which CI runs through `.ci/run`, is:

    make ci

It builds the patched copies of the RTL, then runs
`signoff run signoff/iocaste_nct.toml --only lock,design,bench,coverage,mutants`
and `--only lock,design,bench` of release 1.1's and release 1.2's
configurations on their patched RTL, the sign-off size check on the
synthesized netlist, the flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the equivalence of the placed netlist with the RTL,
`signoff run --early` on the placed DEF, the OCC cases on release 1.0's RTL
and on the patched RTL, the OCC proofs with their failing case, the wrapper
gate check through the twelve testbench runs with its three planted faults,
the scan shift simulation, the floorplan check, the layout statistics of the
placed DEF and the four-state check of the placed netlist, each with its own
bad case. Independent steps run side by side: the sources' sign-off runs
(8 threads) beside the flow through placement (4 threads), then the placed
checks beside the early sign-off run. It ends with a line `N passed, N failed`;
a check that fails and is listed in `signoff/pending` counts as open.
A clean clone of commit `cb19971`, alone on the machine with an empty HOME, passed 19 of 19 steps in 751 s (12.5 minutes); the early sign-off on the placed layout is the longest lane (566 s). CI stops at placement: the routed flow, the ECOs and the sign-off take
about two hours at 12 cores, and run under `make signoff`.

`make signoff` rebuilds everything from a clean checkout: release 1.0's
layout to the GDS, the OCC patch and its synthesis, the clock ECO on release
1.0's routed database and its GDS, the gate patch and its synthesis, the gate
ECO on release 1.1's routed database and its GDS, and the views of the three
layouts. It then runs `signoff run signoff/iocaste_nct_sram_gates.toml
--release` whole (with the `rebuilt` check of the committed views and its
planted faults), `signoff/iocaste_nct_occ_clock.toml` and
`signoff/iocaste_nct.toml` with `--only lock,rebuilt,frozen`, and the
project's own checks of release 1.2's layout: `make clocks-gates` (insertion
and skew per domain and mode at SS and FF, with the sign-off parasitics, the
stages of each group's earliest and latest clock path and every macro clock
pin's arrival), `make stats-gates` (utilization and Vt shares),
`make xcheck-gates` (no control output unknown after reset, in four states),
`make occ-gates` and `make occ-final-gates` (the OCC cases on the patched RTL
and on each OCC's cone of the routed netlist), `make equiv-occ` and
`make equiv-occ-fault` (the OCC proofs and their failing case),
`make scan-final-gates` (the shift on the routed netlist), and
`make gate-check` and `make gate-check-fault` (the wrapper gate check and its
planted faults). It fails at the end if any of them failed. In run 45 it took
85.6 minutes with the sign-off command at 12 cores. The
flow from the floorplan to the GDS takes about 10 minutes at 4 threads, and
each ECO about 3.

The gate ECO (`make eco-gates`, `flow/eco_sram_gates.tcl` and
`flow/eco_sram_gates_shift.tcl`) starts from a copy of release 1.1's final
database in a flow variant of its own
(`build/flow/orfs/results/asap7/iocaste_nct/sram_gates`). It puts a gate in
place of each macro pin's leaf buffer, makes the gates' input drivers larger
where their other loads would arrive later, sizes each gate for its pin's
release arrival, repairs hold in func and in shift and slew once, and routes
only the nets whose pins changed, reporting each incremental global route's
congestion markers and each macro pin's arrival against release 1.1's.
`make gates-rtl` applies the OCC and gate patches to a copy of `rtl/`,
`make gates-synth` synthesizes that copy, `make final-gates` writes the ECO's
reports, DEF, netlist and GDS, and `make gate-estimate` writes run 42's
estimate from a whole sign-off of release 1.1. The clock ECO of release 1.1
(`make eco-clock`, `make final-eco`, `flow/eco_occ_clock.tcl`) and its patch
(`make eco-rtl`, `make eco-synth`) work the same way; both ECOs share
`flow/eco_procs.tcl`.

`make views` builds the six hand-off views into `build/views` from release
1.2's final routed database (GDS, netlist, LEF, Liberty at SS and FF, SPEF at
SS, TT and FF, and an SDC for each mode); `doc/integration.rst` describes them.
`make views-commit` copies the LEF and Liberty into `views/`, where release
1.2's sign-off compares them with the ones it rebuilds. `make views-release`
and `make views-release-1.1` build release 1.0's and 1.1's views, which their
configurations compare with `views/release_1.0` and `views/release_1.1`.

Other targets: `make` (through detailed placement), `make synth`,
`make equiv-synth`, `make floorplan`, `make place`, `make equiv-place`,
`make cts`, `make grt`, `make route`, `make eco` (the flow's shift ECO on the
routed layout), `make final` (reports, DEF, netlist and GDS of release 1.0),
`make clocks`, `make stats`, `make xcheck`, `make occ-final` and
`make scan-final` (the project's checks on release 1.0's layout), and the
same with `-eco` on release 1.1's, `make clocks-cts` (the clock report on the
tree before routing), `make picture`, `make picture-routed`,
`make picture-eco` and `make picture-gates`, `make bench` (the twelve
testbench runs), `make occ` (the OCC check on `rtl/`), `make scan` (the shift
through every chain of the placed netlist), `make model` (the protocol models,
outside CI). A stage is redone when the content of its inputs changes. The
flow runs at 4 threads, so that runs repeat exactly.

Each project check is seen to fail on a planted fault, and release 1.2's
sign-off configuration lists each as a `[[fault]]` on its own layout, so that
the whole sign-off plants it in a copy and sees the check fail with its text:
the OCC's extra pulse and its scan select tied low (on the patched RTL) and
its capture gates held open (on the routed netlist), a register file's read
gate on the write enable (the wrapper gate check), a cut scan chain and a
chain map of the wrong length, the clock report's register behind twelve
extra buffers, the floorplan check's bad case, a third of the cells made
SLVT, and a reset never asserted or cut at `trc_valid`. The wrapper gate
check also catches a gate held open and a single-port gate on the write
enable (`make gate-check-fault`), the abstract's check fails on two swapped
pins (`make views-check`), and the OCC proofs fail on a patched OCC with two
selects swapped (`make equiv-occ-fault`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog of release 1.0, one module per file, top `iocaste_nct` |
| `models/` | behavioural models of the three SRAM macros |
| `tb/`, `tests/` | the testbench, its reference model and runner; the OCC, scan, floorplan, unknown-output and wrapper gate checks; behavioural models of the kit cells that the RTL instantiates; test inputs in `tests/cases/` |
| `model/` | the Murphi protocol models |
| `constraints/` | the SDC of the func, shift and capture modes |
| `flow/` | floorplan, macro, pin, power-grid, scan, OCC and clock-tree scripts, the flow settings, and the ECOs of releases 1.1 (`eco.mk`, `eco_occ_clock.tcl`) and 1.2 (`eco_gates.mk`, `eco_sram_gates*.tcl`), with their shared procedures |
| `eco/` | the OCC patch of release 1.1 and the gate patch of release 1.2, and the make rules that apply them to copies of `rtl/` and check them |
| `tools/` | the tool layer: make include, synthesis script, equivalence jobs, versions |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1 and 1.2, the locked limits and the pending list |
| `views/` | the committed LEF and Liberty views of release 1.2, generated by `make views`, and those of releases 1.0 and 1.1 in `views/release_1.0` and `views/release_1.1` |
| `scripts/` | the floorplan check, clock report, layout statistics, power estimate, CI steps, layout pictures and the specification's table generators |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
