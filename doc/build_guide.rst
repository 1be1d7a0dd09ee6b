Building and signing off Iocaste-NCT
====================================

Iocaste-NCT is built from the RTL in ``rtl/`` to a routed and filled GDS by
the make file at the top of the repository. Release 1.7's layout is one run
of the flow: its own stages on ``rtl/`` (the variant ``base``), then the shift
clock stage (variant ``occ_clock``) and the macro clock gate stage (variant
``sram_gates``), scripted stages that releases 1.1 and 1.2 first ran as ECOs
on release 1.0's layout. Each stage records a fingerprint
of its inputs (file contents, tool version and settings) and is redone only
when that changes, never for a date alone. The flow runs at 4 threads, so that
runs repeat exactly.

Setting up
----------

You need:

* the sign-off command ``signoff``,
* the tools listed in ``tools/README.rst`` for synthesis, place and route,
  simulation and equivalence,
* OpenROAD-flow-scripts with its ASAP7 platform in ``$FLOW_HOME``
  (``/opt/orfs/flow`` unless you set it),
* Verilator, Yosys and KLayout.

``tools/installed.sh`` checks that the tools are on the machine.

Building the layout
-------------------

The flow's own stages build the first part of the layout. Each target builds the stages before
it when they are out of date.

======================== ==================================================
Command                  Result
======================== ==================================================
``make``                 synthesis through detailed placement
``make synth``           synthesis from a snapshot of ``rtl/``
``make equiv-synth``     equivalence of the synthesized netlist with the RTL
``make floorplan``       the floorplan
``make place``           the placed layout
``make equiv-place``     equivalence of the placed netlist, scan flops
                         included, with the RTL
``make cts``             clock trees with timing repaired on them, the shift
                         balance and hold repair in shift
``make grt``             global route, with timing repaired on the routed
                         estimates
``make route``           detailed route and fill cells
``make eco``             the flow's shift ECO on the routed layout (padding,
                         hold and slew)
``make final``           reports, DEF, netlist and GDS of the flow's own
                         stages, the start of the clock stage
======================== ==================================================

The results are in ``build/flow/orfs/results/asap7/iocaste_nct/base``. The
flow from the floorplan to the GDS takes about 10 minutes at 4 threads, and
each ECO about 3.

The RTL, its patches and the later stages
-----------------------------------------

The RTL in ``rtl/`` is release 1.7's. An RTL change needs a reason from a
report, a review or a failing test. The OCC and macro clock gate changes stay
as patches in ``eco/``, which the make file applies to copies, because the
flow's own stages take the RTL without them:

======================== =====================================================
Command                  Result
======================== =====================================================
``make eco-rtl``         both patched copies: ``build/eco/rtl`` with the OCC
                         patch (``eco/occ_one_cell.patch``) and
                         ``build/gates/rtl`` with the OCC patch and then the
                         gate patch (``eco/sram_clock_gates.patch``)
``make gates-rtl``       ``build/gates/rtl`` alone
``make eco-synth``       synthesis of the copy with the OCC patch
``make gates-synth``     synthesis of the copy with both patches, which the
                         sign-off reads``
======================== =====================================================

Each later stage starts from a copy of the stage before's final database in
a flow variant of its own:

======================== =====================================================
Command                  Result
======================== =====================================================
``make eco-clock``       the clock stage (``flow/eco_occ_clock.tcl``), in the
                         variant ``occ_clock``
``make final-eco``       its reports, DEF, netlist and GDS
``make eco-gates``       the gate stage (``flow/eco_sram_gates.tcl`` and
                         ``flow/eco_sram_gates_shift.tcl``), in the variant
                         ``sram_gates``
``make final-gates``     reports, DEF, netlist and GDS of release 1.7
======================== =====================================================

The gate stage puts a gate in place of each macro pin's leaf buffer, makes the
gates' input drivers larger where their other loads would arrive later, and
sizes each gate for its pin's release arrival. It then repairs hold in func
and in shift and slew once, and routes only the nets whose pins changed. The
log reports each incremental global route's congestion markers and each macro
pin's arrival against the clock stage's. The clock stage works the same way,
and both share the procedures in ``flow/eco_procs.tcl``. The flow's own shift
ECO (``flow/eco_shift.tcl``) keeps its own copy of the route-the-changes
procedure.

Releases 1.0 to 1.2 were built from release 1.0's RTL and are rebuilt at
their own commits (README). The targets that served them alone, ``make
gate-estimate``, ``make views-release``, ``make views-release-1.1`` and the
grade targets of ``flow/grade.mk``, run at commit ``a670675``, on release
1.2's layout, and are not part of the build or CI here.

Hand-off views
--------------

``make views`` builds the six hand-off views into ``build/views`` from release
1.7's final routed database: the GDS, the netlist, the LEF, Liberty at SS and
FF, SPEF at SS, TT and FF, and an SDC for each mode. *Iocaste-NCT integration
notes* describes them.

========================== ===================================================
Command                    Result
========================== ===================================================
``make views``             release 1.7's views, and the abstract checked
                           against the pin orders and the die
``make views-commit``      the LEF and Liberty copied into ``views/``, where
                           release 1.7's sign-off compares them with the ones
                           that it rebuilds
``make views-check``       the abstract's check on an abstract with two
                           swapped pins, which must fail
========================== ===================================================

To build the views of a finished layout without running any stage, name its
results folder in ``VIEWS_FROM``.

Testing
-------

The testbench
~~~~~~~~~~~~~

``make bench`` runs the self-checking testbench with its reference model, in
twelve runs that pass in both simulators. The sign-off runs the locked
testbench, unchanged, on each configuration's RTL, with coverage and mutants.
Coverage is held to a bar of 90%, and CI runs it.

The testbench changes every design input away from the edges of the clock
that samples it, so its results do not depend on the simulator's event order
(run 47). The ``burst`` run ends with a full-rate phase of 20,000 link
cycles with one event each and prints ``FIGURE fullrate_drops``.
``tests/run_periods.sh`` runs every run at ``cor_clk`` periods from 0.950 to
1.200 ns in both simulators and compares the two simulators' logs; the
workload run fails at 0.950 ns, where the core outruns the link and the
retire measurement no longer holds (listed in run 47).

``make powerup`` (``tests/powerup/run.sh``) builds the testbench with random
initial register values and runs the start of the ``reset_link`` run, a
power-on with ``lnk_clk`` stopped until the core and APB domains have left
reset, from ten seeds in each simulator. It prints how many seeds failed, and
passes only when none did. ``--files`` takes another file list, such as one
that points at an older release's RTL.

OCC cases
~~~~~~~~~

The OCC cases check the pulses (exactly 0, 1 or 2, no runt) and the
switching between shift and capture in both directions. The ``occ`` targets
also run the cases on a planted bug and expect them to fail.

=============================================== ==================================================
Command                                         Cases
=============================================== ==================================================
``make occ``                                    on ``rtl/``, with the planted extra pulse
``make occ-eco``, ``make occ-gates``            on the copy with the OCC patch and on the copy
                                                with both patches, with the planted extra pulse
``make occ-final``, ``make occ-final-eco``,     on each OCC's cone of the routed netlist of the
``make occ-final-gates``                        flow's stages, the clock stage or release 1.7,
                                                with the capture gates held open
``make equiv-occ``                              the OCC proofs: the patched OCC against the
                                                unpatched one, each netlist against the other's
                                                reference, with ``test_mode`` held low and with
                                                every input free
``make equiv-occ-fault``                        the same proofs on a patched OCC with two selects
                                                swapped, which must end on a difference
=============================================== ==================================================

Scan
~~~~

``make scan`` shifts through every chain of the placed netlist and then
checks two planted faults, a cut chain and a chain map of the wrong length.
``make scan-final``, ``make scan-final-eco`` and ``make scan-final-gates``
shift through the routed netlist of the flow's stages, the clock stage or
release 1.7.

The wrapper gate check
~~~~~~~~~~~~~~~~~~~~~~

``make gate-check`` binds a checker into every SRAM wrapper of release 1.7's
patched RTL and compares read data, written words and clock-pin edges with an
ungated copy through all twelve testbench runs. A clock edge at a macro pin
must come only with an access. ``make gate-check-fault`` plants three faults,
each of which must be caught: a register file's read gate on the write
enable, a gate held open and a single-port gate on the write enable.

The page-map collision check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make map-check`` binds a checker into the page map of ``rtl/`` and fails if
any of the twelve testbench runs reads a word (one way of a set) in the core
cycle that writes it, or less than a link cycle after the write.
``make map-check-fault`` runs the same check on a copy whose map writer leaves
a wrapped batch's entries out of ``map_batch_ways``, and passes only if the
check flags a collision there.

The unknown-state check
~~~~~~~~~~~~~~~~~~~~~~~

``make xcheck``, ``make xcheck-eco`` and ``make xcheck-gates`` simulate the
routed netlist of the flow's stages, the clock stage or release 1.7 in four states and fail if a control
output is unknown after reset. Each then checks two planted faults, a reset
never asserted and one cut at ``trc_valid``.

Layout checks and pictures
~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ====================================================
Command                                      Result
============================================ ====================================================
``make clocks``, ``make clocks-eco``,        the clock report: insertion and skew per domain
``make clocks-gates``                        and mode at SS and FF with the sign-off
                                             parasitics, the stages of each group's earliest
                                             and latest clock path and every macro clock pin's
                                             arrival
``make clocks-cts``                          the clock report on the tree before routing
``make stats``, ``make stats-eco``,          utilization and Vt shares
``make stats-gates``
``make picture``, ``make picture-routed``,   pictures of the placed layout and of each routed
``make picture-eco``, ``make picture-gates`` layout in ``runs/``
``make model``                               the protocol models (outside CI)
============================================ ====================================================

On a routed layout the clock report reads the parasitics that the layout's
sign-off run writes, so run it after that run. In run 44 it failed because the sign-off had
stopped before writing them.

Planted faults
~~~~~~~~~~~~~~

Every project check is seen to fail on a planted fault. Release 1.7's
sign-off configuration lists eleven of them as a ``[[fault]]`` on its own
layout, so that the whole sign-off plants each in a copy and sees the check
fail with its text:

=============================================================== =====================
Fault                                                           Check
=============================================================== =====================
the OCC's extra pulse, on the patched RTL                       OCC cases
the OCC's scan select tied low, on the patched RTL              OCC cases
the OCC's capture gates held open, on the routed netlist        OCC cases
a register file's read gate on the write enable                 wrapper gate check
a cut scan chain                                                scan shift
a chain map of the wrong length                                 scan shift
a register behind twelve extra buffers                          clock report
the floorplan check's bad case                                  floorplan check
a third of the cells made SLVT                                  layout statistics
a reset never asserted                                          unknown-state check
a reset cut at ``trc_valid``                                    unknown-state check
=============================================================== =====================

The wrapper gate check also catches a gate held open and a single-port gate
on the write enable (``make gate-check-fault``), the abstract's check fails on
two swapped pins (``make views-check``), and the OCC proofs fail on a patched
OCC with two selects swapped (``make equiv-occ-fault``).

Estimate of a 1 GHz core grade
------------------------------

``flow/grade.mk`` measured release 1.2's layout against ``cor_clk`` at
1.000 ns (run 46). Its targets read release 1.2's layout and its sign-off
configuration, so they run at commit ``a670675``. Nothing they make is a
release.

=========================== ====================================================
Command                     Result
=========================== ====================================================
``make grade-sdc``          copies of the three modes' constraints in
                            ``build/grade/sdc`` with only ``cor_clk``'s period
                            changed (the script fails unless one line changes)
``make grade-timing``       the sign-off command's parasitics of release 1.2,
                            then setup at SS at 1.176 and 1.000 ns and hold at
                            FF, by mode, path class and unit
                            (``build/grade/release_*``)
``make grade-eco``          the sizing and threshold-swap ECO trial in the
                            scratch variant ``grade_eco`` (run 46 used
                            ``NUM_CORES=8``)
``make grade-eco-timing``   the trial's layout timed as above, and its SLVT share
``make grade-signoff``      the sign-off command's timing and power checks on
                            the trial, from a configuration generated in
                            ``build/grade``
``make grade-power``        power by group, the trial against release 1.2
``make grade-place``        the gated copy synthesized at 1.000 ns and placed in
                            ``build/grade/flow``; ``make grade-place-timing``
                            times its placement
``make grade-bench``        the twelve testbench runs at ``+cor_period_ns=1.000``
                            in both simulators
=========================== ====================================================

``tests/run_bench.sh --plusargs +cor_period_ns=T --out DIR`` runs the
testbench at another core period, and ``tests/compare_runs.sh BEFORE AFTER``
shows two sets of runs equal or fails. The grade's limits are in
``signoff/iocaste_nct_1ghz.limits.toml`` (``cor_clk`` at 1.000 ns in every
mode, no event dropped at full rate); no configuration includes them yet.

Signing off
-----------

The sign-off command is ``signoff``, and only SIGNOFF PASS is signed off. Each
release has its own configuration:

======= ========================================= =========================
Release Configuration                             Whole sign-off
======= ========================================= =========================
1.7     ``signoff/iocaste_nct_repairs.toml``      run 55 at ``d9955fe`` (record)
1.6     ``signoff/iocaste_nct_repairs.toml``      run 53 at ``93ba435`` (record)
1.5     ``signoff/iocaste_nct_repairs.toml``      run 51 at ``af79cff`` (record), run 52 at ``b1481ec``
1.4     ``signoff/iocaste_nct_repairs.toml``      run 50 at ``43240ff``
1.3     ``signoff/iocaste_nct_repairs.toml``      run 48 at ``69cc3af``, run 49 at ``3cde3ab``
1.2     ``signoff/iocaste_nct_sram_gates.toml``   runs 45 and 47, at ``cb19971``
1.1     ``signoff/iocaste_nct_occ_clock.toml``    run 41, at ``8233f53``
1.0     ``signoff/iocaste_nct.toml``              runs 39 and 41, at ``c0edc9e``
======= ========================================= =========================

The configurations of releases 1.0 to 1.2 stay in the tree. At this commit
their designs are the repaired RTL, so CI uses two of them for checks of the
sources alone (``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and
``size``, and the early check of the placed layout), and their layouts are
signed off at the commits named.

Record and release runs
~~~~~~~~~~~~~~~~~~~~~~~

A run under ``--release`` compares its figures with ``runs/signoff.csv`` and
may not write them (run 44), so you sign off a release in two steps:

1. In the working copy, ``make signoff-record`` runs
   ``signoff run signoff/iocaste_nct_repairs.toml --record``, a whole
   sign-off that writes its figures into ``runs/signoff.csv``. Commit the
   record.
2. In a clean clone of that commit, ``make signoff`` rebuilds everything and
   runs release 1.7's configuration under ``--release``.

``make signoff`` builds release 1.7's layout to the GDS through its three
stages, the patched copies and their synthesis, and the views. It then runs
``signoff run signoff/iocaste_nct_repairs.toml --release`` whole, with the
``rebuilt`` check of the committed views and the planted faults. Last it runs
the project's checks of release 1.7's layout:

* ``make clocks-gates`` and ``make stats-gates``,
* ``make xcheck-gates``,
* ``make occ-gates`` and ``make occ-final-gates``,
* ``make equiv-occ`` and ``make equiv-occ-fault``,
* ``make scan-final-gates``,
* ``make gate-check`` and ``make gate-check-fault``,
* ``make map-check`` and ``make map-check-fault``.

Every step runs, and the target fails at the end if any of them failed. Set
``SIGNOFF_CORES`` to the cores that the sign-off command may use, and pass
further options of the release run in ``SIGNOFF_FLAGS``. With
``SIGNOFF_CORES=12`` the target took 85.6 minutes in run 45, 84.9
minutes in run 49 and 101.4 minutes in run 50.

For a release run, clone the commit into a clean folder and run with an empty
HOME, as runs 41, 44, 45 and 50 did (run 49 ran in a clean clone with the
session's HOME). Runs 44 and 45 placed the clone beside the
locked limits. In run 41 the clone did not lie beside them, and the ``lock``
check had nothing to compare there (N/A).

CI
--

``.ci/run`` installs make, python3 and patch, checks that the tools are on the
machine with ``tools/installed.sh`` and runs the test command::

  make ci

``make ci`` runs ``scripts/ci_checks.sh``. It builds the patched copies of the
RTL, then runs
``signoff run signoff/iocaste_nct.toml --only lock,design,bench,coverage,mutants``
and ``--only lock,design,bench`` of release 1.1's configuration on the copy
with the OCC patch and of release 1.7's on the copy with both patches. It also runs:

* the sign-off size check on the synthesized netlist (its miss is listed in
  ``signoff/pending``, so the step passes with the item open),
* the flow through global placement with its checks (unconstrained
  endpoints, constraints that match nothing, illegal macros, unconnected
  supplies),
* the equivalence of the placed netlist with the RTL,
* the power-up check from random states (``make powerup``),
* ``signoff run --early`` on the placed DEF,
* the OCC cases on ``rtl/`` and on the patched RTL, and the OCC
  proofs with their failing case,
* the wrapper gate check through the twelve testbench runs with its three
  planted faults,
* the scan shift simulation,
* the floorplan check, the layout statistics of the placed DEF and the
  four-state check of the placed netlist, each with its own bad case.

Independent steps run side by side. The sources' sign-off runs (8 threads)
run beside the flow through placement (4 threads), and then the placed checks
beside the early sign-off run. CI ends with a line ``N passed, N failed``. A
check that fails and is listed in ``signoff/pending`` counts as open.

A clean clone of commit ``cb19971``, alone on the machine with an empty HOME,
passed 19 of 19 steps in 751 s (12.5 minutes). The early sign-off on the
placed layout is the longest lane (566 s). CI stops at placement, because the
routed flow, the ECOs and the sign-off take about two hours at 12 cores
(120.5 minutes in run 41, 85.6 in run 45). They run under ``make signoff``.

Layout of the repository
------------------------

================= ===========================================================
Folder            Contents
================= ===========================================================
``rtl/``          the SystemVerilog of release 1.7, one module per file, top
                  ``iocaste_nct``
``models/``       behavioural models of the three SRAM macros
``tb/``,          the testbench, its reference model and runner, the OCC,
``tests/``        scan, floorplan, unknown-output and wrapper gate checks,
                  behavioural models of the kit cells that the RTL
                  instantiates, and test inputs in ``tests/cases/``
``model/``        the Murphi protocol models
``constraints/``  the SDC of the func, shift and capture modes
``flow/``         floorplan, macro, pin, power-grid, scan, OCC and clock-tree
                  scripts, the flow settings, and the clock stage
                  (``eco.mk``, ``eco_occ_clock.tcl``) and gate stage
                  (``eco_gates.mk``, ``eco_sram_gates*.tcl``) with their
                  shared procedures, and the shift insertion and clock
                  tree trials (``trials.mk``, ``trials/``), outside the
                  build and CI
``eco/``          the OCC patch and the macro clock gate patch, and the make rules that apply them to copies of
                  ``rtl/`` and check them
``tools/``        the tool layer: make include, synthesis script,
                  equivalence jobs and versions
``signoff/``      the sign-off configurations of releases 1.0 to 1.7,
                  the locked limits and the pending list
``views/``        the committed LEF and Liberty views of release 1.7,
                  generated by ``make views``, and those of releases 1.0 to
                  1.6 in ``views/release_1.0`` to ``views/release_1.6``
``scripts/``      the floorplan check, clock report, layout statistics, power
                  estimate, CI steps, layout pictures and the specification's
                  table generators
``doc/``          the specification, interface, integration notes, review
                  table, protocol models and this guide
``runs/``         the table of runs, the sign-off figures and a record of each
                  run that decided something
================= ===========================================================
