Run 14: clock gating in synthesis
=================================

Synthesis now turns the enables of register groups of 16 bits or more into
ICGx1 clock gates, where it had kept a hold multiplexer in front of every
enabled register. The RTL is that of commit ``bf09bdb`` and ``QUEUE_PAIRS`` is
16. A trial with groups of 4 bits and more gave 106,896 cells but about 8,000
gates, each a branch that the clock trees must balance; groups of 16 bits and
more keep that to a few hundred gates per unit.

============================ ========== ==========
Figure                       Run 13     Run 14
============================ ========== ==========
Cells after synthesis        130,666    106,839
Cells after placement        141,813    117,542
Standard-cell area (um2)     21,967.7   19,858.1
``lnk_clk`` slack            +67.7 ps   -88.8 ps
``cor_clk`` slack            +48.6 ps   -43.1 ps
TNS, slow corner             0.0 ps     -386.8 ps
============================ ========== ==========

The ``lnk_clk`` miss is a path of depth 27 from the read data of a tag-log
bank to the walker's ``slot`` register::

  Summary: setup lnk_clk -88.8 ps, depth 27, from u_link.u_tag_log.g_bank[1].u_bank.u_macro/rdata_out[17]
           to u_link.u_dn_decode.g_down.u_walk.slot[9]$_DFFE_PP_/D

The tag log is read while the completion's window forms, so its entry arrives
with the window, and the slot of the first entry was the 14-bit difference of
the entry's base and the completion's remaining words, taken in that same
cycle after a macro read of about 240 ps with derate. It moved here from run
13 because the gated netlist placed the tag log's consumers differently; the
path itself was present before. Run 15 moves the subtraction a cycle later.
