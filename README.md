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

![Routed layout, run 32: cells by unit (link green, core yellow, event FIFO magenta, APB cyan)](runs/routed.png)

The sign-off command passes on the routed layout: `signoff run
signoff/iocaste_nct.toml` ended with **SIGNOFF PASS** on run 32 (commit
`d274f29`), in func, shift and capture at SS and FF (func also at TT). Two
targets that the command does not measure stay open, and are listed in
`signoff/pending` and below: in shift, where every register is on
`scan_clk`, the clock insertion delay (415 ps at SS against 350 ps) and the
skew at SS (93 ps against 80 ps; 76 ps at FF meets it), review item R6. The
RTL is frozen (see RTL freeze). Every figure names the run that made it; the
run records are in `runs/`, with a picture of the routed wires in
`runs/routed_wires.png`.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS and FF in func, shift and capture | no negative slack, routed | +82 ps in func and +78 ps in capture at SS, +318 ps in shift | sign-off, run 32 |
| Hold at SS and FF in func, shift and capture | no negative slack, routed | +5.7 ps at FF in func and capture, +1.8 ps at FF in shift | sign-off, run 32 |
| Insertion delay per domain, func and capture | 350 ps at SS | func: link 272, core 313, APB 217; capture: link 303, core 345, APB 340 | clock report, run 32 |
| Insertion delay, shift (all registers as one domain) | 350 ps at SS | 415 ps at SS, 288 at FF | clock report, run 32: **open** |
| Skew per domain, func and capture | 80 ps | 12 to 48 ps | clock report, run 32 |
| Skew, shift | 80 ps | 93 ps at SS, 76 at FF | clock report, run 32: **open** at SS |
| Events retired per 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload run |
| Completion entry, FIFO read to trace port | at most 9 core cycles | 6 | testbench, workload run |
| OCC pulses and switching | exact 0, 1, 2 pulses, no runt | 24 of 24 cases pass | `make occ` |
| Control outputs after reset, four states | none unknown | none in 5,853 samples | `tests/xcheck`, run 32 netlist |
| Floorplan | 4:1 strip, 52% starting utilization | core 451.76 x 113.40 um, 52.5% | floorplan check, run 29 |
| Utilization of the core, routed | reported | 48.2% (logic and taps over core less macros) | `scripts/layout_stats.sh`, run 32 |
| SLVT share of cells | at most 28% | 2.3% | `scripts/layout_stats.sh`, run 32 |
| Routing layers | M1 to M7 | M2 to M7, no router faults | run 32 |
| Static IR drop per rail | at most 2% (12.6 mV) | 9.2 mV on VDD, 7.0 mV on VSS | sign-off, run 32 |
| Scan | eight chains, none across a domain | 8 chains, shift passes on the routed netlist | `tests/scan`, run 32 |
| Cells | about 50,000 planned | 106,437 synthesized, 127,047 routed logic cells | run 32; see below |
The planned 50,000 cells did not hold. The specification, section Sizing,
gives the corrected size of about 130,000 placed cells with hold buffers, sets
`QUEUE_PAIRS` to 16 and explains where the registers go; nothing was cut to
approach the first figure. The routed layout has 127,047 logic cells and 6,228
taps, of which 8,398 are hold buffers.

## Sign-off

`signoff run signoff/iocaste_nct.toml -j 8 --record` ran whole on run 32
(commit `d274f29`) and ended with SIGNOFF PASS: 28 checks passed, and
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and
record (written, not compared, in its recording run) had nothing to judge. It
took 6,166 s at 8 cores. `runs/32_signoff.rst` holds the report's lines and
what its notes leave out, and `runs/signoff.csv` the figures that it
recorded.

| Check | Run 32 | Figures and notes |
|---|---|---|
| lock, size, design, bench, coverage, goals | pass | retire 1,000 per 1,000 core cycles, completion to trace 6 cycles; 98.1% lines, 94.9% branches |
| mutants | pass | 26 of 30, control 19 of 20; five survivors, explained below |
| gatesim | pass | 12 tests from four start states, on the synthesized and the routed netlist |
| equiv, rtl, structure, crossings | pass | equivalence with `scan_en` at 0; crossings by structure |
| placement, macros, grid, routing | pass | no router violation, no open or short; 968,157 um of wire on M2 to M7 |
| lvs | pass | the kit has no LVS deck: metal and vias traced to the cells' pins |
| drc | pass | 0 markers beyond the stock rules in 111 of 552 windows that the command draws; the other windows were not checked |
| slack, corners, parasitics, electrical | pass | setup +78.0 ps (capture, SS), hold +1.8 ps (shift, FF) |
| clocks, sdc, constrained, exceptions | pass | 51 exceptions, each with its reason |
| power, ir | pass | 119.4 mW on the workload at SS; 9.18 mV (1.46%) on VDD, 7.02 mV on VSS; SRAM figures are estimates |
| frozen, antenna, rebuilt, levels, faults | not applicable | nothing to judge |
| record | not applicable | 15 figures written to `runs/signoff.csv` |

The project's own checks of run 32, which `make signoff` runs after the
command: the clock report with the sign-off parasitics (shift misses, see
below; func and capture meet both limits in every domain), the layout
statistics, the four-state check after reset, the OCC check and the scan
shift on the routed netlist, all as in the targets table.

## RTL freeze

The RTL is frozen as it stands at commit `2660a7a`, unchanged since `302fb60`.
The floorplan derived from it a die
of 452.84 x 114.48 um, a core of 451.76 x 113.40 um (51,230 um2) and a
starting utilization of 52.5% (floorplan check, run 29). The runs to GDS called
for no RTL change. From here on an RTL change needs a reason from a report, a
review or a failing test. Coverage stands at 98.1% of lines and 94.9% of
branches, against a bar of 90%, and CI runs it.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`); the two Murphi models (`make model`); the full RTL of every unit;
the self-checking testbench with its reference model, twelve runs that pass in
both simulators; the OCC pulse check; the eight scan chains and their shift
simulation, on the placed and on the routed netlist; coverage and mutants; the
constraints of the three modes; synthesis, floorplan, power grid, scan-flop
swap, placement, clock trees, global and detailed routing, the shift ECO on
the routed layout, fill and the GDS (`make final`), with both equivalence
checks; setup and hold in all three modes at SS and FF; the whole sign-off
(SIGNOFF PASS, run 32); the project's layout checks
(clock insertion and skew, utilization and Vt shares, unknown outputs after
reset); CI.

Five mutants survive. Three change nothing that the ports may show under the
specification: a compare bit that no reachable event kind sets
(`nct_lnk_events`), a stale alignment flag after a flush that only delays
upstream events (`nct_lnk_align`), and extra histogram reads whose data nobody
samples (`nct_latency_hist`). One shows only with `scan_en` high and
`scan_clk` running while `test_mode` is low, which the interface forbids. One
(`nct_map_writer`) needs a map install to start in the very cycle that its
command's completion frees it, and a new command to take the same table entry
in that cycle: otherwise the table already reads the entry as free and the
install is dropped all the same. No test places that race yet, so this
survivor stays open.

Open:

- Shift insertion and skew (review item R6). In shift, `scan_clk` enters on
  the west edge, as the pin plan requires, and reaches the link tree through a
  300 um branch and two muxes; the link tree adds about 245 ps below its OCC.
  The latest register comes at 415 ps at SS. The APB domain also runs on
  `scan_clk` in capture, so its branch is padded only until that domain is
  10 ps under the insertion limit in capture (340 ps), which leaves 93 ps of
  skew at SS; at FF the skew is 76 ps and meets the limit (run 32). Four
  approaches are in the run records (runs 21 to 32): the tree builder with
  LVT buffers, a tree written by hand, SLVT trees with hand-built trunks and
  padded branches, and padding again on the routed layout by ECO. What limits
  it is the branch to the link OCC: a trial with `scan_clk` on the south edge,
  100 um from that OCC, read the link registers 83 ps earlier at the tree
  stage, but the scan pins must enter on the west edge.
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

It runs `signoff run signoff/iocaste_nct.toml --only lock,design,bench,coverage,mutants`,
the sign-off size check on the synthesized netlist, the flow through global
placement with its checks (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), the equivalence of the placed
netlist with the RTL, `signoff run --early` on the placed DEF, the OCC check,
the scan shift simulation, the floorplan check, the layout statistics of the
placed DEF and the four-state check of the placed netlist, each with its own
bad case. It ends with a line `N passed, N failed`; a check that fails and is
listed in `signoff/pending` counts as open. On a clean clone of `3bd93b8` it
took 24.3 minutes on this machine (13 passed, 0 failed), most of it in the
mutant and early sign-off checks. CI stops
at placement: the routed flow and the whole sign-off take about two hours,
and run under `make signoff`.

`make signoff` rebuilds everything from a clean checkout to the GDS, runs
`signoff run signoff/iocaste_nct.toml` whole, and then the project's own
checks of the final layout: `make clocks` (insertion and skew per domain and
mode at SS and FF, with the sign-off parasitics), `make stats` (utilization
and Vt shares), `make xcheck` (no control output unknown after reset, in four
states), `make occ` and `make scan-final` (the shift on the routed netlist).
It fails at the end if any of them failed. On a clean clone of `3bd93b8`,
after CI had built it to placement, `make signoff` took 106 minutes: it
rebuilt run 32's DEF and netlist byte for byte, the command ended with SIGNOFF
PASS (29 checks, the record among them, within 2% of `runs/signoff.csv`), the
layout statistics, four-state, OCC and routed scan checks passed, and the
clock report failed on the open shift items (415.1 ps and 93.4 ps at SS), so
`make signoff` exits 1 until they close. The flow from the floorplan to the
GDS takes about 8 minutes at 4 threads. The sign-off run took 6,166 s at 8
cores on run 32, as `make signoff` runs it, most of it in DRC and gate-level
simulation.

Other targets: `make` (through detailed placement), `make synth`,
`make equiv-synth`, `make floorplan`, `make place`, `make equiv-place`,
`make cts`, `make grt`, `make route`, `make eco` (the shift ECO on the
routed layout), `make final` (reports, DEF, netlist and GDS), `make clocks-cts` (the clock report on the tree before
routing), `make picture` and `make picture-routed`, `make bench` (the twelve
testbench runs), `make occ` (the OCC check), `make scan` (the shift through
every chain of the placed netlist), `make model` (the protocol models, outside
CI). A stage is redone when the content of its inputs changes. The flow runs
at 4 threads, so that runs repeat exactly.

Each project check is seen to fail on a planted fault: `scripts/clock_report.sh
--bad` (a register behind twelve extra buffers), `scripts/layout_stats.sh --bad
slvt` (a third of the cells made SLVT), `tests/xcheck/run.sh --bad reset` and
`--bad cut` (a reset never asserted, a cut reset at `trc_valid`),
`tests/occ/run.sh --bug`, and `tests/scan/run.sh --bad length` and `--bad cut`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file, top `iocaste_nct` |
| `models/` | behavioural models of the three SRAM macros |
| `tb/`, `tests/` | the testbench, its reference model and runner; the OCC, scan, floorplan and unknown-output checks; test inputs in `tests/cases/` |
| `model/` | the Murphi protocol models |
| `constraints/` | the SDC of the func, shift and capture modes |
| `flow/` | floorplan, macro, pin, power-grid, scan, OCC and clock-tree scripts, and the flow settings |
| `tools/` | the tool layer: make include, synthesis script, equivalence jobs, versions |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `scripts/` | the floorplan check, clock report, layout statistics, CI steps, layout pictures and the specification's table generators |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
