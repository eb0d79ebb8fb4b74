Run 28: release 1.4
===================

Release 1.4 is commit 6d1cc51. With nothing open in the sign-off (no
signoff/pending, no tb/pending), a clean clone of that commit ran ``make
signoff SIGNOFF_FLAGS=--release``, which rebuilt all five revisions (the
base, the grade and the compact derivative from synthesis, the grade from
its patched RTL copy, the ECO revision from the rebuilt base, the
derivative's closing ECO from its own sign-off parasitics, and the metal
revision from the derivative's routed database and the patched RTL's
netlist), wrote their hand-off views, feed points and reports, ran each
level's whole sign-off with the release bars and the record check against
runs/signoff.csv, and then the project's own checks on each. It ended with
exit code 0 after 91 minutes on 8 threads.

::

  SIGNOFF PASS occ: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS occ_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS occ_135: 32 passed; not applicable: levels, faults
  SIGNOFF PASS occ_compact: 32 passed; not applicable: levels, faults

  SIGNOFF PASS occ_compact_a1: 32 passed; not applicable: levels, faults
  PASS  frozen       14 of 14 items passed, 233 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: die_area_um2=2.806e+06 power_mw=59.611 period_ns=8.695 setup_slack_ns=1.0342 hold_slack_ns=0.074789

Every level's record check passed 16 of 16 figures. The own checks passed
on every revision as in release 1.3, and on the metal revision: the routed
floorplan check, scan shift through all eight chains, the four-state reset
check on both netlists, hold-buffer share 0.53%, ``scan_en`` and
``test_mode`` transitions, the clock tree report, the model check, the
spare census (56 clusters, 1 expected hole, 10 spares used), the layer
comparison (5 layers differ, all allowed: Metal1, Metal2, Metal3, Via1,
Via2) and its self-test, the tap bounds and their self-test, and the ECO
report (cells added, removed, resized and moved 0, 0, 0, 0). Largest
model differences at the slow, typical and fast corners: base 2.4, 1.7,
1.5 ps; ECO revision 2.4, 2.0, 1.8; grade 2.1, 1.4, 1.4; derivative and
metal revision 2.2, 1.5, 1.2.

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
metal revision      16ff506f575f27d544e04dc0b8d16a0e  2b0787b326ba06fa1bfcf3b603f643ba
==================  ================================  ================================

The first four equal release 1.3's: the derivative was rebuilt after its
spare-cell script lost its opening summary and gave the same DEF and GDS.
The metal revision's equal the working checkout's build of run 27.

Extra DRC rules
---------------

The kit's extra rules, which the whole runs leave out, ran on the metal
revision's GDS of run 27, whose sums equal the release's (``signoff run
signoff/occ_drc.toml --only drc -D layout=build/occ_compact_a1/metal``):
``PASS drc 3 of 3 items``, 862 rules, no marker, 1,284 s. The other four
revisions' GDS are those on which release 1.3 and earlier ran them.

CI on the code of this commit (commit c10dcf2, whose successors change
only documents): ``make ci`` from a clean clone, 22 steps passed in 15
minutes, with the metal revision's function checks and its released-RTL
bench run.
