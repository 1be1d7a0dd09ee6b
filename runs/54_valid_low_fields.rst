Run 54: PCS fields on beats without valid, across a link reset
===============================================================

Run 54 adds a test phase for a fault of the link capture that passed every
test: the reset value of ``beat_valid`` in ``nct_lnk_capture`` (line 44) set
to 1. The RTL is not changed; release 1.6's RTL, layout, views and sign-off
figures (run 53) stand as they were.

Why no test saw it
------------------

The capture register's ``beat_valid`` is 1 in every reset cycle with the
fault, so the beat sampled in the last cycle of a link reset reaches the
alignment, the link counters and the event merge in the first cycle after the
release, as if the PCS had offered it. The interface says that
``pcs_*_valid`` marks a beat as present and that PCS beats are ignored while
the link side is in reset. The link driver put zeros on the data, start and
end fields of every beat that carried no TLP, and no run offered a TLP in the
last cycle of a reset, so the held beat had no start and no end and counted
nothing.

The phase
---------

``fields_without_valid``, at the end of the reset_link run: the link driver
shows a doorbell of the last I/O queue (tail one past the host's) downstream
and a device write of four DW to a fresh page upstream on every beat that
carries no TLP, with ``pcs_*_valid`` low and every other field as the TLP
would have it (start and end in slot 0). It does so from 20 link cycles
before a link reset, through the reset and its release, to 20 cycles after
it. No beat is present in any of those cycles, so ``DN_TLPS``, ``UP_TLPS``,
``EVENTS_WRITTEN``, ``DB_IGNORED`` and the core's ``EVENTS`` must read as the
model gives them after the link settles, and the scoreboard takes no record
that the model does not expect. The driver's knob for this (``shown``) is
null in every other run, which drive as before.

Results
-------

``tests/run_bench.sh +test=reset_link``, and the same with
``--four-state``, on ``rtl/`` and on a scratch copy of the repository with
the one-line fault:

=============================== ========================================================
RTL                             reset_link run
=============================== ========================================================
``rtl/``, Verilator             pass
``rtl/``, four-state simulator  pass, the log equal to Verilator's line for line
with the fault, Verilator       FAIL: ``ERROR DN_TLPS reads 1 (00000001), the model
                                gives 0 (00000000)`` at 148,895 ns, after the release
with the fault, four-state      FAIL, the same line at the same time
=============================== ========================================================

The run stops at its first error, so the other four registers were not
compared on the faulty copy.

CI of the commit with the phase (``.ci/run`` on a clean clone with an empty
HOME, 20 passed and 0 failed) ran the sign-off's source checks on ``rtl/``
with it: bench 18 of 18, line coverage 99.04% (2,367 of 2,390) and branch coverage 97.35% (991 of
1,018), and the mutant draws 24 of 30 (all) and 16 of 20 (control) with the
same survivors as run 53 (2, 4, 5, 17, 21, 26 and 96, 103, 105, 109). The
fault of this run is not one of the draws' mutants.

Not run
-------

No layout, sign-off or gate-level run was made: the RTL and the flow are
unchanged. The figures of the project's checks that run the testbench (the
wrapper gate check, the page-map collision check, the periods of
``tests/run_periods.sh``) are run 53's, made with the testbench before this
phase.
