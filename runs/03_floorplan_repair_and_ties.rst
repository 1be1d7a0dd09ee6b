Runs 02 and 03: floorplan repair and scan ties
==============================================

Both runs placed the same synthesized netlist (125,709 cells, 28,248
registers) at 4 threads. Run 02 used the stock settings for two steps that
the flow could leave alone. Run 03 changed both, and its settings are the ones
in ``flow/config.mk`` and ``flow/scan_swap.tcl``.

Cause
-----

The flow's floorplan step repairs setup before any cell is placed, on
wire-load models. Synthesis leaves two high-fan-out enable nets to layout,
and 27 endpoints behind them (``u_link.u_page_map.entries[*]``) read 55 ps
short. The repair answered them by resizing 58,105 cells, 34,365 of them to
another threshold voltage (``tools/logs/layout.txt``).

That spent LVT on 34,365 cells whose paths placement later showed to be
short. Timing-driven global placement removes buffers and repairs with real
wire estimates anyway.

The scan swap ties each scan flop's ``SE`` and ``SI`` low until the chains are
stitched, one tie cell for a group of 32 flops. Placement's repair split every
such net into one tie cell per pin, which left 57,452 tie cells in the
placed design, a third of its cells.

Fix
---

``REMOVE_ABC_BUFFERS = 1`` removes synthesis's buffers at the floorplan in
place of the early repair. The scan tie nets are marked do-not-touch once
connected, so repair leaves them as built. Both nets and cells go away when
the chains are stitched.

=================================== =========== ===========
Figure                              Run 02      Run 03
=================================== =========== ===========
Cells resized at the floorplan      58,105      none
Tie cells after placement           57,452      1,886
Placed cells                        193,274     135,845
Standard-cell area (um2)            23,567.5    21,030.7
Utilization                         63%         58%
LVT share                           35.2%       27.1%
``lnk_clk`` setup slack, SS (ps)    +96.8       +84.8
``cor_clk`` setup slack, SS (ps)    +116.8      +69.7
Worst hold slack, FF (ps)           -8.8        -0.1
=================================== =========== ===========

Setup slack fell by 12 ps on ``lnk_clk`` and 47 ps on ``cor_clk`` and stays
well inside the targets. Slacks are with ideal clocks and placement wire
estimates, so hold here means little until the clock tree is built.
