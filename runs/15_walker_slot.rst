Run 15: walker slot a cycle after the tag-log read
==================================================

The walker now registers the tag-log base and the word count when a walk
starts and forms the slot in the next cycle. Only the low four bits, which
give the entry phase, are still subtracted at the start, and the first entry
of a walk cannot complete before the slot is ready. All twelve testbench runs
pass, and both equivalence checks pass on this run's netlists. Commit
``b3e2943``, 4 threads.

============================ ========== ==========
Figure                       Run 14     Run 15
============================ ========== ==========
``lnk_clk`` slack            -88.8 ps   +51.8 ps
``cor_clk`` slack            -43.1 ps   +88.4 ps
TNS, slow corner             -386.8 ps  0.0 ps
Hold, fast corner            -4.0 ps    -3.7 ps
Cells after placement        117,542    117,073
Overflow, global placement              0.0998
SLVT share of cells          3.7%       4.6%
============================ ========== ==========

The worst paths per clock after detailed placement::

  Summary: setup lnk_clk   51.8 ps, depth 19, from u_link.u_tag_log.g_bank[1].u_bank.u_macro/rdata_out[0]
           to u_link.u_events.u_down_queue.count[2]$_SDFF_PP0_/D
  Summary: setup cor_clk   88.4 ps, depth 20, from u_core.u_map_writer.job_queue[1]$_SDFFE_PP0P_/QN
           to u_core.u_queue_ctx.u_context.u_macro/wd_in[79]
  Summary: setup apb_clk 3961.0 ps, depth 13, from apb_paddr[10] to u_apb_regs.apb_prdata[28]$_SDFFE_PP0P_/D
  Summary: tns slow 0.0 ps over 0 endpoints

Clocks are ideal and the wires are placement estimates, so the figures say
that the RTL is fit for its clocks, not that the block closes. Hold, the
clock trees and insertion delay are judged after the trees are built.

Global placement raised its target density from 0.62 to 0.85 (GPL-0302: the
target is too low for the free area), and the picture shows the cells packed
around the macros with wide empty stretches north and south of the crossing
column and beside the command table. That has not hurt timing at placement,
but it is the first thing to look at in the congestion map at global route.

The placed cell count, 117,073, is 2.3 times the planned 50,000. It has not
been cut: see the specification, section Sizing.
