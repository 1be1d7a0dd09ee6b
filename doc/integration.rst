Iocaste-NCT integration notes
=============================

Iocaste-NCT is a hardened, flat block for ASAP7. The chip carries two copies,
one for each monitored PCIe Gen5 x8 link. Each copy abuts its link's PCS with
its south edge and its trace controller with its north edge, and takes APB,
test and the core clock on its west edge. The two copies share no signal, and
each is placed in R0 so that the pin orders below hold.

Views
-----

The Makefile builds these views from the routed block.

=========== ====================================================================
View        Content
=========== ====================================================================
GDS         the merged layout, standard cells and macros included
LEF         the abstract: size, pins, obstructions on M1 to M7, and the VDD and
            VSS straps on M7 as supply pins
Liberty     timing views at the slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V,
            0 C) corners
Netlist     the flat Verilog netlist with the scan chains stitched
SPEF        parasitics extracted from the routed block
SDC         one per mode (func, shift, capture), with a written reason for every
            exception
=========== ====================================================================

Timing figures that rest on the SRAM macros are estimates, because the macros
have only a typical view. The block's own timing carries a 10% derate on them.

Supply
------

The block has one supply (VDD and VSS), 0.7 V nominal and 0.63 V at the slow
corner. Its M7
straps are the supply pins, and your grid should land on them along their
length. The block keeps its static drop within 2% of the supply below M7, and
the drop above M7 is counted in the chip's share.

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

Each reset is active low, may be asserted asynchronously for any length, and
may be asserted alone, while the other domains run. It is synchronized inside
the block, so the domain's clock must run for the reset to act. The domain
comes out of reset on the fourth clock edge after the pin rises, or the fifth
when the rise lands close to an edge. What a reset of each domain does at the
ports is given in *Iocaste-NCT interface*, section Resets. After ``cor_rst_n`` the core sweeps the page map for 128 cycles and
then discards the events left in the FIFO before it sends records again.

Test protocol
-------------

``test_mode``, ``test_lnk_pulses`` and ``test_cor_pulses`` are static during a
test. Change ``test_mode`` only while all three resets are asserted, because
the switch can cut a clock pulse in the functional trees. In functional mode
hold ``test_mode`` and ``scan_en`` low.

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
