Run 14: release 1.1
===================

Release 1.1 is commit efad51e. With nothing open in the sign-off (no
signoff/pending, no tb/pending), a clean clone of that commit ran ``make
signoff SIGNOFF_FLAGS=--release``, which rebuilt all three revisions from
synthesis (the ECO revision from the rebuilt base), wrote their hand-off
views, feed points and reports, ran each level's whole sign-off with the
release bars and the record check against runs/signoff.csv, and then the
project's own checks on each. It ended with exit code 0 after 100 minutes
on 8 threads.

::

  SIGNOFF PASS occ: 31 passed; not applicable: frozen, levels, faults
  PASS  record       16 of 16 items passed, 0 s

  SIGNOFF PASS occ_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed, 390 s
  PASS  record       16 of 16 items passed, 0 s

  SIGNOFF PASS occ_135: 32 passed; not applicable: levels, faults
  PASS  frozen       4 of 4 items passed, 352 s
  PASS  record       16 of 16 items passed, 0 s
  figures: power_mw=71.725 period_ns=7.407 setup_slack_ns=0.41719 hold_slack_ns=0.064224

The own checks passed on every revision: floorplan and scan targets (the
grade's 8 macros at the base's origins and orientations), scan shift
through all eight chains, the four-state reset check, hold-buffer share
(0.29%, 0.29%, 0.47%), ``scan_en`` and ``test_mode`` transitions, the clock
tree report, and the hand-off model check at each corner, whose self-test
refused the swapped corner, the faster arc and the renamed pin:

=================  ==============  ==============  ==============
largest model      slow            typical         fast
difference (ps)
=================  ==============  ==============  ==============
base               9.4             7.7             6.9
ECO revision       6.0             5.3             4.8
135 MHz grade      5.2             4.6             3.6
=================  ==============  ==============  ==============

Checksums
---------

``make checksums`` in the release clone. The GDS sums are of the file with
the 24 date bytes of each library and cell header set to zero
(scripts/gds_checksum.py), since the GDS writer stamps them with the time
of the build:

=============  ================================  ================================
revision       final DEF (md5)                   GDS without date stamps (md5)
=============  ================================  ================================
base           cf62ba79c73b98c84b97362c56530c70  3c2cbc356de7b00e458be7835841f290
ECO revision   f95ca034e29acae12724ef69e4914d66  584961883949540e55c3a283644a22c7
135 MHz grade  741a5a88962d9ae35606c832bad96ec4  9a07a9def56260d327b3492b78bd479d
=============  ================================  ================================

The base's and the ECO revision's DEF sums are those of release 1.0. Each
revision was also built in the working checkout earlier the same day, at
other times: every DEF and every stamp-free GDS sum agreed with the table,
while the plain md5 sums of the grade's two GDS files differed
(fd099668... and 151d4805...). ``make gds-checksum-selftest`` passed in the
release clone (a restamped copy keeps its sum, a changed shape does not,
and a file cut in half is refused).

Extra DRC rules
---------------

The whole runs leave the kit's extra rules out, as a release of over
10,000 cells does. The grade's GDS (stamp-free sum 9a07a9de...) got the
separate run that the other two revisions got for release 1.0::

  signoff run signoff/occ_drc.toml -D layout=build/occ_135 --only drc --out build/signoff/drc_extra_135
  PASS  drc          3 of 3 items passed, 3426 s

No marker. Density was not checked. The base's and the ECO revision's
final DEF sums equal release 1.0's, so their runs of that release (3,579 s
and 3,709 s, no marker) are taken to stand; they were not repeated.

The tag ``v1.1`` is annotated on commit efad51e.
