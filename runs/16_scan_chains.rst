Run 16: scan chains stitched
============================

The eight chains are stitched after the first global placement (commit
``0df9c18``, 4 threads): four in the link domain, three in the core and one in
the APB domain, each balanced within its domain and running east and back
west so that both of its ends lie at the west end of the domain. ``scan_en``
drives every scan enable and the test enables of the 1,052 clock gates outside
the OCCs; with those tied low, a flop behind a closed gate would hold its bit
in shift. The chain ends leave through a buffer to ``scan_out``.

===== ======= ======= ===========
Chain Domain  Flops   Wire (um)
===== ======= ======= ===========
0     lnk_clk 3,413   3,371
1     lnk_clk 3,413   3,390
2     lnk_clk 3,412   4,709
3     lnk_clk 3,412   4,163
4     cor_clk 5,370   5,808
5     cor_clk 5,370   7,110
6     cor_clk 5,370   7,564
7     apb_clk 186     592
===== ======= ======= ===========

============================ ========== ==========
Figure                       Run 15     Run 16
============================ ========== ==========
``lnk_clk`` slack            +51.8 ps   +52.2 ps
``cor_clk`` slack            +88.4 ps   +78.9 ps
Delay-bound slack            +158.6 ps  +151.2 ps
Hold, fast corner            -3.7 ps    -4.3 ps
Cells after placement        117,073    116,326
Buffers / ties               4,096 /    5,345 /
                             2,933      937
============================ ========== ==========

Repair built a ``scan_en`` tree of 1,211 buffers in 15 levels; its worst path
to a scan-enable pin is 694 ps against the 1 ns bound. The shift simulation
of the placed netlist passes on all eight chains (26,850 ``scan_clk``
cycles, no mismatch), and fails as it should on a chain map with one length
off by one and on a netlist with one chain cut. The placed netlist is still
proved equal to the RTL with ``scan_en`` held at 0, and the floorplan check
passes all seven tests, chains included.

The simulation runs without delays on the netlist before the clock trees, so
it says nothing about hold in shift; it is to be repeated on the routed
netlist.
