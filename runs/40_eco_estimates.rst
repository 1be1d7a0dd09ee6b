Run 40: estimates for the shift clock ECO
=========================================

Run 40 is a set of scratch sessions on release 1.0's routed database
(commit ``c0edc9e``, rebuilt by ``make final`` on commit ``d28a955``; the
flow's inputs are the release's). Each session made one candidate change,
routed the touched nets incrementally, extracted the wires with the kit's
rules and timed shift at SS. The figures are the latest shift arrival of the
link domain's registers and macros, the insertion that release 1.0 misses.
They come from the flow's extraction, which read the released layout 3.2 ps
earlier than the sign-off's parasitics (387.3 against 390.5 ps at the latest
sink in the clock report), so each estimate is taken as about 3 ps low.

The wide branch
---------------

A non-default rule of 0.16 um on M6 and M7 (a width that the layers' width
tables allow) was given to the scan_clk trunk and the link and core branches.
The router kept the least width and wrote the wires as taper, with the
warning that wide rules on M4 to M7 keep the least width "since the cuts under
them have to be as wide as the metal". The kit's deck asks the same
(V5.M6.AUX.2: a V5 cut as wide as the M6 wire above it). A bar via of
0.024 by 0.16 um (the V5 cut class Vx_0p480), read into the technology and
named in the rule, changed nothing: the router again wrote taper, and moved
the link branch from M6 to M4 between x = 157 and 235 um, which is slower. No
wide wire was drawn, so no extracted resistance per um could be compared with
one. A parallel wire was not tried, since a net is one tree and a second
driver on the OCC's input would make it a net with two drivers. The branch
therefore stays at the least width.

Candidates
----------

============================================================== ================ ===============
Change (each row adds to the one that it names)                Link latest (ps) Against release
============================================================== ================ ===============
Release 1.0, no change                                         384.6            -
A: one AO222x2 (SLVT) for each OCC output, with its decoder    372.2            -12.4
B: A, and the link branch's two repeaters spaced evenly        362.9            -21.7
B, and a second pin buffer for the link branch alone           363.4            -21.2
B, and every clock gate swapped to SLVT (1,052 cells)          358.5            -26.1
B, and the link tree's second and third levels as BUFx24       371.8            -12.8
B, and the link tree's leaves as BUFx12f (307 cells)           370.5            -14.1
B, and the tree's root moved halfway to its second level       376.5            -8.1
C: A, the second repeater out, the first at x = 130 to 150     345.5 to 346.3   about -39
A, the second repeater out, the first at x = 155 to 180        373.4 to 378.8   -11 to -6
C, and the link tree's root as BUFx12f                         340.2            -44.4
C, the root and the branch repeater as BUFx12f                 334.1            -50.5
D: C with the root and repeater as BUFx12f, pin buffer BUFx16f 329.9            -54.7
============================================================== ================ ===============

In row D the repeater stays at its released place (x = 150.8 um). The two
rows above it were timed with the repeater at x = 150 um and the branch held
to M6 and M7.

The OCC's two muxes took 42.8 ps on the link's path and the AO222 takes
28.7 ps. The branch's second repeater stood beside the OCC and drove 2 um of
wire: it only sharpened the edge into the mux, for 30 ps of its own, so the
first repeater driving the mux directly over 150 um is faster, even though
the mux then sees a slower edge (35 ps in the AO222 in place of 29). BUFx24,
the flow's trunk cell, has more delay of its own than BUFx12f at the loads
of the root (one BUFx12f 93 um away) and the branch repeater (the mux's
input 150 um away), so the smaller cells gain 5 to 6 ps each. Wider cells
deeper in the tree lost time, because each loads the long wire ahead of it.
Past x = 155 um the router took the branch onto slower layers (the arrival
at the repeater's input rose from 52 to 75 ps); held to M6 and M7, the same
place gave 346.3 ps, so the cliff is the route and not the place. Leaving
the repeater at its released place avoids it.

The core branch, with its two pads taken out, arrives at about 330 ps, and
the APB branch at about 325 ps, so the pads are balanced again after the
link's change. The clock gates' swap was left out: it changes 1,052 clock
cells for 4 ps. The ECO (run 41) makes change D, with the pads balanced for
the least insertion and then the least skew.

Not checked here: the sign-off's parasitics, the FF corner, functional and
capture timing. Run 41 checks them.
