Run 45: the macro clock gates, release 1.2
==========================================

Run 45 is the release of release 1.2, in two steps, since a run under
``--release`` compares its figures with ``runs/signoff.csv`` and may not write
them (run 44):

1. The record run: in the working copy at commit ``581de62``, on the layouts
   that run 44 had rebuilt from a clean clone with the same final DEFs,
   ``signoff run signoff/iocaste_nct_sram_gates.toml -j 14 --record`` (what
   ``make signoff-record`` runs) signed off the whole configuration in 53
   minutes and wrote 15 figures into ``runs/signoff.csv``, committed as
   ``cb19971``.
2. The release run: a clean clone of ``cb19971``, placed beside the locked
   limits, with an empty HOME, in which ``make signoff SIGNOFF_CORES=12``
   rebuilt release 1.0's layout from the sources, ran release 1.1's clock ECO
   on it and release 1.2's gate ECO on that (``make eco-gates``,
   ``flow/eco_sram_gates.tcl`` and ``flow/eco_sram_gates_shift.tcl``), built
   the views of the three layouts, signed off release 1.2's configuration with
   ``--release``, ran release 1.1's and 1.0's configurations with ``lock``,
   ``rebuilt`` and ``frozen``, and ran the project's checks on release 1.2's
   layout.

The change follows the estimate of run 42 and the review of the change (G1 to
G6 in *Iocaste-NCT design review*); run 43 was its first trial.

The three final DEFs are the same files in the working copy and in the clones
of runs 44 and 45: release 1.0 ``2db52282...``, release 1.1 ``b44212d2...``
(both as in run 41) and release 1.2 ``eea5889e...``.

The patch
---------

``eco/sram_clock_gates.patch``, applied after the OCC patch, puts a clock gate
(``nct_icg``) in front of each macro clock pin of the three SRAM wrappers:
``u_wr_gate`` and ``u_rd_gate`` in ``nct_rf_128x64``, ``u_clk_gate`` in the
single-port wrappers, each enabled by its port's enable, with the test enable
tied low. The copy with both patches synthesizes to 108,055 cells in
synthesis's own count (107,816 logic cells in the sign-off's). That the
patched copies synthesize to other counts than release 1.0 comes from the
patched cells, not from the order of the sources (run 42, section Synthesis
and the order of the sources).

The ECO
-------

The stage starts from a copy of release 1.1's final database in the flow
variant ``sram_gates``. Its log, in the run's order, without the per-pin
lines::

  Gate ECO: release, worst setup slack 77.9 ps, worst hold slack 5.5 ps
  Gate ECO: gates, 50 cells added, 0 resized, 82 nets to route again
  Gate ECO: gates, incremental global route: 4 congestion markers before, 4 after
  Gate ECO: clkbuf_leaf_28__0282_ resized from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
  Gate ECO: clkbuf_leaf_25__0283_ resized from BUFx4f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
  Gate ECO: clkbuf_5_0__f__0283_ resized from BUFx4f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
  Gate ECO: clkbuf_5_22__f__0282_ resized from BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
  Gate ECO: clkbuf_leaf_27__0283_ resized from BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
  Gate ECO: clkbuf_leaf_34__0283_ resized from BUFx4f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL
  Gate ECO: clkbuf_leaf_49__0283_ resized from BUFx4f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL
  Gate ECO: clkbuf_leaf_35__0283_ resized from BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
  Gate ECO: clkbuf_leaf_47__0283_ resized from BUFx4f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL
  Gate ECO: clkbuf_leaf_154__0283_ resized from BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
  Gate ECO: sizes, 0 cells added, 24 resized, 61 nets to route again
  Gate ECO: sizes, incremental global route: 4 congestion markers before, 4 after
  Gate ECO: sized, worst setup slack 77.8 ps, worst hold slack 2.2 ps
  Gate ECO: sized, gate enables: worst setup slack 110.2 ps, worst hold slack 99.7 ps
  Gate ECO: sized, func, slow: 0 endpoints below 5 ps of hold slack, worst none
  Gate ECO: sized, func, fast: 4 endpoints below 5 ps of hold slack, worst 2.2 ps
  Gate ECO: hold, func, 5 cells added, 0 resized, 10 nets to route again
  Gate ECO: hold, func, incremental global route: 4 congestion markers before, 4 after
  Gate ECO: hold, func, 5 hold buffers added
  Gate ECO: slew, 1 cells added, 0 resized, 2 nets to route again
  Gate ECO: slew, incremental global route: 4 congestion markers before, 4 after
  Gate ECO: 1 buffers added for slew
  Gate ECO: gated, func, worst setup slack 77.8 ps, worst hold slack 5.1 ps
  Gate ECO: gated, func, gate enables: worst setup slack 110.2 ps, worst hold slack 99.7 ps
  Gate ECO: gated, func, slow: 0 endpoints below 5 ps of hold slack, worst none
  Gate ECO: gated, func, fast: 0 endpoints below 5 ps of hold slack, worst none
  Gate ECO: gated, shift, slow: 0 endpoints below 5 ps of hold slack, worst none
  Gate ECO: gated, shift, fast: 2 endpoints below 5 ps of hold slack, worst 3.5 ps
  Gate ECO: hold, shift, 2 cells added, 0 resized, 4 nets to route again
  Gate ECO: hold, shift, incremental global route: 4 congestion markers before, 4 after
  Gate ECO: hold, shift, 2 hold buffers added
  Gate ECO: final, shift, worst setup slack 412.7 ps, worst hold slack 5.2 ps
  Gate ECO: final, shift, slow: 0 endpoints below 5 ps of hold slack, worst none
  Gate ECO: final, shift, fast: 0 endpoints below 5 ps of hold slack, worst none
  Gate ECO: final, func, worst setup slack 77.6 ps, worst hold slack 5.2 ps
  Gate ECO: final, func, slow: 0 endpoints below 5 ps of hold slack, worst none
  Gate ECO: final, func, fast: 0 endpoints below 5 ps of hold slack, worst none

Every incremental global route stored no congestion marker of its own: the 4
markers are release 1.0's, and the router reported 0 violations after each
detailed route. The gates kept 11 ICGx5p33DC, and 4 became ICGx6p67DC and 10
ICGx8DC. The ten tree buffers were made larger so that their other loads keep
their release arrival under the gates' clock inputs (5.9 fF against a BUFx6f's
1.2 fF, run 43); four of them were moved by the legalizer.

Macro clock pins, before and after
----------------------------------

Arrivals at each macro clock pin in func, release 1.1 (run 41's layout) and
release 1.2, from the clock report with each layout's sign-off parasitics
(``scripts/macro_arrivals.py`` on the two reports):

==================================================== ========= ========= ======= ========= ========= =======
Pin                                                  SS before SS after  Change  FF before FF after  Change
==================================================== ========= ========= ======= ========= ========= =======
``u_core.u_cmd_table.u_way0.u_macro/clk``            298.4     300.2     +1.8    203.8     204.6     +0.8
``u_core.u_cmd_table.u_way1.u_macro/clk``            298.9     297.8     -1.1    202.2     201.3     -0.9
``u_core.u_latency_hist.u_bins.u_macro/rclk``        288.6     289.5     +0.9    190.4     192.1     +1.7
``u_core.u_latency_hist.u_bins.u_macro/wclk``        288.6     289.8     +1.2    190.5     192.4     +1.9
``u_core.u_queue_ctx.u_context.u_macro/clk``         295.5     294.4     -1.1    200.0     199.3     -0.7
``u_event_fifo.g_bank[0].u_ram.u_macro/rclk``        288.1     289.0     +0.9    191.5     191.4     -0.1
``u_event_fifo.g_bank[0].u_ram.u_macro/wclk``        253.1     253.6     +0.5    160.3     162.2     +1.9
``u_event_fifo.g_bank[1].u_ram.u_macro/rclk``        289.9     290.0     +0.1    194.3     196.4     +2.1
``u_event_fifo.g_bank[1].u_ram.u_macro/wclk``        259.7     258.8     -0.9    165.9     169.4     +3.5
``u_event_fifo.g_bank[2].u_ram.u_macro/rclk``        292.5     293.5     +1.0    191.2     193.4     +2.2
``u_event_fifo.g_bank[2].u_ram.u_macro/wclk``        253.1     251.3     -1.8    160.1     160.3     +0.2
``u_event_fifo.g_bank[3].u_ram.u_macro/rclk``        287.7     288.0     +0.3    189.8     190.2     +0.4
``u_event_fifo.g_bank[3].u_ram.u_macro/wclk``        249.8     250.8     +1.0    159.2     160.6     +1.4
``u_link.u_page_map.g_way[0].u_way.u_macro/rclk``    254.0     253.1     -0.9    162.0     161.4     -0.6
``u_link.u_page_map.g_way[0].u_way.u_macro/wclk``    293.9     292.7     -1.2    192.6     195.1     +2.5
``u_link.u_page_map.g_way[1].u_way.u_macro/rclk``    251.1     252.0     +0.9    158.4     159.7     +1.3
``u_link.u_page_map.g_way[1].u_way.u_macro/wclk``    288.8     291.2     +2.4    191.0     193.0     +2.0
``u_link.u_page_map.g_way[2].u_way.u_macro/rclk``    250.6     248.3     -2.3    160.0     159.2     -0.8
``u_link.u_page_map.g_way[2].u_way.u_macro/wclk``    293.7     294.9     +1.2    192.4     197.5     +5.1
``u_link.u_page_map.g_way[3].u_way.u_macro/rclk``    247.3     246.9     -0.4    156.2     155.9     -0.3
``u_link.u_page_map.g_way[3].u_way.u_macro/wclk``    289.4     292.5     +3.1    191.6     194.9     +3.3
``u_link.u_tag_log.g_bank[0].u_bank.u_macro/rclk``   257.5     258.6     +1.1    165.5     168.8     +3.3
``u_link.u_tag_log.g_bank[0].u_bank.u_macro/wclk``   258.0     258.0     +0.0    166.0     168.2     +2.2
``u_link.u_tag_log.g_bank[1].u_bank.u_macro/rclk``   256.9     257.0     +0.1    164.8     167.1     +2.3
``u_link.u_tag_log.g_bank[1].u_bank.u_macro/wclk``   257.0     256.8     -0.2    164.9     166.9     +2.0
==================================================== ========= ========= ======= ========= ========= =======

In shift and capture the changes are the same to within 0.1 ps (-2.2 to
+3.0 ps at SS, -0.9 to +5.1 at FF).

The sign-off command
--------------------

Both steps ran the whole configuration. The record run ended::

  SIGNOFF PASS iocaste_nct_sram_gates: 31 passed; not applicable: antenna, levels, record

The release run, under ``--release``, compared its figures with that record
and ended::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS iocaste_nct_sram_gates: 32 passed; not applicable: antenna, levels

Its figures equal the record run's (power 58.508 mW, setup slack 88.2 ps,
hold slack 4.3 ps, 218,081 timed endpoints). Release 1.1's and 1.0's
configurations passed ``lock``, ``rebuilt`` and ``frozen`` (3 and 2 checks;
``frozen`` has nothing to judge in release 1.0's). The sign-off of release
1.2 took 60 minutes at 12 cores, and the whole target 85.6 minutes.

Figures of the record run against release 1.1's sign-off (run 41):

=============================================== ============== ==============
Figure                                          Release 1.1    Release 1.2
=============================================== ============== ==============
Power on the workload at SS (mW)                120.07         58.51
of which the SRAMs, fixed charge included (mW)  97.83          36.43
Internal power of all cells (mW)                77.88          16.49
Setup slack, func at SS (ps)                    +90.5          +90.8
Setup slack, capture at SS (ps)                 +89.0          +88.2
Hold slack, worst, at FF (ps)                   +5.0           +4.3 (shift)
Static IR drop, VDD (mV)                        9.18           3.48
Static IR drop, VSS (mV)                        7.02           3.75
Logic cells in the sign-off's count             106,678        107,816
Placed logic cells                              126,322        126,355
Cell area (um2)                                 20,937.3       20,953.7
Wire length (um)                                952,710        952,925
Mutants caught, all and control                 27/30, 19/20   26/30, 19/20
Planted faults caught                           9 of 9         11 of 11
=============================================== ============== ==============

The power is 0.07% over run 42's estimate of 58.47 mW and within the goal of
61.39 mW. The SRAMs' share falls from 97.8 to 36.4 mW, of which 34.0 mW is the
fixed charge that the power limits add for each macro whatever its activity.
The goals on the ECO's extent hold: 58 cells added (at most 75), 25 removed
(25), 10 resized (16), 4 moved (16) and 113 nets rerouted (182). Every
setup and hold figure includes the gates' clock-gating checks, which the
sign-off's timer enables, and the pulse-width items pass at every corner.

The survivors of the mutant draws are those of run 41 (``nct_lnk_events``,
``nct_lnk_align``, ``nct_latency_hist``, and control mutant 94 in
``nct_apb_regs``) and one new one, mutant 28 of the all draw, which ties the
core OCC's scan select low in ``nct_clk_select``. The testbench runs the
functional mode only and cannot see it; the OCC cases fail 56 of 60 on it
(run 43), and release 1.2's configuration plants it as a fault.

The project's own checks
------------------------

``make signoff`` then ran the project's checks on release 1.2's layout, and
all passed:

* ``make clocks-gates`` with the release run's sign-off parasitics: every
  group passes both limits at SS and FF, and the table equals the working
  copy's::

    func     SS     lnk      lnk_clk    14348          267.1      39.2 PASS   -
    func     SS     cor      cor_clk    16520          306.8      29.2 PASS   -
    func     SS     apb      apb_clk      192          194.8       4.1 PASS   -
    shift    SS     all      scan_clk   31060          334.4      39.2 PASS   -
    capture  SS     lnk      lnk_clk    14348          278.3      39.2 PASS   -
    capture  SS     cor      cor_clk    16520          318.5      29.2 PASS   -
    capture  SS     apb      scan_clk     192          326.8       4.1 PASS   -

  At FF: shift 226.4 ps, func link 173.3, core 208.9, APB 126.8; skews at
  most 34.4 ps. Release 1.1 (run 41): shift 333.3 ps, func link 265.5, skew
  at most 38.2 ps. The report lists all 150 macro pin arrivals (25 pins, three
  modes, two corners).
* ``make stats-gates``: 126,355 logic cells, 20,953.7 um2, utilization 48.28%
  of the core less macros with taps, SLVT 2.51%.
* ``make xcheck-gates``: 3 control outputs known in 5,853 samples after
  reset; both planted faults caught.
* ``make occ-gates`` and ``make occ-final-gates``: 60 of 60 cases on the
  patched RTL in both simulators and on each OCC's cone of the routed
  netlist; the planted bugs caught.
* ``make equiv-occ`` and ``make equiv-occ-fault``: the patched OCC equal to
  release 1.0's, and both proofs failing on the swapped selects.
* ``make scan-final-gates``: 8 chains shifted 26,850 cycles with no mismatch.
* ``make gate-check`` and ``make gate-check-fault``: 12 of 12 testbench runs
  with 14 checkers, 59,696 reads and 53,382 writes compared and every macro
  clock edge at an access; 3 of 3 planted faults caught.

Not run or not judged
---------------------

* The release run does not write the record, and the record run does not
  judge it (N/A), as the command requires; the release run compares its
  figures with the record.
* The saving is judged on the kit's SRAM views, which charge every clock edge
  whatever the enables, and on the workload's access rates (run 42); no other
  memory model or workload was run.
* The wrapper gate check runs in Verilator, in two states; it compares the
  gated wrappers with ungated copies on what the twelve testbench runs
  exercise, and no formal proof of the wrappers was made.
* Mutant 28 and control mutant 94 have no test in the locked testbench.

Sign-off checks
---------------

Every check of release 1.2's configuration in the release run, with its
figures and notes. SIGNOFF PASS under ``--release`` needs every check passed
and nothing open.

================================ ====== ==================================================
Check                            Result Figures and notes
================================ ====== ==================================================
lock, goals                      pass   die 51,842 um2 (goal at most 51,842), 1,000 events
                                        retired per 1,000 core cycles, 6 cycles from FIFO
                                        read to trace port, 58.51 mW (goal at most
                                        61.39), and the ECO's extent within its goals
                                        (above)
frozen                           pass   against release 1.1's final DEF, ports, pins, pin
                                        order, outline, placement and clock tree are
                                        unchanged but for the gates, the 25 leaf buffers
                                        that they replace, the 14 macros that now hang on
                                        the gates and the ten tree buffers made larger,
                                        each named with its reason
rebuilt                          pass   the committed LEF and both Liberty views equal the
                                        ones rebuilt from release 1.2's layout
design, bench, coverage          pass   the locked testbench, unchanged, on the patched
                                        RTL, 18 bench items, 98.3% of lines and 95.3% of
                                        branches against a bar of 90%
mutants                          pass   26 of 30 caught, control 19 of 20 (survivors
                                        below)
size                             pass   107,816 synthesized cells, buffers and ties aside,
                                        against 150,000
equiv, rtl                       pass   the routed netlist against the patched RTL's
                                        synthesis and against the patched RTL, macros
                                        compared at their pins (the gated clock pins
                                        included), with ``scan_en`` at 0 and without the
                                        scan outputs. In ``rtl``, 5 of 92,203 compare
                                        points rest on 20,000 random cycles, not a proof.
structure, crossings             pass   structure only, and shift mode not searched
placement, macros, grid, routing pass   0 router violations, and nets with a non-default
                                        rule held to the LEF's spacing
slack, corners, parasitics       pass   setup in func +90.8 ps at SS, +337.0 at FF, +251.0
                                        at TT, in shift +419.1 and +702.3, in capture
                                        +88.2 and +334.8. Hold in func +19.9 ps at SS,
                                        +4.5 at FF, +11.7 at TT, in shift +11.7 and +4.3,
                                        in capture +19.9 and +4.5. The gates'
                                        clock-gating checks are included. Paths through
                                        the SRAMs are estimates (typical-only views).
clocks, electrical               pass   port skew within its limit in every mode and
                                        corner, worst clock slew 41.9 ps at TT
sdc, constrained, exceptions     pass   51 exceptions, which cover 62,812 endpoints
power, ir                        pass   58.51 mW on the workload test at SS, 36.43 mW of
                                        it in the SRAMs. Static IR drop 3.48 mV (0.55%)
                                        on VDD and 3.75 mV (0.60%) on VSS, with ideal
                                        supplies on the M7 pins. Both are estimates.
drc                              pass   0 violations. The deck ran on 111 of the die's 552
                                        windows, and 63,044 markers in 15 rules that stock
                                        blocks break too are not judged.
lvs                              pass   metal and vias traced to the cells' pins. The kit
                                        has no LVS deck, and the SRAMs are black boxes.
gatesim                          pass   24 runs on the synthesized and the routed netlist
faults                           pass   11 of 11 planted faults caught, each with its text
                                        (listed below)
record                           pass   the release run's figures lie within 2% of the
                                        record run's 15 figures in ``runs/signoff.csv``
================================ ====== ==================================================

The planted faults of release 1.2's configuration, each a ``[[fault]]`` that
the sign-off plants in a copy of the project, on the patched RTL or on release
1.2's own layout:

* the OCC's extra pulse and its scan select tied low, on the patched RTL,
* the OCC's capture gates held open, on the routed netlist,
* a register file's read gate on the write enable (the wrapper gate check),
* a cut scan chain and a chain map of the wrong length,
* the clock report's register behind twelve extra buffers,
* the floorplan check's bad case,
* a third of the cells made SLVT,
* a reset never asserted, and one cut at ``trc_valid``.

Releases 1.0 and 1.1 were rebuilt in the same run and their configurations
run with ``lock``, ``rebuilt`` and ``frozen``. Their committed views in
``views/release_1.0`` and ``views/release_1.1`` equal the rebuilt ones, and
release 1.1's layout keeps release 1.0's but for its 13 named cells. Their
final DEFs are the working copy's (MD5 above).

``make signoff`` ended without a failure after 85.6 minutes: 14 to rebuild
the three layouts and their views, 60 for the sign-off of release 1.2, 4 for
releases 1.0 and 1.1, and 8 for the project's checks.

Mutant survivors
----------------

The record run's report names the survivors of both draws (paths given from
the project folder)::

  survivor 4 (all): build/gates/rtl/nct_lnk_events.sv:249: u_link.u_events.down_events[766] stuck at 0 in 'down_events[slot + 2].kind == EV_DOORBELL', in the logic of u_link.u_events
  survivor 5 (all): build/gates/rtl/nct_lnk_align.sv:113: bit 0 of a constant inverted in 'if (flush) begin', in the logic of u_link.u_dn_align.previous_valid
  survivor 23 (all): build/gates/rtl/nct_latency_hist.sv:31: u_core.u_latency_hist.update_valid stuck at 1 in 'update_valid || bus_issue', in the logic of u_core.u_latency_hist.read_
  survivor 28 (all): build/gates/rtl/nct_clk_select.sv:29: u_cor_occ.u_output_mux.scan_en stuck at 0 at pin B of u_cor_occ.u_output_mux.u_scan_select
  survivor 94 (control): build/gates/rtl/nct_apb_regs.sv:126: 'state == STATE_IDLE' stuck at 1, in the logic of u_apb_regs.db_page_low

Mutants 4, 5 and 23 and control mutant 94 change nothing that the ports may
show under the specification and the APB protocol in the functional mode that
the testbench runs:

* Mutant 4 (``nct_lnk_events``) holds at 0 a compare bit that no reachable
  event kind sets.
* Mutant 5 (``nct_lnk_align``) leaves a stale alignment flag after a flush,
  which only delays upstream events.
* Mutant 23 (``nct_latency_hist``) makes extra histogram reads whose data no
  logic samples. With release 1.2 they also cost the histogram's read clock
  edges.
* Control mutant 94 (``nct_apb_regs``, line 126) holds the idle-state term of
  the configuration write true, which differs only for a master that breaks
  the protocol (run 39). This is read from the RTL. It was not proved, and it
  has no test.

Mutant 28 of the all draw, new in release 1.2's draw, ties the core OCC
output's scan select low (``nct_clk_select``), which stops every shift clock.
The testbench runs the functional mode only and cannot see it. The OCC cases
fail 56 of 60 on it (``tests/occ/scan_select_stuck.patch``, one of release
1.2's planted faults), so it has a test outside the locked testbench.

Cell counts
-----------

The plan's 50,000 cells did not hold. The specification, section Sizing,
gives the corrected size of about 130,000 placed cells with hold buffers,
sets ``QUEUE_PAIRS`` to 16 and explains where the registers go. Nothing was
cut to approach the first figure.

Release 1.2's routed layout has 126,355 logic cells and 6,228 taps. These are
release 1.1's cells less the 25 leaf buffers that the gates replace, with the
25 gates, their 25 tie cells and 8 repair buffers added. The patched RTL of
release 1.2 synthesizes to 107,816 cells (the sign-off's count, buffers and
ties aside), against 106,678 for release 1.1's and 106,423 for release 1.0's.
The differences lie in units that the patches do not touch, and they do not
come from the order in which synthesis reads the files. Release 1.0's sources
with release 1.1's new file added, at its sorted place or last, synthesize to
release 1.0's cells, and release 1.1's patched sources give the same cells in
either order (run 42). Synthesis times the design as a whole against its
estimate of the clock trees, in which the patched cells lie, so a change
there moves its choices elsewhere. The ECOs keep release 1.0's cells, so the
layouts do not depend on these counts.

Release notes
-------------

Release 1.2 changes release 1.0's frozen RTL for power, by the gate patch in
``eco/``, which ``make eco-rtl`` applies after the OCC patch to a copy
(``build/gates/rtl``). ``rtl/`` stays release 1.0's.

The gate ECO replaces each macro clock pin's own BUFx6f leaf buffer with one
of the kit's DC clock gates, which drive a macro pin as fast as the buffer.
Their clock inputs take about five times a BUFx6f's, so ten tree buffers that
drive the gates' input nets were made larger to keep their other loads'
arrivals. A first trial without that step moved the tag log's pins 12 ps
later at SS and the shift insertion to 345.8 ps (run 43). With it, every macro
pin lies within -2.3 to +3.1 ps at SS and -0.9 to +5.1 ps at FF of release
1.1's arrival, and the hold repair added 7 buffers.

Closed at release 1.2:

* the specification, interface, integration notes and review table,
* the two Murphi models (``make model``),
* the full RTL of every unit,
* the self-checking testbench with its reference model, twelve runs that pass
  in both simulators,
* the OCC pulse and switching cases on the RTL and on the routed netlist,
* the eight scan chains and their shift simulation, on the placed and on the
  routed netlist,
* coverage and mutants,
* the constraints of the three modes,
* synthesis, floorplan, power grid, scan-flop swap, placement, clock trees,
  global and detailed routing, the shift ECO on the routed layout (padding,
  hold and slew), fill and the GDS (``make final``), with both equivalence
  checks,
* release 1.0's sign-off (SIGNOFF PASS, runs 39 and 41),
* the shift clock ECO of release 1.1 (``make final-eco``) with its OCC patch,
  proofs and sign-off (SIGNOFF PASS, run 41),
* the macro clock gates of release 1.2: the power estimate (run 42), the
  review of the change (G1 to G6 in *Iocaste-NCT design review*), the gate
  patch, the wrapper gate check with its planted faults, the gate ECO
  (``make final-gates``) and its sign-off under ``--release`` (SIGNOFF PASS,
  run 45),
* setup and hold in all three modes at SS and FF,
* the clock insertion and skew limits in every domain and mode,
* the hand-off views (``make views``),
* the project's layout checks and their planted faults,
* continuous integration (CI).

Open at release 1.2:

* The mutant survivors above.
* Global routing. Release 1.0's placement, which releases 1.1 and 1.2 keep,
  ends global routing with 4 gcell edges over the adjusted capacity by one
  track on M6 (10 at the first route), all with free tracks, and detailed
  routing leaves no violation. The sign-off's ``routing`` and ``drc`` checks
  pass. The ECOs' incremental routes add no congestion marker (runs 41 and
  45). The edges lie over the command table's second macro, where the table's
  channel logic reaches the core logic east of the macro and M6 is the only
  horizontal layer. Three attempts are recorded: the macro placer's halo (run
  33, 11 edges down to 4), global placement aimed at 90% of the tracks (run
  34, 4 edges) and the queue-context macro moved one width east (run 38, 2
  edges, but the shift skew foreseen at 79.0 ps against 80 ps). Neither of
  the last two was kept (``runs/34_closure.rst``,
  ``runs/38_table_crossing.rst``). Starting detailed routing only without
  overflow is a working rule for judging layouts, not an item of the
  specification's sign-off, so it is no longer listed in ``signoff/pending``,
  which is empty.
* The command table loses inserts at high occupancy (about 30% of inserts in
  steady state at 512 outstanding commands), a property of the planned
  two-way table that the specification states with its figures.
* Known limitations of the function are listed in the specification, section
  Limitations (a page shared by two live commands, chained PRP lists, and
  others).
* Release 1.0's shift ECO (``flow/eco_shift.tcl``) keeps its own copy of the
  route-the-changes procedure, because release 1.0's scripts stay as they
  were. Releases 1.1 and 1.2 share ``flow/eco_procs.tcl``.
* The saving is an estimate on the kit's SRAM views and the workload's access
  rates (above, and run 42).
