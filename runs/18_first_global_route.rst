Run 18: a first global route
============================

The stock clock tree of run 17 was routed globally with the flow's default
layer adjustments (25% on M2 to M7) and no repair, to see whether the packed
placement of run 15 and 16 routes at all (commit ``0df9c18``, 4 threads, 5 s
of routing). Nothing of this run is committed to the flow.

======= ========= ======== ========
Layer   Resource  Demand   Usage
======= ========= ======== ========
M2      982,896   154,297  15.7%
M3      1,533,264 366,608  23.9%
M4      1,155,639 434,552  37.6%
M5      1,265,481 231,359  18.3%
M6      809,690   315,564  39.0%
M7      826,049   157,705  19.1%
Total   6,573,019 1,660,085 25.3%
======= ========= ======== ========

::

  [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (214.3, 52.4) (216.6, 54.7) um: 110% of what detailed routing can fill; 0.2% of the die is above 100%.
  [INFO GRT-0018] Total wirelength: 1232414 um

The design routes globally with 8 tracks of overflow on 8 edges, all in the
core region near x = 215 um, where the core logic meets the channel below the
crossing column. Overall use is a quarter of the resources, so the empty
stretches that the packed placement leaves are spare rather than needed. The
overflow is small enough for the router's own iterations, but it should be
gone before detailed routing, with the tree of the specification and timing
repair in place.
