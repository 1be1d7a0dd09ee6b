Runs 05 to 08: the checks on bad inputs
========================================

Each check that the flow adds was run once on an input made to break it, in
a build folder of its own (``make ci-flow BUILD=...``), with everything else
as in the design. Every one failed, and ``make`` stopped with an error.

========= ======================================== ================================================
Run       Input                                    Result
========= ======================================== ================================================
05        functional SDC with a false path from    ``CI flow: a constraint matches nothing``, from
          a port that does not exist               the logs of synthesis and of the timer
                                                   (``STA-0366``, ``STA-0471``)
06        grid without the register files' macro   ``Check grid_VDD: FAIL``, ``Check grid_VSS:
          grid                                     FAIL``: 11 register files cut off from the grid
07        functional SDC without the trace port's  ``Check unconstrained_endpoints: FAIL 129
          output delays                            endpoints`` (``trc_valid`` and ``trc_data``)
08        one tag-log macro turned to R90          ``Check macro_places: FAIL``, and both grid
                                                   checks, as no macro grid takes R90
========= ======================================== ================================================

The equivalence check was also run on a copy of the synthesized netlist with
one ``AND2`` of the core changed to an ``OR2``. The checker gave no answer
(exit 2), and the job script failed, as it passes exit 0 alone. A wrong gate
can thus end without a difference being shown, so no other exit may ever
count as a pass. ``tools/logs/`` holds the lines of both tools.

``check_setup`` also lists the two ``scan_en`` synchronizers in the OCCs as
unconstrained, although the functional SDC's ``set_max_delay`` times them
(944.8 ps of slack at the slow corner). The CI check counts an endpoint as
unconstrained only when it has no setup slack at all, and prints how many
endpoints a delay bound alone times.
