Iocaste-NCT integration notes
=============================

Iocaste-NCT is a hardened, flat block for ASAP7. The chip carries two copies,
one for each monitored PCIe Gen5 x8 link. Each copy abuts its link's PCS with
its south edge and its trace controller with its north edge, and takes APB,
test and the core clock on its west edge. The two copies share no signal, and
each is placed in R0 so that the pin orders below hold.

Views
-----

The hand-off views are those of release 1.7 (the layout of run 55). ``make
views`` writes them into ``build/views`` from the final database of its
layout, and checks the abstract against the pin orders. Release 1.0's to
1.6's own views are kept in ``views/release_1.0`` to ``views/release_1.6``,
and are built again at those releases' commits. To make views
from a finished results folder without running any stage of the flow, name it
in ``VIEWS_FROM``. ``make views-commit`` copies the abstract and the two timing
models into ``views/``, and sign-off compares those copies with the ones that
``make views`` builds again. Every view except the GDS and the parasitics
starts with a note that it is generated and by which script.

============================ ================= ============ ===========================================
File                         Corner or mode    Target       Content
============================ ================= ============ ===========================================
``iocaste_nct.gds``          none              views        the merged layout, 552.528 um by 139.32 um
``iocaste_nct.lef``          none              views,       the abstract: size, the 788 signal pins on
                                               views-commit M5 (south and north) and M6 (west) as the
                                                            pin orders place them, obstructions over
                                                            the die on M1 to M7, and 49 ``VDD`` and 49
                                                            ``VSS`` straps on M7 as supply pins
``iocaste_nct_SS.lib``       SS, 0.63 V, 100 C views,       the timing model of the functional mode,
                                               views-commit with the port arcs and the clock insertion
                                                            of ``lnk_clk``, ``cor_clk`` and ``apb_clk``
``iocaste_nct_FF.lib``       FF, 0.77 V, 0 C   views,       the same at the fast corner
                                               views-commit
``iocaste_nct.v``            none              views        the flat netlist with the eight scan chains
                                                            stitched
``iocaste_nct_SS.spef``      SS                views        the parasitics of the routed block
``iocaste_nct_TT.spef``      TT                views        the same values
``iocaste_nct_FF.spef``      FF                views        the same values
``iocaste_nct_func.sdc``     func (SS, TT, FF) views        the mode's constraints, with a written
                                                            reason for every exception
``iocaste_nct_shift.sdc``    shift (SS, FF)    views        the same for shift
``iocaste_nct_capture.sdc``  capture (SS, FF)  views        the same for capture
============================ ================= ============ ===========================================

The 14 SRAM macros are empty cells in the GDS, named as the kit's abstracts,
because the kit has no layout for them. Merge their layout at the top if you
have it.

Each timing model is written in a session of its own corner, from the
functional constraints without the ``set_driving_cell`` line, so that the
drivers of your top level are not counted twice. The writer leaves out
exceptions given with ``-to``, such as the bound on ``scan_out`` in func, so
the models time those outputs as clocked outputs, which can be tighter than
the block's own constraints. ``scan_clk`` reaches no register in func and has
no insertion in the models.

The kit has one set of extraction rules, so the three SPEF files are equal.

Each SDC stands alone. Where the block's own constraints count a port budget
from the mean clock arrival at the registers, the view names the register
clock pin nearest that mean at every corner of the mode, and times the built
trees as propagated clocks. Each was read with the netlist and the SPEF in
OpenSTA without a warning on a name (run 34's views: func and capture at SS,
shift at FF).

Supply, power and IR drop
-------------------------

The block has one supply (VDD and VSS), 0.7 V nominal and 0.63 V at the slow
corner. Its M7 straps are the supply pins, 51 for VDD and 51 for VSS, and your grid
should land on them along their length.

On the workload test at SS release 1.6 drew 62.69 mW, 36.45 mW of it in the
SRAMs (run 53; release 1.5 drew 62.43 mW, run 52). Release 1.7's sign-off
passed its power check (run 55), but its figure had not been recorded when
these notes were written.
Each SRAM clock pin is gated with
its port's enable, and the kit's SRAM views charge energy on every clock edge
whatever the enables: without the gates (release 1.1) the block drew 120.1
mW, 97.8 mW of it in the SRAMs (run 41). A memory whose idle cycles already
cost little would save less on silicon, and a workload that keeps the event
FIFO busy in every cycle saves nothing on its ports, so budget the chip's
power with the real memories' figures. With ideal supplies on the M7 straps,
the block's static drop below M7 is 4.85 mV (0.77%) on VDD and 3.83 mV
(0.61%) on VSS (run 55). Of the chip's budget of 2% of the slow corner's
supply (12.6 mV), the block therefore takes 38% on VDD and 30% on VSS, and the
drop of the chip's own grid above M7 adds to it.

Clocks and resets
-----------------

============= ======================= ============================================
Pin           Clock                   Reset
============= ======================= ============================================
``lnk_clk``   1.0 GHz from the PCS    ``lnk_rst_n``
``cor_clk``   850 MHz from the chip   ``cor_rst_n``
              PLL
``apb_clk``   100 MHz, control fabric ``apb_rst_n``
``scan_clk``  100 MHz, tester         none (test modes only)
============= ======================= ============================================

The four clocks are asynchronous to each other, and no phase relation is
needed between them or between the two copies. The insertion delay of each
domain is at most 350 ps, to match the PCS and the trace controller.

The insertion that the PCS (``lnk_clk``), the trace controller (``cor_clk``)
and the control fabric (``apb_clk``) see, from the clock pin to the latest
register or macro pin, with the sign-off parasitics of release 1.7's layout
(run 55):

======== ========== ============ ============ =========== ===========
Mode     Domain     Clock        SS (ps)      FF (ps)     Skew, SS
======== ========== ============ ============ =========== ===========
func     link       ``lnk_clk``  347.6        235.5       46.9
func     core       ``cor_clk``  310.6        208.9       28.9
func     APB        ``apb_clk``  200.8        133.7       19.3
capture  link       ``lnk_clk``  359.5        242.3       46.9
capture  core       ``cor_clk``  322.6        215.6       28.9
capture  APB        ``scan_clk`` 338.2        216.9       19.3
shift    all        ``scan_clk`` 417.3        287.8       98.3
======== ========== ============ ============ =========== ===========

The link domain misses the 350 ps limit at SS in capture, and shift misses it
in insertion and in skew (80 ps at most); the README lists the misses.

In shift every register is clocked from ``scan_clk``, so shift is one domain.
Its 417.3 ps at SS come from the link domain, which ``scan_clk`` reaches after
crossing about 280 um from the west pin to the link OCC, and whose 33,048
clock pins take a tree of 13 levels; its earliest registers are in the APB
domain, 98.3 ps earlier (release 1.6 had 373.2 ps and 49.1 ps, release 1.5
364.0 ps, release 1.4 348.3 ps). Shift runs ``scan_clk`` at 100 MHz, so the
miss costs no timing inside the block (shift setup and hold are met, see the
README); what it affects is the tester's and the neighbours' view of the
shift clock's arrival. In capture the link domain's latest register comes
359.5 ps after ``lnk_clk`` at SS, which the PCS sees as 9.5 ps more than the
limit on the capture pulses.

Each reset is active low, may be asserted asynchronously for any length, and
may be asserted alone, while the other domains run. It is synchronized inside
the block, so the domain's clock must run for the reset to act. The domain
comes out of reset on the fourth clock edge after the pin rises, or the fifth
when the rise lands close to an edge. At power-on ``lnk_clk`` may start after
the core and APB domains have left reset, as with a PCS whose clock starts
after link training, provided that ``lnk_rst_n`` is held low until the clock
runs. What a reset of each domain does at the ports is given in
*Iocaste-NCT interface*, section Resets. After
``cor_rst_n`` the core sweeps the page map, for the time that section gives,
and then discards the events left in the FIFO before it
sends records again, so allow that time between a core reset and the first
trace that you expect from it.

Test protocol
-------------

``test_mode``, ``test_lnk_pulses`` and ``test_cor_pulses`` are static during a
test. Change ``test_mode`` only while all three resets are asserted, because
the switch can cut a clock pulse in the functional trees. Hold these inputs as
follows.

====================== ============ ================= =====================
Input                  Func         Shift             Capture
====================== ============ ================= =====================
``test_mode``          0            1                 1
``scan_en``            0            1                 0, falling and rising
                                                      with ``scan_clk`` low
``test_lnk_pulses``    any, static  static            0, 1 or 2, static
``test_cor_pulses``    any, static  static            0, 1 or 2, static
``scan_clk``           reaches no   shift clock       APB domain's clock
                       register
====================== ============ ================= =====================

Shift
  Hold ``test_mode`` and ``scan_en`` high and clock the eight chains on
  ``scan_clk`` at up to 100 MHz. ``scan_in[i]`` and ``scan_out[i]`` are the
  ends of chain i, and *Iocaste-NCT specification*, section Scan, gives the
  domain of each chain.

Capture
  With ``scan_clk`` low, drive ``scan_en`` low. Each OCC synchronizes the fall
  to its fast clock and passes the programmed 0, 1 or 2 pulses at the
  functional period. The APB domain captures on ``scan_clk`` pulses that you
  give while ``scan_en`` is low. Raise ``scan_en`` again, with ``scan_clk`` low,
  only after both OCC gates have closed.

Within a capture the two OCCs and ``scan_clk`` pulse in no fixed order, and
the constraints time no capture between the link, core and APB domains. Mask
every capture that a path from another of these domains feeds, in every
pattern, as ATPG does for captures between clock domains. Captures within a
domain are timed at the functional period.

The wait follows from the OCC. The fall of ``scan_en`` reaches each OCC
synchronizer within 1.0 ns (its bound in func). The first synchronizer flop
samples it within one fast period, and one more period is allowed for a
sample that resolves late. Counting that first sample as edge 1, the pulses
come on edges 5 and 6, and the gate is closed half a period after edge 6. At
the slower fast period of 1.176 ns (``cor_clk``) this is at most::

    1.0 ns + (1 + 1 + 5 + 0.5) x 1.176 ns = 9.8 ns

Both edges of ``scan_en`` lie in a low phase of ``scan_clk``, which lasts 5 ns,
so edges k periods apart can be as close as 10k - 5 ns. Because 10k - 5 must
reach 9.8 ns, k is at least 2. ``scan_en`` must therefore rise at least two
``scan_clk`` periods after it fell.

Port timing
-----------

Every budget counts from the mean arrival of the clock at the block's port
registers, which the 350 ps insertion limit keeps close to the neighbours' own.
The reset pins are asynchronous and need no relation to any clock.

============================== ========= ====================================== ===========
Ports                          Clock     Func and capture                       Shift
============================== ========= ====================================== ===========
``pcs_dn_*``, ``pcs_up_*``     lnk_clk   valid 400 ps after the clock           5 ns
(548 inputs)                             (600 ps left inside)
``trc_ready``                  cor_clk   valid 420 ps after the clock           5 ns
                                         (756 ps left inside)
``trc_valid``, ``trc_data``    cor_clk   470 ps of output delay (706 ps inside) 5 ns
APB inputs and outputs         apb_clk   5 ns                                   5 ns
``scan_en``, ``scan_in``,      scan_clk  5 ns                                   5 ns
``scan_out``, ``test_*``
============================== ========= ====================================== ===========

In shift every port is timed on ``scan_clk``. In func, ``scan_en`` is also
taken as an asynchronous input, and in capture the APB ports are timed on
``scan_clk``.

Pin orders
----------

The abstract in ``views/iocaste_nct.lef`` places the pins in these orders,
and ``make views`` checks it against the orders in ``flow/pins``.

Every bus runs from bit 0 at the west end (at the south end on the west edge)
upward. The east edge has no pins.

South edge (PCS)
  From west to east, starting at the west end of the link region beside the
  crossing column: ``lnk_clk``, ``lnk_rst_n``, then ``pcs_dn_valid``,
  ``pcs_dn_sop[1:0]``, ``pcs_dn_sop_pos[5:0]``, ``pcs_dn_eop[1:0]``,
  ``pcs_dn_eop_pos[5:0]``, ``pcs_dn_err``, ``pcs_dn_data[0]`` to
  ``pcs_dn_data[255]``, then the same for ``pcs_up_``. That is 550 pins.

North edge (trace controller)
  From west to east, above the trace formatter in the core region:
  ``trc_valid``, ``trc_ready``, ``trc_data[0]`` to ``trc_data[127]``. That is
  130 pins.

West edge
  From south to north: the scan and test ports (``scan_clk``, ``scan_en``,
  ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``, ``test_lnk_pulses[1:0]``,
  ``test_cor_pulses[1:0]``), then ``cor_clk`` and ``cor_rst_n`` at mid height,
  then the APB ports (``apb_clk``, ``apb_rst_n``, ``apb_psel``,
  ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
  ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``). That is 108 pins, on
  M6.

Estimates
---------

The kit has only a typical view of its SRAM macros, so every figure that rests
on them is an estimate: the timing of paths into and out of the SRAMs (with a
10% derate on the macros in the block's own constraints), the power of the
SRAMs, which is most of the block's power, and the IR drop that follows from
it. The kit has no LVS deck and no SRAM layout, so the GDS holds the SRAMs as
empty cells.

