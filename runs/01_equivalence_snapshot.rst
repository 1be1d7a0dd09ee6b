Run 01: placed netlist against a newer RTL
==========================================

The first run with the functional constraints went through synthesis,
floorplan and detailed placement at 4 threads and met setup at the slow
corner (``lnk_clk`` +36.0 ps, ``cor_clk`` +50.0 ps, no negative slack). The
synthesized netlist proved equal to its RTL. The placed netlist did not: the
check found a difference first at
``u_core.u_queue_ctx.u_context.u_macro.wd_in[255]``, 1,784 compare points
differed, and 1,577 registers had no partner. ``tools/logs/equivalence.txt``
holds the checker's lines.

Cause
-----

The placement check wrote its reference from the RTL files as they stood when
the check ran. Unit files had been edited in the two minutes since
synthesis, so the reference described another design: 1,577 registers of one
side had no partner in the other. The layout itself was not at fault.

Fix
---

Synthesis now copies the sources into a snapshot (``build/flow/synth/rtl``)
and takes its fingerprint from the copies. The netlist, the reference of the
synthesis check and the reference without scan outputs of the placement
check all come from that snapshot, and every later stage carries the
netlist's fingerprint, so an edit of the RTL during a run reruns the whole
chain instead of splitting it.

======================= ===================== =====================
Check                   Run 01                Run 04
======================= ===================== =====================
Synthesized netlist     equal                 equal
Placed netlist          different             equal
======================= ===================== =====================

The placed check of run 04 holds ``scan_en`` at 0 and compares the 14 macros
at their pins. Glitches on clocks and resets are not judged by either check.
