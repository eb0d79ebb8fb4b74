Run 19: release 1.2
===================

Release 1.2 is commit 187ac9e, tagged ``v1.2``. With nothing open in the
sign-off (no signoff/pending, no tb/pending), a clean clone of that commit
ran ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt all three
revisions (the base and the grade from synthesis, the grade from its
patched RTL copy, the ECO revision from the rebuilt base), wrote their
hand-off views, feed points and reports, ran each level's whole sign-off
with the release bars and the record check against runs/signoff.csv, and
then the project's own checks on each. It ended with exit code 0 after
109 minutes on 8 threads.

::

  SIGNOFF PASS occ: 31 passed; not applicable: frozen, levels, faults
  PASS  record       16 of 16 items passed, 0 s

  SIGNOFF PASS occ_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed, 484 s
  PASS  record       16 of 16 items passed, 0 s

  SIGNOFF PASS occ_135: 32 passed; not applicable: levels, faults
  PASS  frozen       4 of 4 items passed, 389 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: power_mw=54.401 period_ns=7.407 setup_slack_ns=0.44394 hold_slack_ns=0.054959

The own checks passed on every revision: floorplan and scan targets (the
grade's 8 macros at the base's origins and orientations), scan shift
through all eight chains, the four-state reset check, hold-buffer share
(0.29%, 0.29%, 0.57%), ``scan_en`` and ``test_mode`` transitions, the clock
tree report, the grade's clock gate enables (28 gates; slow: setup +0.960,
hold +1.066 ns; fast: setup +2.340, hold +0.382 ns), and the hand-off
model check at each corner, with inputs timed in the model writer's
context, whose self-test refused the swapped corner, the faster arc and
the renamed pin:

=================  ==============  ==============  ==============  ========================
largest model      slow            typical         fast            largest context term
difference (ps)                                                    (slow)
=================  ==============  ==============  ==============  ========================
base               2.4             1.7             1.5             9.1, ``haddr[10]`` setup
ECO revision       2.4             2.0             1.8             5.6, ``haddr[10]`` setup
135 MHz grade      2.1             1.5             1.3             1.7, ``haddr[7]`` setup
=================  ==============  ==============  ==============  ========================

Checksums
---------

``make checksums`` in the release clone, with the GDS sums taken without
the header date stamps (scripts/gds_checksum.py):

=============  ================================  ================================
revision       final DEF (md5)                   GDS without date stamps (md5)
=============  ================================  ================================
base           cf62ba79c73b98c84b97362c56530c70  3c2cbc356de7b00e458be7835841f290
ECO revision   f95ca034e29acae12724ef69e4914d66  584961883949540e55c3a283644a22c7
135 MHz grade  f576720179f21d4be727e4cb32c25dfe  2cbc8223373c67132bf3d22673368299
=============  ================================  ================================

The base's and the ECO revision's DEF sums are those of release 1.0, and
their GDS sums those of release 1.1. The grade was built in the working
checkout earlier the same day from commit 4e413e4 (run 18), with the same
DEF and GDS sums.

Extra DRC rules
---------------

The kit's extra rules, which the whole runs leave out, ran on the grade's
GDS of run 18, whose sums equal the release's (``signoff run
signoff/occ_drc.toml --only drc -D layout=...``): ``PASS drc 3 of 3
items``, no marker, 3,115 s. The base and the ECO revision are unchanged
since release 1.0, whose runs of these rules stand for them (3,579 s and
3,709 s, no marker).
