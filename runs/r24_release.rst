Run 24: release 1.3
===================

Release 1.3 is commit 3d32953. With nothing open in the sign-off (no
signoff/pending, no tb/pending), a clean clone of that commit ran ``make
signoff SIGNOFF_FLAGS=--release``, which rebuilt all four revisions (the
base, the grade and the compact derivative from synthesis, the grade from
its patched RTL copy, the ECO revision from the rebuilt base, the
derivative's closing ECO from its own sign-off parasitics), wrote their
hand-off views, feed points and reports, ran each level's whole sign-off
with the release bars and the record check against runs/signoff.csv, and
then the project's own checks on each. It ended with exit code 0 after
92 minutes on 8 threads.

::

  SIGNOFF PASS occ: 31 passed; not applicable: frozen, levels, faults
  PASS  record       16 of 16 items passed, 0 s

  SIGNOFF PASS occ_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed, 291 s
  PASS  record       16 of 16 items passed, 0 s

  SIGNOFF PASS occ_135: 32 passed; not applicable: levels, faults
  PASS  frozen       4 of 4 items passed, 247 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s

  SIGNOFF PASS occ_compact: 32 passed; not applicable: levels, faults
  PASS  frozen       2 of 2 items passed, 314 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: die_area_um2=2.806e+06 power_mw=59.61 period_ns=8.695 setup_slack_ns=1.0343 hold_slack_ns=0.074793

The own checks passed on every revision: floorplan and scan targets (each
level's own outline and starting utilization, the grade's macros at the
base's origins, the derivative's south pins clear of the hit-map banks),
scan shift through all eight chains (the derivative's with its 56 spare
flip-flops), the four-state reset check, hold-buffer share (0.29%, 0.29%,
0.56%, 0.53%), ``scan_en`` and ``test_mode`` transitions, the clock tree
report, the grade's clock gate enables (28 gates; slow: setup +1.032, hold
+1.030 ns; fast: setup +2.338, hold +0.373 ns), the derivative's
spare-cell census (56 clusters, worst distance 212.76 um) and the hand-off
model check at each corner, whose self-test refused the swapped corner,
the faster arc and the renamed pin:

=====================  ========  =========  ========  ========================
largest model          slow      typical    fast      largest context term
difference (ps)                                       (slow)
=====================  ========  =========  ========  ========================
base                   2.4       1.7        1.5       9.1, ``haddr[10]`` setup
ECO revision           2.4       2.0        1.8       5.6, ``haddr[10]`` setup
135 MHz grade          2.1       1.4        1.4       7.3, ``haddr[8]`` setup
compact derivative     2.2       1.5        1.2       3.0, ``haddr[10]`` setup
=====================  ========  =========  ========  ========================

Checksums
---------

``make checksums`` in the release clone, with the GDS sums taken without
the header date stamps (scripts/gds_checksum.py):

==================  ================================  ================================
revision            final DEF (md5)                   GDS without date stamps (md5)
==================  ================================  ================================
base                cf62ba79c73b98c84b97362c56530c70  3c2cbc356de7b00e458be7835841f290
ECO revision        f95ca034e29acae12724ef69e4914d66  584961883949540e55c3a283644a22c7
135 MHz grade       4969ed7c4c240b9d33e93ecf5b4c3b07  375004fba4d1476560cf3be12f883c3c
compact derivative  594231f216bc426b5438b8631378daf4  b8d00fcf95b9613930012570c661e112
==================  ================================  ================================

The base's and the ECO revision's DEF sums are those of release 1.0, and
their GDS sums those of releases 1.1 and 1.2. The grade's differ from
release 1.2's, since power recovery was taken out (run 23); they equal the
working checkout's build of run 23. The derivative's equal the working
checkout's build of run 22.

Extra DRC rules
---------------

The kit's extra rules, which the whole runs leave out, ran on the
derivative's GDS of run 22, whose sums equal the release's (``signoff run
signoff/occ_drc.toml --only drc -D layout=build/occ_compact/closing``):
``PASS drc 3 of 3 items``, 862 rules, no marker, 2,324 s. The base and the
ECO revision are unchanged since release 1.0, whose runs of these rules
stand for them. The grade's layout changed with run 23, so the rules ran
again on its new GDS, whose sums equal the release's (``-D
layout=build/occ_135``): ``PASS drc 3 of 3 items``, 862 rules, no marker,
1,835 s, after the release run.
