Run 11: release 1.0
===================

With nothing open in the sign-off (no signoff/pending), both levels were
run with ``--release`` on commit f9ec5af, each into a folder of its own,
on the layouts of runs 09 and 10 and the hand-off views rebuilt on that
commit (the power netlists now keep the decap). The record check compared
each with runs/signoff.csv.

::

  signoff run signoff/occ.toml --release --out build/signoff/release_occ
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS occ: 31 passed; not applicable: frozen, levels, faults

  signoff run signoff/occ_eco.toml --release --out build/signoff/release_occ_eco
  PASS  frozen       6 of 6 items passed, 491 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS occ_eco: 31 passed; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves the kit's extra DRC rules out. They
were run once on each released GDS, with signoff/occ_drc.toml, whose only
difference is ``[decks] extra_rules = true``::

  signoff run signoff/occ_drc.toml --only drc --out build/signoff/drc_extra_base
  PASS  drc          3 of 3 items passed, 3579 s

  signoff run signoff/occ_drc.toml -D layout=build/occ/eco --only drc --out build/signoff/drc_extra_eco
  PASS  drc          3 of 3 items passed, 3709 s

Both read the same DEF and GDS as the release runs (build/occ/final.* and
build/occ/eco/final.*), and neither found a marker. Density was not
checked in either.
