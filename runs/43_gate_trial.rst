Run 43: first trial of the gate ECO
===================================

Run 43 is the first trial of the macro clock gate ECO, in the working copy at
commit ``048ceb5`` (the ECO stage as first written): ``make final-gates`` on
release 1.1's final database, then
``signoff run signoff/iocaste_nct_sram_gates.toml -j 12 --release`` and the
clock report with that run's parasitics. The stage replaced each macro pin's
leaf buffer with a DC clock gate and sized each gate for the pin's release
arrival, but left the tree buffers in front of the gates as they were.

What it gave
------------

The sign-off passed every check but ``record``, which had no row yet for the
new configuration (31 passed, 2 not applicable): setup +88.5 ps at SS in func,
worst hold +4.5 ps at FF, 58.48 mW on the workload against an estimate of
58.47 mW (run 42), IR drop 3.48 mV on VDD, 64 cells added, 25 removed, none
resized or moved, 119 nets rerouted. Its mutant draw left a new survivor in
``nct_clk_select`` (mutant 28, the OCC output's scan select tied low), which
the testbench cannot see in functional mode and the OCC cases catch (56 of 60
fail, below).

The clock report showed the cost of the gates' clock inputs. The macro pins
moved by -1.1 to +12.2 ps at SS (sign-off parasitics), the tag log's four pins
by +10 to +12, and the link's latest register in func by +13 ps, from 265.5 to
278.6 ps, which lifted the shift insertion from 333.3 to 345.8 ps (limit 350)
and the link skew from 37.6 to 50.5 ps::

  shift    SS     all      scan_clk   31060          345.8      50.5 PASS   -
  func     SS     lnk      lnk_clk    14348          278.6      50.5 PASS   -

The latest link register hangs on ``u_link.clockgate$_426``, which shares its
input net with the tag log's four gates. That net's driver,
``clkbuf_leaf_154__0283_`` (BUFx6f), had carried four BUFx6f leaf buffers of
1.2 fF each and now carried four DC gates of 5.9 fF, so its output slew rose
to 57.8 ps and its delay to 38.9 ps, and the register gate behind it took
44.2 ps on the slow edge. The gates themselves were sized well (within a few
ps of the buffers' delay); the loss lay one level up.

Fix
---

The stage now sizes the tree buffers that drive the gates' input nets before
it sizes the gates: for each such net it tries the tree's buffer sizes (BUFx4f
to BUFx16f) and keeps the one whose latest other load lies nearest its
release arrival, and it lets the legalizer place a buffer that grew. Release
1.2 (run 45) resized ten such buffers and moved four of them; every macro pin
then lies within a few picoseconds of release 1.1's arrival, the shift
insertion is back at 334.4 ps and the link skew at 39.2 ps.

========================================= =========== ========== ==========
Figure (clock report, SS)                 Release 1.1 Run 43     Run 45
========================================= =========== ========== ==========
Macro pins against release 1.1 (ps)       -           -1.1/+12.2 -2.3/+3.1
Link insertion, func (ps)                 265.5       278.6      267.1
Link skew, func (ps)                      37.6        50.5       39.2
Shift insertion (ps)                      333.3       345.8      334.4
Hold buffers added by the ECO             -           13         7
========================================= =========== ========== ==========

The OCC scan select
-------------------

``tests/occ/scan_select_stuck.patch`` plants mutant 28 in a copy of the
patched RTL; the OCC cases then fail 56 of 60 (every case that shifts), so
the mutant has a test that catches it, outside the locked testbench. Release
1.2's configuration lists it as a planted fault.
