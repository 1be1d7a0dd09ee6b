Run 44: first release attempt of release 1.2
============================================

Run 44 cloned commit ``581de62`` beside the locked limits and ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` with an empty HOME,
as run 41 had for release 1.1. It rebuilt the three layouts, and their final
DEFs are the working copy's: release 1.0 ``2db52282...``, release 1.1
``b44212d2...`` and release 1.2 ``eea5889e...``. The views of the three
layouts were built, and ``views/release_1.0`` and ``views/release_1.1`` equal
the rebuilt ones.

The sign-off of release 1.2 stopped before any check, because a run under
``--release`` compares its figures with ``runs/signoff.csv`` and may not
write them::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Release 1.1's and 1.0's configurations passed ``lock``, ``rebuilt`` and
``frozen`` (``frozen`` has nothing to judge in release 1.0's). Of the
project's checks, all passed but the clock report, which reads the sign-off's
parasitics that the stopped run did not write: the layout statistics, the
four-state check and its two planted faults, the OCC cases on the patched RTL
and on each OCC's cone of the routed netlist (60 of 60 each), the OCC proofs
and their failing case, the scan shift (8 chains, 26,850 cycles) and the
wrapper gate check (12 of 12 runs, 3 of 3 planted faults). The target took
1,296 s up to its failure. CI ran on the same commit beside it, from a clean
clone with an empty HOME: 19 of 19 steps passed in 837 s.

Fix: ``make signoff-record`` writes the record in a whole run of its own, and
``make signoff`` runs the release without ``--record``. Run 45 does both.
