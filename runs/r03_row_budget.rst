Run 03: row budget against the 1.6M-cycle bound
===============================================

Bench run ``test=contention`` with the first default budgets of 2,400
conflict cycles a row. Its projector contention field (blocks alternating
(-128, -32) and (+127.5, +31.5) px) took 11,422 cycles in its longest block
row, against 11,428 for a row slot of the 1.6M-cycle bound (1,600,000 / 140).
The specification's own sum had been 11,110, so the margin it claimed was
not there: the classifier's hit-map reads and the line starts cost the
projector more than estimated.

The default budgets were lowered to 2,048 (commit 1c2fb9c), which keeps about
350 cycles a row. The contention field was narrowed so that each projector
still stays inside its own budget while the checker overruns the shared one.
With 2,048 the bench passes, and the workload gives ``FIGURE frame_cycles
1250856`` for a 1920 x 1080 frame pair with all streams ready (limit
1,600,000).

==========================================  ===========  ===========
figure                                      budget 2400  budget 2048
==========================================  ===========  ===========
longest row, projector contention field     11,422       11,010
longest row, checker contention field       not logged   10,980
workload frame_cycles (no conflicts)        1,250,856    1,250,856
==========================================  ===========  ===========

The 2,048 figures are from the bench check of the sign-off command on commit
1c2fb9c::

  checker contention: longest block row 10980 cycles (limit 11428)
  projector contention: longest block row 11010 cycles (limit 11428)
  FIGURE frame_cycles 1250856
