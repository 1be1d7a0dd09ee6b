Run 17: a first clock tree with the flow's stock settings
=========================================================

To see where the clock trees start from, the placed database of run 16
(commit ``0df9c18``) was given the flow's own tree step with its stock
settings and no timing repair after it (4 threads, 45 s). Nothing of this run
is committed to the flow; it is the baseline for the tree that the
specification plans.

========== ======= ============= ========= ===========
Clock      Sinks   Latency (ps)  Skew (ps) Buffers
========== ======= ============= ========= ===========
lnk_clk    13,673  251.4 - 722.9 471.5     1,025
cor_clk    16,134  57.6 - 437.8  380.2     962
apb_clk    190     301.8 - 304.9 3.1       36
========== ======= ============= ========= ===========

The limits are 350 ps of insertion and 80 ps of skew per domain, so the stock
tree misses both in the two fast domains by far, while the small APB tree
meets them. The causes were not analysed in this run. The likely ones are the
register files and RAMs sharing the flops' tree, the branches behind about
1,000 clock gates, and the depth of the ``lnk_clk`` tree (19 levels). The
tree that the specification plans (SRAM clock pins hung on the register tree
after it is built, clock wires estimated on M5, bounded skew, trunks on the
top layers and the ``scan_clk`` branches matched) is the next work, and this
run's figures are what it must improve on.

A second tree with a skew limit of 60 ps (``-max_skew 60``) came out the same
(``lnk_clk`` 239.0 to 725.8 ps, ``cor_clk`` 56.3 to 453.9 ps), and the tree
builder reported that it had balanced the tree and kept 114 ps back for
legalizing and routing. The spread therefore comes from the structure the
tree is given, not from the skew bound, which is the first thing to analyse
per sink (flops behind clock gates, flops beside the OCC, macro clock pins).
