Run 11: core sized for the scan flops
=====================================

The floorplan sized the core at 52% of the synthesized netlist and its
macros, and the scan swap right after it replaced every ``DFFHQN`` (0.292
um2 at x1) with an ``SDFH`` (0.365 um2). With 33,074 flops that added about
2,400 um2, so the floorplan left the swap at 56% and the taps at 57%, against
a starting utilization of 52%.

Fix
---

``flow/floorplan.tcl`` now counts each ``DFFHQN`` of the netlist at the area
of its scan twin. The core is still sized from the synthesized netlist, and
the design leaves the floorplan at the utilization that the specification
states.

=================================== ============== ==============
Figure                              Run 09         Run 11
=================================== ============== ==============
Core (um)                           466.2 x 116.9  474.0 x 118.8
Utilization after the scan swap     56%            52%
Utilization after the taps          57%            52.3%
Utilization after global placement  58%            54%
``lnk_clk`` setup slack, SS (ps)    +75.0          +22.1
``cor_clk`` setup slack, SS (ps)    -17.0          +34.1
=================================== ============== ==============

The RTL had changed between the two runs (30,810 registers at synthesis
against 33,098), so the slacks do not compare. The floorplan check of the
project read 52.3% at the floorplan, inside its 52 +- 2 band.
