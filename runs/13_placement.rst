Run 13: placement of the full RTL
=================================

This run took the RTL of commit ``c88c99d`` (snapshot fingerprint
``3dfb5c60308d``) through synthesis, floorplan, global and detailed
placement at 4 threads, with the functional constraints and the settings now
in ``flow/``, which were not yet committed. Both equivalence checks passed,
the placed one with ``scan_en`` held at 0, and so did the CI checks after
global placement. ``runs/placed.png`` is its layout.

Floorplan
---------

Synthesis gave 21,210.6 um2 of standard cells, counting each flop at its scan
twin, beside 7,454.9 um2 of macros. At 52% this sizes the core at
469.368 x 117.450 um (435 rows), so the 4:1 height binds, not the 312 rows of
the command-table macros. West to east the regions came out as: command table
60.77 um (channel 27.33 um), core logic 191.51 um, crossing column 49.44 um
and link region 167.65 um. Of the 29,944 registers, 29,920 were swapped to
``SDFH``, and the 24 left plain are the OCC control flops and the top-level
reset synchronizers. The project's floorplan check read 52.3% at the
floorplan and passed the core shape, macro places, pin edges and layers.

Timing at placement
-------------------

Clocks are ideal and wires are placement estimates. The derates, the
uncertainties and the port budgets are those of the functional SDC.

=================== ========== ========== ==========
Figure              Run 13     Target     Result
=================== ========== ========== ==========
``lnk_clk`` slack   +67.7 ps   -50 ps     met
``cor_clk`` slack   +48.6 ps   -59 ps     met
TNS, slow corner    0.0 ps
Hold, fast corner   -0.7 ps               before the tree
Overflow, global    0.0987
Utilization         54%
=================== ========== ========== ==========

The worst ``cor_clk`` path runs inside ``u_core.u_map_writer``, from
``clean_way[0]`` to ``map_used[25]``, with a logic depth of 27. The worst
``lnk_clk`` path runs from a tag-log read (``u_link.u_tag_log.g_bank[1]``) to
``u_link.u_dn_decode.g_down.u_walk.slot[9]``, with a depth of 23.

Run 12 placed the working tree of a few minutes earlier and missed on
``cor_clk`` by 46.4 ps at one endpoint, inside the target but the closest
that any run came::

  Startpoint: u_core.u_map_writer.release_owner[2]$_DFF_P_
  Endpoint: u_core.u_map_writer.slot_dead[195]$_SDFFE_PP0P_
    16   17.2  166.0  161.7  337.7 ^ rebuffer8399/Y (INVx2_ASAP7_75t_R)
    16   11.4   98.1   72.2  481.2 ^ rebuffer8404/Y (INVx2_ASAP7_75t_R)
     1    8.8  145.3  134.5  762.3 ^ u_core._089014_/Y (AND5x1_ASAP7_75t_R)
                             -46.4   slack (VIOLATED)

Each bit of the released owner reaches the compare of every map slot in the
same cycle, so 480 ps went into the buffer tree of ``release_owner`` before
the compare of each slot started, with a depth of 15. Registered copies of
``release_owner`` for groups of slots, or a compare spread over two cycles,
would remove most of that. The same unit holds the worst path of run 13.

Cells
-----

=================== ======== ======== ======== ========= ========== ===========
Unit (synthesis)    Cells    Logic    Flops    Buffers   Inverters  Area (um2)
=================== ======== ======== ======== ========= ========== ===========
``nct_core``        71,631   55,641   15,986   128       15,238     14,794.1
``nct_link``        57,566   44,027   13,533   216       11,480     10,216.4
``nct_event_fifo``  227      155      68       0         58         1,135.0
``nct_apb_regs``    687      501      186      2         223        98.2
``nct_acc_target``  461      318      143      0         157        66.8
top level           94       66       28       8         32         14.0
Whole design        130,666  100,708  29,944   354       27,188     26,324.5
=================== ======== ======== ======== ========= ========== ===========

Logic counts every cell but flops and macros, and areas include the macros
(4,544.5 um2 in the core, 1,651.1 in the link, 1,100.8 in the FIFO). After
placement the design holds 141,813 cells and 21,967.7 um2 of standard cells:
29,920 scan flops, 24 plain flops, 4,765 buffers, 32,050 inverters and 1,880
tie cells, with 27.8% LVT, 70.4% RVT and 1.8% SLVT. Most inverters follow a
flop, because ``DFFHQN`` has only an inverted output and each register keeps
the polarity of the RTL.

These counts are close to three times the planned 50,000 placed cells, before
hold buffers, clock trees and the scan stitch are added, so the budgets that
rest on the cell count (area, hold cells, power) need a new estimate.

What was not checked
--------------------

No clock tree was built, so hold, insertion and skew are not judged. There is
no routing, DRC or IR-drop analysis yet. The scan chains are not stitched, and
every scan flop's ``SE`` and ``SI`` are tied low, so the floorplan check fails
its chain test. That check also fails its keep-out test on the global
placement, where 896 cells, many of them tie cells beside macro pins, overlap
a macro's keep-out. After detailed placement none do. The sign-off command's
early run was not part of this run. Figures that involve the SRAM macros rest
on their typical-only views and are estimates.
