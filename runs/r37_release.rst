Run 37: release 1.5
===================

Release 1.5 is commit 6229a2b. With nothing open in the sign-off (no
signoff/pending, no tb/pending), a clean clone of that commit ran ``make
signoff SIGNOFF_FLAGS=--release``, which rebuilt all six levels as release
1.4 did and, last, the UHD level from its patched copies: synthesis, the
layout on its fixed outline, its closing ECO on its own sign-off
parasitics, its hand-off views, feed points and reports. It ran each
level's whole sign-off with the release bars and the record check against
runs/signoff.csv, and then the project's own checks on each. It ended with
exit code 0 after 114 minutes on 8 threads (04:51 to 06:45), while the
checks of run 36's DRC and 1080p power and a clean-clone CI ran beside it
for part of the time.

::

  SIGNOFF PASS occ: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS occ_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS occ_135: 32 passed; not applicable: levels, faults
  SIGNOFF PASS occ_compact: 32 passed; not applicable: levels, faults
  SIGNOFF PASS occ_compact_a1: 32 passed; not applicable: levels, faults

  SIGNOFF PASS occ_uhd: 32 passed; not applicable: levels, faults
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_frame_cycles=2.7758e+06 bench_frame_cycles_1080p=7.0356e+05 synth_cells=60794
    die_area_um2=5.7573e+06 core_area_um2=5.6275e+06 cell_area_um2=1.1181e+06 wire_length_um=3.3687e+06
    power_mw=86.719 period_ns=8.695 setup_slack_ns=0.69594 hold_slack_ns=0.051799

The five earlier levels' record checks passed 16 of 16 figures and the UHD
level's 17 of 17, with every goal met: the grade's power, the derivative's
and the metal revision's die area, and the UHD level's workload cycles and
die area (5,757,309 um2 within 5,660,000 to 5,760,000). The sign-off reads
the UHD level's utilization at 57.41%. The own checks passed on every level
as in release 1.4, and on the UHD level: the floorplan check placed (13
of 13) and routed (12 of 12), scan shift through all eight chains, the
four-state reset check on both netlists, hold-buffer share 0.41%, the
``scan_en`` and ``test_mode`` transitions, the clock tree report (SRAM
lead 0.815 ns slow, 0.346 ns fast) and the model check. Largest model
differences at the slow, typical and fast corners: base 2.4, 1.7, 1.5 ps;
ECO revision 2.4, 2.0, 1.8; grade 2.1, 1.4, 1.4; derivative and metal
revision 2.2, 1.5, 1.2; UHD level 2.9, 2.5, 1.8.

Checksums
---------

``make checksums`` in the release clone, with the GDS sums taken without
the header date stamps (scripts/gds_checksum.py):

==================  ================================  ================================
level               final DEF (md5)                   GDS without date stamps (md5)
==================  ================================  ================================
base                cf62ba79c73b98c84b97362c56530c70  3c2cbc356de7b00e458be7835841f290
ECO revision        f95ca034e29acae12724ef69e4914d66  584961883949540e55c3a283644a22c7
135 MHz grade       4969ed7c4c240b9d33e93ecf5b4c3b07  375004fba4d1476560cf3be12f883c3c
compact derivative  594231f216bc426b5438b8631378daf4  b8d00fcf95b9613930012570c661e112
metal revision      16ff506f575f27d544e04dc0b8d16a0e  2b0787b326ba06fa1bfcf3b603f643ba
UHD level           1bfdedd67d00a530425fe6a30beb9e35  a322d12fac58129c3b3ce40a3a8a42be
==================  ================================  ================================

The first five equal release 1.4's, so the shared scripts' new options
(the floorplan step's buffer removal, the scan outputs' port buffers, the
gate copies' scan-enable repeaters) left the released levels as they were.
The UHD level's equal run 36's working build, whose GDS the kit's extra
DRC rules had checked (862 rules, no marker, 2,582 s), so that result
stands for the released GDS.

Not run here: the kit's extra DRC rules in the release itself (left out
above 10,000 cells) and the 1080p workload's power, which a power check
alone gave on run 36's layout (86.0 mW, signoff/occ_uhd_power_1080p.toml).
