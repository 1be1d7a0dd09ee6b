Run 19: the OCCs fixed where their trees start
==============================================

Run 17's stock tree gave the link domain up to 723 ps of insertion. Reading
the latency of every register clock pin showed the flops of each domain close
together (link mostly 700 to 749 ps, core 400 to 499 ps) but late as a whole,
and the OCC cells placed at x = 2.4 um (link) and 1.4 um (core): the placer
had pulled them to the test pins on the west edge, so ``lnk_clk`` ran from its
south pin at x = 300 um to the west edge and back east to the link region.

The floorplan now fixes the clock cells of each OCC (the two muxes with their
select inverters, and the capture gate) before global placement: the link
OCC just north of the ``lnk_clk`` pin at the west end of the link region, the
core OCC at the centre of the core-logic region, as the specification's
floorplan places them. Commit ``9cfc527``, 4 threads.

============================ ========== ==========
Figure                       Run 16     Run 19
============================ ========== ==========
``lnk_clk`` slack            +52.2 ps   +71.5 ps
``cor_clk`` slack            +78.9 ps   +94.1 ps
TNS, slow corner             0.0 ps     0.0 ps
Hold, fast corner            -4.3 ps    -4.3 ps
Cells after placement        116,326    116,205
Overflow, global placement   0.0998     0.0992
============================ ========== ==========

Both equivalence checks, the scan shift (with its two planted faults) and the
floorplan check pass on this run.

A tree on it (run 20, not committed), with LVT buffers in place of the RVT
ones that the tree builder had picked, gave register clock pins at:

========== ============================== ============
Domain     Most registers                 Limit
========== ============================== ============
link       350 to 399 ps (13,495 of 14,226) 350 ps
core       450 to 499 ps (15,651 of 16,361) 350 ps
APB        250 to 299 ps                  350 ps
========== ============================== ============

The link domain gained about 350 ps. The core domain did not: its tree now
starts 155 um east of the ``cor_clk`` pin, and nothing yet carries that
trunk on the top layers. The trunks, the tree settings and the macro clock
pins are the clock-tree work that follows.
