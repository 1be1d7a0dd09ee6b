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

![Routed layout of release 1.1, run 41: cells by unit (link green, core yellow, event FIFO magenta, APB cyan)](runs/routed_eco.png)

**Release 1.1** is commit `8233f53`: release 1.0's routed layout with the
shift clock ECO, which closes the shift clock insertion that release 1.0
missed. Run 41, its release run, ran `make signoff` from a clean checkout of
that commit: it rebuilt release 1.0's layout, ran the ECO on it, and the
sign-off command ended with **SIGNOFF PASS** for the ECO's configuration
(`signoff/iocaste_nct_occ_clock.toml`) and for release 1.0's
(`signoff/iocaste_nct.toml`). The project's own checks pass on the ECO's
layout, the clock report included: shift insertion 333.3 ps at SS against
350 ps. The commits after `8233f53` add only run 41's records and the
documents. The hand-off views in `views/` are release 1.1's.

**Release 1.0** is commit `c0edc9e` (it carries no tag; an earlier README
said otherwise). It stays buildable: `make final` builds its layout from the
sources, and run 41 rebuilt it with the same final DEF as the working copy
and its committed views, kept in `views/release_1.0`, equal to the rebuilt
ones (`rebuilt` in release 1.0's sign-off).

Both configurations are signed off. `signoff run --release` was not run: it
needs an empty `signoff/pending`, which still lists one item that the command
does not measure, global routing ending with 4 gcell edges over the adjusted
capacity by one track, all with free tracks, which detailed routing clears
(three attempts; the ECO adds no overflow). Every timing, clock, power and
layout target below is met; the cell count differs from the plan as the
specification's Sizing section corrects it.

The RTL of release 1.0 is frozen (see RTL freeze); release 1.1 changes it
only by the OCC patch in `eco/`. The run records are in `runs/`, with a
picture of the routed wires in `runs/routed_eco_wires.png`.

## Targets

Figures of release 1.1 (run 41, sign-off of `signoff/iocaste_nct_occ_clock.toml`
and the project's checks on the ECO's layout); release 1.0's are in run 39.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS and FF in func, shift and capture | no negative slack, routed | func +90.5 ps at SS, +336.2 at FF (+251.4 at TT); shift +419.1, +702.3; capture +89.0, +335.0 | sign-off, run 41 |
| Hold at SS and FF in func, shift and capture | no negative slack, routed | func +21.0 ps at SS, +5.0 at FF (+11.8 at TT); shift +11.7, +5.0; capture +21.0, +5.0 | sign-off, run 41 |
| Insertion delay per domain, func and capture | 350 ps at SS | func: link 265.5, core 306.8, APB 194.8; capture: link 276.6, core 318.6, APB 326.8 | clock report, run 41 |
| Insertion delay, shift (all registers as one domain) | 350 ps at SS | 333.3 ps at SS, 226.5 at FF (release 1.0: 390.5 at SS) | clock report, run 41 |
| Skew per domain, func and capture | 80 ps | 4.1 to 37.6 ps at SS, 3.5 to 29.8 ps at FF | clock report, run 41 |
| Skew, shift | 80 ps | 38.2 ps at SS, 34.5 at FF | clock report, run 41 |
| Events retired per 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload run |
| Completion entry, FIFO read to trace port | at most 9 core cycles | 6 | testbench, workload run |
| OCC pulses and switching | exact 0, 1, 2 pulses, no runt | 60 of 60 cases pass on the patched RTL and on each OCC's cone of the ECO's routed netlist, switching between shift and capture in both directions included | `make occ-eco`, `make occ-final-eco`, run 41 |
| OCC outputs: pulse width and clock gating | no violation | every pulse-width and gating item of the sign-off's `slack` check passes | sign-off, run 41 |
| Control outputs after reset, four states | none unknown | none | `make xcheck-eco`, run 41 |
| Outline | die at most 51,842 um2 | 452.84 x 114.48 um, 51,842 um2 | sign-off goal, run 41 |
| Floorplan | 4:1 strip, 52% starting utilization | core 451.76 x 113.40 um, 52.5% | floorplan check, run 29 |
| Utilization of the core, routed | reported | 48.24% (logic and taps over core less macros) | `scripts/layout_stats.sh`, run 41 |
| SLVT share of cells | at most 28% | 2.51% | `scripts/layout_stats.sh`, run 41 |
| Routing layers | M1 to M7 | M2 to M7, no router violation | run 41 |
| Static IR drop per rail | at most 2% (12.6 mV) | 9.18 mV (1.46%) on VDD, 7.02 mV (1.11%) on VSS, static, with ideal supplies on the M7 pins; an estimate, as the SRAMs' power is | sign-off, run 41 |
| Scan | eight chains, none across a domain | 8 chains, shift passes on the routed netlist | `make scan-final-eco`, run 41 |
| Cells | about 50,000 planned | 106,678 synthesized, 126,322 routed logic cells | sign-off size check and `scripts/layout_stats.sh`, run 41; see below |

The planned 50,000 cells did not hold. The specification, section Sizing,
gives the corrected size of about 130,000 placed cells with hold buffers, sets
`QUEUE_PAIRS` to 16 and explains where the registers go; nothing was cut to
approach the first figure. The routed layout of release 1.1 has 126,322 logic
cells and 6,228 taps. The patched RTL synthesizes to 255 more cells than
release 1.0's (106,678 against 106,423), spread over several units, though
only the OCC changed; the ECO's layout keeps release 1.0's cells and adds 8.

## Sign-off

Run 41 cloned commit `8233f53` and ran
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` with an empty HOME
(`runs/41_eco_release.rst`). The sign-off command signed off the ECO's
configuration first (53 minutes at 12 cores) and then release 1.0's
(53 minutes), and both ended with SIGNOFF PASS. `runs/signoff.csv`
holds the figures that each recorded. `lock` had nothing to compare in the
clone, which did not lie beside the locked limits, and passed in the working
copy.

| Check | Run 41, release 1.1 | Figures and notes |
|---|---|---|
| lock, goals | pass (lock N/A in the clone) | die 51,842 um2 (goal at most 51,842), 1,000 events retired per 1,000 core cycles, 6 cycles from FIFO read to trace port; the ECO's extent within its goals: 8 cells added (at most 8), 11 removed (11), 3 resized (3), 0 moved, 29 nets rerouted (50) |
| frozen | pass | against release 1.0's final DEF: ports, pins, pin order, outline, placement and clock tree unchanged but for the 13 cells that the configuration names with their reason |
| rebuilt | pass | the committed LEF and both Liberty views equal the ones rebuilt from the ECO's layout |
| design, bench, coverage | pass | the locked testbench, unchanged, on the patched RTL; 18 bench items; 98.3% of lines and 95.3% of branches |
| mutants | pass | 27 of 30 caught, control 19 of 20; the four survivors are explained below |
| size | pass | 106,678 synthesized cells, buffers and ties aside, against 150,000 |
| equiv, rtl | pass | the routed netlist against the patched RTL's synthesis and against the patched RTL, with `scan_en` at 0 and without the scan outputs; in `rtl`, 5 of 92,178 compare points rest on 20,000 random cycles, not a proof |
| structure, crossings | pass | 456 crossings; structure only, and shift mode not searched |
| placement, macros, grid, routing | pass | 0 router violations; nets with a non-default rule held to the LEF's spacing |
| slack, corners, parasitics | pass | setup and hold as in the targets table; paths through the SRAMs are estimates (typical-only views) |
| clocks, electrical | pass | port skew within its limit in every mode and corner; worst clock slew 41.9 ps at TT |
| sdc, constrained, exceptions | pass | 51 exceptions, which cover 62,812 endpoints |
| power, ir | pass | 120.1 mW on the workload test at SS, 97.8 mW of it in the SRAMs; IR as in the targets table; both estimates |
| drc | pass | 0 violations; the deck ran on 111 of the die's 552 windows, and 63,020 markers in 15 rules that stock blocks break too are not judged |
| lvs | pass | metal and vias traced to the cells' pins; the kit has no LVS deck and the SRAMs are black boxes |
| gatesim | pass | 24 runs on the synthesized and the routed netlist |
| faults | pass | 9 of 9 planted faults caught, each with its text, the OCC's extra pulse planted in the patched RTL |

Release 1.0's configuration, on the layout that run 41 rebuilt from the
sources, passed 29 checks (frozen has nothing to judge there), with every
figure equal to run 39's: setup at SS +90.0 ps in func and +85.9 in capture,
worst hold +4.6 ps (shift at FF), 120.1 mW, and its committed views in
`views/release_1.0` equal to the rebuilt ones. Its mutant draws left release
1.0's five survivors.

The project's own checks, which `make signoff` runs on the ECO's layout after
the command: the clock report with the ECO's sign-off parasitics (every domain
meets both limits in every mode at SS and FF), the layout statistics, the
four-state check after reset with its two planted faults, the OCC cases on the
patched RTL and on each OCC's cone of the routed netlist (60 of 60 each, and
the planted bugs caught), the OCC proofs (the patched OCC equal to release
1.0's with `test_mode` low and with every input free, and the proofs failing
on swapped selects), and the scan shift on the routed netlist (8 chains).
All of them passed in run 41, and `make signoff` ended without a failure
after 120.5 minutes.

## RTL freeze

The RTL is frozen as it stands at commit `2660a7a`, unchanged since `302fb60`.
The floorplan derived from it a die
of 452.84 x 114.48 um, a core of 451.76 x 113.40 um (51,230 um2) and a
starting utilization of 52.5% (floorplan check, run 29). The runs to GDS called
for no RTL change. From here on an RTL change needs a reason from a report, a
review or a failing test. Release 1.1 changes the RTL for the shift clock
insertion that release 1.0 missed (review item R6), and only through the OCC
patch in `eco/`, which `make eco-rtl` applies to a copy; `rtl/` stays release
1.0's. Coverage stands at 98.3% of lines and 95.3% of branches on both
(sign-off, run 41), against a bar of 90%, and CI runs it.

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
the shift clock ECO of release 1.1 (`make final-eco`), with its OCC patch, its
proofs and its own sign-off (SIGNOFF PASS, run 41); setup and hold in all
three modes at SS and FF; the clock insertion and skew limits in every domain
and mode (review item R6, closed by release 1.1); the hand-off views
(`make views`); the project's layout checks (clock insertion and skew,
utilization and Vt shares, unknown outputs after reset); the planted faults
of the project's checks, listed for both sign-off configurations; CI.

The shift clock ECO was the sixth attempt at the shift insertion
(`runs/40_eco_estimates.rst`, `runs/41_eco_release.rst`). Each OCC's two
output muxes became one AO222 with a select decoder, the link branch of
`scan_clk` lost its second repeater, and the pin buffer, the branch repeater
and the link tree's root were made smaller; the core's pads were then
balanced again. Of the 55 ps that the latest link register gained at SS, the
branch gave 41, the OCC's output 6, the tree's root 5 and the pin buffer 3
(run 41). A wider wire
for the branch, which the estimates looked for first, is not available: the
router keeps the least width on M4 to M7 because the cuts under a wider wire
would have to be as wide as the metal.

Four mutants survived run 41's draws of the ECO's configuration, and each
changes nothing that the ports may show under the specification and the APB
protocol: a compare bit that no reachable event kind sets
(`nct_lnk_events`), a stale alignment flag after a flush that only delays
upstream events (`nct_lnk_align`), extra histogram reads whose data nobody
samples (`nct_latency_hist`), and, in the control draw, the idle-state term
of the configuration write held true (`nct_apb_regs`, line 126). That last
mutant writes a local register a second time in the access phase of the same
transfer, after the slave has left its idle state, with the address and data
that APB holds stable through the transfer, so it differs only for a master
that breaks the protocol (read from the RTL; the sign-off command did not
prove it equivalent, and no test for it was written). Release 1.0's fifth
survivor, a mode-mux select in `nct_clk_mux`, has no OCC mux left in release
1.1. The map run places the map install race, which catches the former
`nct_map_writer` survivor.

Open:

- Global routing (listed in `signoff/pending`): release 1.0's layout, and so
  release 1.1's, ends global routing with 4 gcell edges over the adjusted
  capacity by one track on M6 (10 at the first route), all with free tracks,
  and detailed routing leaves no violation. The ECO's incremental routes
  added no congestion marker (run 41). The edges lie over the command table's
  second macro, where the table's channel logic reaches the core logic east
  of the macro and M6 is the only horizontal layer. Three attempts are
  recorded: the macro placer's halo (run 33, 11 edges down to 4), global
  placement aimed at 90% of the tracks (run 34, 4 edges) and the queue-context
  macro moved one width east (run 38, 2 edges, but the shift skew foreseen at
  79.0 ps against 80 ps); neither of the last two was kept
  (`runs/34_closure.rst`, `runs/38_table_crossing.rst`). Because of this row,
  `signoff run --release` was not run.
- The command table loses inserts at high occupancy (about 30% of inserts in
  steady state at 512 outstanding commands), a property of the planned two-way
  table that the specification states with its figures.
- Known limitations of the function are listed in the specification, section
  Limitations (a page shared by two live commands, chained PRP lists, and
  others).

The block is flat, so there is no hierarchy and no flat timing across levels:
every timing figure is of the one flat level.

## Building and testing

You need the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys and KLayout.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/iocaste_nct.toml --only lock,design,bench,coverage,mutants`
and then `signoff run signoff/iocaste_nct_occ_clock.toml --only lock,design,bench`
on the patched RTL, the sign-off size check on the synthesized netlist, the
flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
equivalence of the placed netlist with the RTL, `signoff run --early` on the
placed DEF, the OCC cases on release 1.0's RTL and on the patched RTL, the OCC
proofs with their failing case, the scan shift simulation, the floorplan
check, the layout statistics of the placed DEF and the four-state check of the
placed netlist, each with its own bad case. Independent steps run side by
side: the sources' sign-off runs (8 threads) beside the flow through placement
(4 threads), then the placed checks beside the early sign-off run. It ends
with a line `N passed, N failed`; a check that fails and is listed in
`signoff/pending` counts as open. A clean clone of commit `fa15550`, alone on
the machine with an empty HOME, passed 16 of 16 steps in 638 s (10.6
minutes); the early sign-off on the placed layout is the longest lane (496 s).
CI stops at placement: the
routed flow, the ECO and both sign-offs take about two hours at 12 cores, and
run under `make signoff`.

`make signoff` rebuilds everything from a clean checkout: release 1.0's
layout to the GDS, the OCC patch and its synthesis, the clock ECO on release
1.0's routed database and its GDS, and the views of both layouts. It then runs
`signoff run signoff/iocaste_nct_occ_clock.toml` and
`signoff run signoff/iocaste_nct.toml` whole (each with the `rebuilt` check of
its committed views and its planted faults), and the project's own checks of
the ECO's layout: `make clocks-eco` (insertion and skew per domain and mode at
SS and FF, with the ECO's sign-off parasitics, and the stages of each group's
earliest and latest clock path), `make stats-eco` (utilization and Vt
shares), `make xcheck-eco` (no control output unknown after reset, in four
states), `make occ-eco` and `make occ-final-eco` (the OCC cases on the patched
RTL and on each OCC's cone of the routed netlist), `make equiv-occ` and
`make equiv-occ-fault` (the OCC proofs and their failing case) and
`make scan-final-eco` (the shift on the routed netlist). It fails at the end
if any of them failed. In run 41 it took 120.5 minutes at 12 cores for the sign-off command. The flow from the
floorplan to the GDS takes about 10 minutes at 4 threads, and the ECO about 2.

The ECO (`make eco-clock`, `flow/eco_occ_clock.tcl`) starts from a copy of
release 1.0's final database in a flow variant of its own
(`build/flow/orfs/results/asap7/iocaste_nct/occ_clock`). It replaces each OCC's
output muxes by the patched cells, takes out the link branch's second
repeater, resizes three clock buffers, balances the shift pads again, repairs
shift hold and slew, and routes only the nets whose pins changed, reporting
each incremental global route's congestion markers. `make eco-rtl` applies the
patches in `eco/` to a copy of `rtl/`, `make eco-synth` synthesizes that copy,
and `make final-eco` writes the ECO's reports, DEF, netlist and GDS.

`make views` builds the six hand-off views into `build/views` from the ECO's
final routed database (GDS, netlist, LEF, Liberty at SS and FF, SPEF at SS,
TT and FF, and an SDC for each mode); `doc/integration.rst` describes them.
`make views-commit` copies the LEF and Liberty into `views/`, where the ECO's
sign-off compares them with the ones it rebuilds. `make views-release` builds
release 1.0's views into `build/views_release`, which release 1.0's sign-off
compares with `views/release_1.0`.

Other targets: `make` (through detailed placement), `make synth`,
`make equiv-synth`, `make floorplan`, `make place`, `make equiv-place`,
`make cts`, `make grt`, `make route`, `make eco` (the flow's shift ECO on the
routed layout), `make final` (reports, DEF, netlist and GDS of release 1.0),
`make clocks`, `make stats`, `make xcheck`, `make occ-final` and
`make scan-final` (the project's checks on release 1.0's layout),
`make clocks-cts` (the clock report on the tree before routing),
`make picture`, `make picture-routed` and `make picture-eco`, `make bench`
(the twelve testbench runs), `make occ` (the OCC check on `rtl/`), `make scan` (the shift through
every chain of the placed netlist), `make model` (the protocol models, outside
CI). A stage is redone when the content of its inputs changes. The flow runs
at 4 threads, so that runs repeat exactly.

Each project check is seen to fail on a planted fault, and both sign-off
configurations list each as a `[[fault]]` on their own layout, so that the
whole sign-off plants it in a copy and sees the check fail with its text: the
OCC's extra pulse (on the RTL, patched for the ECO) and its capture gates held
open (on the routed netlist), a cut scan chain and a chain map of the wrong length, the clock
report's register behind twelve extra buffers, the floorplan check's bad
case, a third of the cells made SLVT, and a reset never asserted or cut at
`trc_valid`. The abstract's check fails on two swapped pins (`make
views-check`), and the OCC proofs fail on a patched OCC with two selects
swapped (`make equiv-occ-fault`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file, top `iocaste_nct` |
| `models/` | behavioural models of the three SRAM macros |
| `tb/`, `tests/` | the testbench, its reference model and runner; the OCC, scan, floorplan and unknown-output checks; test inputs in `tests/cases/` |
| `model/` | the Murphi protocol models |
| `constraints/` | the SDC of the func, shift and capture modes |
| `flow/` | floorplan, macro, pin, power-grid, scan, OCC and clock-tree scripts, the flow settings, and the clock ECO (`eco.mk`, `eco_occ_clock.tcl`) |
| `eco/` | the OCC patch of release 1.1 and the make rules that apply it to a copy of `rtl/` and prove it |
| `tools/` | the tool layer: make include, synthesis script, equivalence jobs, versions |
| `signoff/` | the sign-off configurations of release 1.0 and of the clock ECO, the locked limits and the pending list |
| `views/` | the committed LEF and Liberty views of release 1.1, generated by `make views`, and release 1.0's in `views/release_1.0` |
| `scripts/` | the floorplan check, clock report, layout statistics, CI steps, layout pictures and the specification's table generators |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
