Runs 31 and 32: the UHD level's whole sign-off on the frozen outline
====================================================================

With the outline fixed at the freeze figures (flow/config_uhd.mk, commit
bac28e5) the level was rebuilt to the same DEF as run 30 (md5
2851bc17...), and the sign-off was run whole twice on it, with the frozen
check's new start (the base's routed DEF without its macros, rows and
wiring) and the record rows of run 30.

Run 31 (``signoff run signoff/occ_uhd.toml``, 27 minutes):

::

    FAIL  record       15 of 16 items passed
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_frame_cycles_1080p
    SIGNOFF FAIL occ_uhd (not signed off): 31 passed; failed: record; not applicable: levels, faults

The frozen check passed both items (ports and pin order against the
base's routed layout). The rows taken from run 30 had left out the 1080p
workload's figure, which no other level has; it was added from run 30
(703,557) and ``--only bench,record`` then passed 3 of 3.

Run 32 (the same command, commit e223669, 25 minutes):

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS occ_uhd: 32 passed; not applicable: levels, faults

Every figure equals run 30's (setup +0.627 ns, hold +0.074 ns, power
88.96 mW, static drop 0.033%, die 5,757,309 um2). This is a pass under
the level's limits as they stand at the freeze, before its die area goal
joins them.

The kit's extra DRC rules on the same GDS (``signoff run
signoff/occ_uhd_drc.toml --only drc``, 2,642 s) ran 862 rules and found no
marker. Not checked here: a rebuild from a clean clone with ``make
signoff``.
