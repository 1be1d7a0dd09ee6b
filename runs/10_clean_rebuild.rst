Run 10: rebuild in a new folder
===============================

The files that the repository keeps for the flow (``Makefile``, ``rtl/``,
``constraints/``, ``flow/``, ``tools/`` and ``scripts/layout_image.tcl``) were
copied to a new folder and built there with an empty ``HOME`` and only the
system's ``PATH``::

  env -i HOME=<empty folder> PATH=/usr/local/bin:/usr/bin:/bin make ...

with the targets for placement, both equivalence checks and the picture.
Every target passed in about six minutes at 4 threads, from synthesis to the
picture, with no file from an earlier build. The RTL had moved on since
run 09 (143,089 cells at synthesis against 143,564), so the figures differ:

=================== ========== ==========
Figure              Run 09     Run 10
=================== ========== ==========
``lnk_clk`` slack   +75.0 ps   +122.9 ps
``cor_clk`` slack   -17.0 ps   +59.0 ps
TNS, slow corner    -67.3 ps   0.0 ps
Hold, fast corner   -12.3 ps   -8.4 ps
Placed cells        155,672    156,925
=================== ========== ==========

The worst ``cor_clk`` path of run 10 runs inside ``u_core.u_latency_hist``
(``add_bin[1]`` to the histogram's write data, depth 31). A change of a few
hundred cells moved the worst slack by 76 ps, so a single placement says
little about a margin of that size. Compare settings on one snapshot.
