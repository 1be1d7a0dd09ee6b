Run 42: power estimate for the macro clock gates
================================================

Run 42 estimates the power of release 1.1 with a clock gate in front of each of
the 25 macro clock pins. It reads run 41's sign-off of release 1.1 (commit
``8233f53``, the ECO's configuration): the power check's figures, its
per-instance power table, the activity of the workload test
(``test=workload``, 93.3 us) and the routed netlist. ``make gate-estimate``
runs ``scripts/gate_estimate.py`` on those files and writes the per-pin table
``runs/42_gate_estimate.tsv``.

Where the power goes
--------------------

Run 41 measured 120.07 mW on the workload at SS. Of that, 34.0 mW is the fixed
charge per macro that the power limits add (2 mW for each 128x64 and 4 mW for
the 256x128 and 64x256 macros), and 63.83 mW is what the macros' Liberty views
charge. The views charge 1.345 pJ on each rising and each falling edge of each
clock pin (``rclk``, ``wclk``, ``clk``) whatever the enables, and every
wrapper clocks its macro in every cycle, so 62.02 mW of the 63.83 mW is clock
pin energy. The rest is leakage (0.129 mW a macro) and the data pins.

The share of a clock's cycles with an access is the fraction of the workload
in which the port's enable (``wen_in``, ``ren_in`` or ``ce_in``) is high, from
the sign-off's activity. An enable is launched and held by registers of the
port's own clock, so this fraction is the share of rising edges at which the
macro acts. The workload accesses each port in 0.16% to 2.12% of its cycles.

Estimate
--------

A gated pin keeps the energy of its enabled edges. The gate's own power is
charged as the size the ECO may place that costs most (ICGx8DC in SLVT): its
clock pin energy with the gate closed (1.37 fJ a cycle at 20 ps of slew), its
leakage (0.65 uW), the power of the BUFx6f that it replaces in every enabled
cycle (it then drives the same pin), and the switching of its larger clock
input (5.9 fF against the buffer's 1.2 fF). The 25 leaf buffers that the gates
replace drew 0.307 mW, and the gates are estimated at 0.094 mW.

====================================== =========
Figure                                 mW
====================================== =========
Run 41, workload at SS                 120.07
Macro clock pins now                   62.02
Macro clock pins gated                 0.62
Leaf buffers taken out                 0.307
Gates put in                           0.094
Saving                                 61.61
Estimate for the gated block           58.47
Goal (estimate plus 5%)                61.39
====================================== =========

The predicted saving is well over the 10 mW below which the issue would have
stopped here, so the change goes ahead.

Per macro, from run 41's power table (internal, switching and leakage of the
macro instance, without the fixed charge):

======================================== ==================== ========= ========= =========
Macro                                    Cell                 Run 41    Clock     Estimate
                                                              (mW)      pins (mW) (mW)
======================================== ==================== ========= ========= =========
``u_core.u_cmd_table.u_way0``            fakeram_256x128      2.417     2.287     0.156
``u_core.u_cmd_table.u_way1``            fakeram_256x128      2.416     2.287     0.149
``u_core.u_latency_hist.u_bins``         fakeregfile_128x64   4.704     4.575     0.166
``u_core.u_queue_ctx.u_context``         fakeram7_64x256      2.417     2.287     0.162
``u_event_fifo.g_bank[0].u_ram``         fakeregfile_128x64   5.107     4.977     0.227
``u_event_fifo.g_bank[1].u_ram``         fakeregfile_128x64   5.107     4.977     0.227
``u_event_fifo.g_bank[2].u_ram``         fakeregfile_128x64   5.107     4.977     0.227
``u_event_fifo.g_bank[3].u_ram``         fakeregfile_128x64   5.107     4.977     0.227
``u_link.u_page_map.g_way[0].u_way``     fakeregfile_128x64   5.107     4.977     0.161
``u_link.u_page_map.g_way[1].u_way``     fakeregfile_128x64   5.106     4.977     0.151
``u_link.u_page_map.g_way[2].u_way``     fakeregfile_128x64   5.106     4.977     0.148
``u_link.u_page_map.g_way[3].u_way``     fakeregfile_128x64   5.106     4.977     0.148
``u_link.u_tag_log.g_bank[0].u_bank``    fakeregfile_128x64   5.509     5.380     0.143
``u_link.u_tag_log.g_bank[1].u_bank``    fakeregfile_128x64   5.509     5.380     0.143
======================================== ==================== ========= ========= =========
Total, without the fixed charge                               63.83               2.43
======================================== ==================== ========= ========= =========

Per clock pin (access share from the activity, pin power from the Liberty
energy at the clock's frequency):

============================================ ===== ===== ======== ======== ========
Macro                                        Pin   MHz   Access   Now      Gated
                                                         (%)      (mW)     (mW)
============================================ ===== ===== ======== ======== ========
``u_core.u_cmd_table.u_way0``                clk   850   1.15     2.287    0.026
``u_core.u_cmd_table.u_way1``                clk   850   0.88     2.287    0.020
``u_core.u_latency_hist.u_bins``             rclk  850   1.00     2.287    0.023
``u_core.u_latency_hist.u_bins``             wclk  850   0.64     2.287    0.015
``u_core.u_queue_ctx.u_context``             clk   850   1.42     2.287    0.033
``u_event_fifo.g_bank[0].u_ram``             rclk  850   2.12     2.287    0.049
``u_event_fifo.g_bank[0].u_ram``             wclk  1000  1.80     2.690    0.049
``u_event_fifo.g_bank[1].u_ram``             rclk  850   2.12     2.287    0.049
``u_event_fifo.g_bank[1].u_ram``             wclk  1000  1.80     2.690    0.049
``u_event_fifo.g_bank[2].u_ram``             rclk  850   2.12     2.287    0.049
``u_event_fifo.g_bank[2].u_ram``             wclk  1000  1.80     2.690    0.049
``u_event_fifo.g_bank[3].u_ram``             rclk  850   2.12     2.287    0.049
``u_event_fifo.g_bank[3].u_ram``             wclk  1000  1.80     2.690    0.049
``u_link.u_page_map.g_way[0].u_way``         rclk  1000  0.55     2.690    0.015
``u_link.u_page_map.g_way[0].u_way``         wclk  850   0.74     2.287    0.017
``u_link.u_page_map.g_way[1].u_way``         rclk  1000  0.55     2.690    0.015
``u_link.u_page_map.g_way[1].u_way``         wclk  850   0.32     2.287    0.007
``u_link.u_page_map.g_way[2].u_way``         rclk  1000  0.55     2.690    0.015
``u_link.u_page_map.g_way[2].u_way``         wclk  850   0.18     2.287    0.004
``u_link.u_page_map.g_way[3].u_way``         rclk  1000  0.55     2.690    0.015
``u_link.u_page_map.g_way[3].u_way``         wclk  850   0.16     2.287    0.004
``u_link.u_tag_log.g_bank[0].u_bank``        rclk  1000  0.37     2.690    0.010
``u_link.u_tag_log.g_bank[0].u_bank``        wclk  1000  0.16     2.690    0.004
``u_link.u_tag_log.g_bank[1].u_bank``        rclk  1000  0.37     2.690    0.010
``u_link.u_tag_log.g_bank[1].u_bank``        wclk  1000  0.16     2.690    0.004
============================================ ===== ===== ======== ======== ========

What the estimate rests on
--------------------------

The saving is an estimate, as every macro power figure is: it rests on the
kit's SRAM views, which charge every clock edge whatever the enables. A
memory whose idle cycles already cost little would save less on silicon. It
also rests on the workload's access rates. The workload keeps the block busy
only in its bursts, so most of its cycles are idle; at the full event rate the
FIFO's ports would be accessed in every cycle and save nothing. Glitch power is
left out, since the activity comes from a run without cell delays.

Synthesis and the order of the sources
--------------------------------------

Release 1.1's patched RTL synthesized to 255 more cells than release 1.0's
(106,678 against 106,423 in the sign-off's count, buffers and ties aside),
spread over the link, the core and the FIFO, which its OCC patch does not
touch. Four syntheses on the working copy, with release 1.0's script,
constraints and thread count, tested whether the order in which synthesis
reads the sources explains it. The figures are synthesis's own cell counts,
which include buffers and ties:

======================================================= ======= =====================
Sources                                                 Cells   Worst path
======================================================= ======= =====================
Release 1.0 (``rtl/``, sorted, the package first)       106,437 core, 4 ps to spare
Release 1.0 with ``nct_clk_select.sv`` at its sorted    106,437 core, 4 ps to spare
place (unused)
Release 1.0 with ``nct_clk_select.sv`` last (unused)    106,437 core, 4 ps to spare
Release 1.1's patched copy, sorted (as ``make``)        106,692 link, 9 ps to spare
Release 1.1's patched copy, release order with the new  106,692 link, 9 ps to spare
file last
======================================================= ======= =====================

The order does not change the result, so ``make`` keeps it. The difference
follows the patched OCC itself: its cells lie in the clock path of every link
and core register, synthesis times the design as a whole against its estimate
of the clock trees, and its worst path moved from the core to the link, which
changes its sizing and mapping in units that the patch does not touch. Release
1.2's patched copy gives 108,055 cells in the same count (107,816 in the
sign-off's). The ECOs keep release 1.0's cells and add their own, so the
layouts do not depend on these counts, and the sign-off proves each routed
netlist equal to its own synthesis and RTL.
