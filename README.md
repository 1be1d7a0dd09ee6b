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

![Placed layout, run 19](runs/placed.png)

The block is **not signed off**. The design is placed at full size with its
scan chains stitched; clock trees, routing, GDS and the whole sign-off run are
the next work. Every figure below names the run that made it; the run records
are in `runs/`. Run 19 comes from commit `9cfc527`; the testbench, coverage
and mutant figures from the same RTL (`302fb60`) and testbench (`7b7fb7d`).

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| `lnk_clk` setup at SS, 5% OCV, 30 ps uncertainty | within 5% of 1.000 ns (-50 ps) after placement | +71.5 ps (ideal clocks) | run 19 |
| `cor_clk` setup at SS, 5% OCV, 30 ps uncertainty | within 5% of 1.176 ns (-59 ps) after placement | +94.1 ps (ideal clocks) | run 19 |
| Setup and hold at SS and FF in func, shift and capture | no negative slack, routed | not built | open |
| Insertion delay, skew per domain and mode | 350 ps, 80 ps | trial trees only: most link registers at 350 to 399 ps, core at 450 to 499 ps | runs 17 and 20, open |
| Events retired per 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload run |
| Completion entry, FIFO read to trace port | at most 9 core cycles | 6 | testbench, workload run |
| OCC pulses and switching | exact 0, 1, 2 pulses, no runt | 24 of 24 cases pass | `tests/occ/run.sh` |
| Floorplan | 4:1 strip, 52% starting utilization | core 451.76 x 113.40 um, 52.5% | run 19, floorplan check |
| SLVT share of cells | at most 28% | 3.9% after placement | run 19 |
| Routing layers | M1 to M7 | set in the flow; not routed | open |
| Static IR drop per rail | at most 2% | not measured | open |
| Scan | eight chains, none across a domain | 8 chains stitched, shift passes | run 19, `make scan` |
| Cells | about 50,000 planned | 106,437 synthesized, 116,205 placed | run 19; see below |

The planned 50,000 cells did not hold. The specification, section Sizing,
gives the corrected size of about 130,000 placed cells with hold buffers, sets
`QUEUE_PAIRS` to 16 and explains where the registers go; nothing was cut to
approach the first figure.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`); the two Murphi models (`make model`); the full RTL of every unit;
the self-checking testbench with its reference model, twelve runs that pass in
both simulators; the OCC pulse check; the eight scan chains and their shift
simulation; the sign-off coverage check (98.1% of lines and 94.9% of
branches) and mutant check (26 of 30 drawn mutants caught, and 19 of 20 in
control logic); the constraints of the three modes; synthesis,
floorplan, power grid, scan-flop swap and placement, with both equivalence
checks passing; CI.

Five mutants survive. Three change nothing that the ports may show under the
specification: a compare bit that no reachable event kind sets
(`nct_lnk_events`), a stale alignment flag after a flush that only delays
upstream events (`nct_lnk_align`), and extra histogram reads whose data nobody
samples (`nct_latency_hist`). One shows only with `scan_en` high and
`scan_clk` running while `test_mode` is low, which the interface forbids. One
needs a map install to start in the very cycle that its command's completion
frees it (`nct_map_writer`), which no test places yet.

Open (the sign-off checks that wait for a later stage stand in
`signoff/pending` with their reasons):

- Clock trees, routing, GDS, extraction and the whole sign-off in all three
  modes; RTL freeze. Trial trees (runs 17 and 20) miss the insertion limit:
  fixing the OCCs where the specification's floorplan puts them brought the link domain to about
  350 to 399 ps, and the core domain, whose tree starts 155 um from its pin,
  still needs a trunk on the top layers.
- Global placement raises its density target from 0.62 to 0.85, so the cells
  are packed with empty stretches beside the crossing column and the command
  table (run 15). A first global route on the stock tree (run 18) uses a
  quarter of the routing resources and leaves 8 tracks of overflow on 8 edges
  near the channel below the crossing column.
- The command table loses inserts at high occupancy (about 30% of inserts in
  steady state at 512 outstanding commands), a property of the planned two-way
  table that the specification states with its figures.
- Known limitations of the function are listed in the specification, section
  Limitations (a page shared by two live commands, chained PRP lists, and
  others).

The block is flat, so there is no hierarchy and no flat timing across levels.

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
the scan shift simulation and the floorplan check, each with its own bad case.
It ends with a line `N passed, N failed`; a check that fails and is listed in
`signoff/pending` counts as open. On a clean clone it takes about 28 minutes
on this machine, most of it in the mutant and early sign-off checks.

Other targets: `make` (through detailed placement), `make synth`,
`make equiv-synth`, `make floorplan`, `make place`, `make equiv-place`,
`make picture`, `make bench` (the twelve testbench runs), `make occ` (the
OCC check), `make scan` (the shift through every chain), `make model` (the
protocol models, outside CI). A stage is redone when the content of its inputs
changes. `make cts`, `route`, `final` and `signoff` are not built yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file, top `iocaste_nct` |
| `models/` | behavioural models of the three SRAM macros |
| `tb/`, `tests/` | the testbench, its reference model and runner; the OCC check; test inputs in `tests/cases/` |
| `model/` | the Murphi protocol models |
| `constraints/` | the SDC of the func, shift and capture modes |
| `flow/` | floorplan, macro, pin, power-grid, scan-swap and report scripts, and the flow settings |
| `tools/` | the tool layer: make include, synthesis script, equivalence jobs, versions |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `scripts/` | the floorplan check, CI steps, layout picture and the specification's table generators |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
