Run 42: every level rebuilt with the mended fabric reset
========================================================

A fabric reset alone did not stop the core: ``start`` in frame_ctrl
waited only for ``cfg_valid`` and EN, and ``cfg_valid`` was cleared by
``rst_n`` alone, so frame pairs kept starting with the configuration
from before ``hresetn``. The mend (commits a87a579 and 6fbfb66) puts a copy
of ``hresetn`` on ``clk``: one reset synchronizer, fed by ``hresetn`` and
the raw ``rst_n`` port, asserted at once and released through two stages
(bypassed in test mode as the core reset is), clears ``cfg_valid``. The
locked bench's ``test=fabric_reset`` run now passes on all five RTL sets
(base, the grade's and the UHD level's power patches, the metal
revision's and stepping B0's patches), and ``make fabric-pulse`` drives
short ``hresetn`` pulses against the configuration crossing (91 trials).

Every level was then rebuilt from an empty build folder and signed off
whole with its own checks, ``SIGNOFF_FLAGS=--record``, as make steps in
two lanes: the base, the derivative, the grade and the ECO revision in
one, the UHD level and stepping B0 in the other, and the metal revision
after the ECO revision. The commit is 0901ae4 for six levels and 3ccc5d3
for the metal revision, whose changes touch only that level.

Failures on the way, fixed at cause
-----------------------------------

A first rebuild with the mended RTL, on an earlier machine whose build
folder was lost, failed at four levels. Each was fixed at its cause before
this run:

===============  ======================================  ======================================  ========
level            what failed                             cause and fix                           commit
===============  ======================================  ======================================  ========
all              synthesis warned that the AND of two    one synchronizer fed by both reset      6fbfb66
                 synchronized resets could pulse;        ports; ``hresetn``'s path to it
                 ``hresetn`` to the synchronizer missed  bounded to the bus budget and one core
                 one core period by 1.35 ns (estimate)   period (``set_max_delay``, reason in
                                                         the SDC)
all              crossings: every ``hclk`` register      the synchronizer's flip-flops named as  b78d919
                 listed as a crossing into ``clk``       the crossing's end, the test-mode
                                                         bypass listed for capture
grade            at-speed mode: -5.44 ns recovery from   ``hresetn`` held high in at-speed mode  90cc693
                 ``hresetn`` through the test-mode       as ``rst_n`` is
                 bypass, and an unlisted crossing
grade            three pins at 0.811 ns against 0.8 ns   transitions repaired on the global      90cc693
                                                         routes with a 25% margin, as in the
                                                         derivative and the UHD level
ECO revision     nine widened read and hit registers     register sizes kept, their nets         90cc693
                 found no site among the packed read     buffered instead
                 registers
ECO revision     281 resizes left 57 cells legalized up  decap cleared around each cell in a     987a347
                 to 329 um away, 28 pins over 0.8 ns     window that widens until it covers the
                                                         cell's area or growth
stepping B0      289 ps clock slew at the counters'      decap cleared again around a new cell   a787313
                 leaves: three counters resized for      resized after placement
                 long nets were legalized up to
                 1,000 um away
stepping B0      the transition repair moved three       new registers locked through that       0901ae4
                 counters towards far loads (one by      repair
                 1,100 um), off their clock leaves
metal revision   gate-level runs failed with the old     taps found again by random simulation   3ccc5d3
                 class rule: the taps were automatic     (scripts/find_taps.py), and checked by
                 net names of the old derivative's       the stage before it runs; a lane whose
                 netlist, which the rebuilt one gives    nearest cluster has no free NOR takes
                 to other nets                           its class logic to the nearest cluster
                                                         with the spares free
===============  ======================================  ======================================  ========

The tap finder names release 1.6's taps (``_02685_``, ``_02588_``,
``_02830_``, ``_02810_``) on release 1.6's derivative, rebuilt from
db8f83e, and on the rebuilt derivative ``_02499_`` and ``_02651_`` (not
``fwd_ok``, ``o21ai_1``) and ``_02366_`` and ``_02630_`` (``bwd_ok``,
``nor2_1``). Given release 1.6's names it fails on the rebuilt netlist::

  tap lane 0 fwd_failed: _02685_ does not carry not fwd_ok
  tap lane 0 bwd_ok: _02588_ does not carry bwd_ok
  find taps: FAIL

Both lanes' checks and class registers now stand beside cluster 24, so
lane 0 takes that cluster's NOR path and lane 1 its NAND path, with its
class logic in cluster 25 (specification, section Metal revision of the
compact derivative).

Results
-------

==============  =========  ==========  ===============  ===========  ==========  =======  ==========  =================
level           sign-off   setup (ns)  hold fast /      transition   power (mW)  IR drop  model (ps)  own checks
                                       slow (ns)        (ns)
==============  =========  ==========  ===============  ===========  ==========  =======  ==========  =================
base            PASS, 30   +1.326      +0.049 / +0.191  1.179 (1.2)  59.01       0.120%   2.0         pass
ECO revision    PASS, 30   +1.328      +0.035 / +0.189  0.764        59.01       0.120%   2.0         pass
135 MHz grade   PASS, 31   +0.476      +0.054 / +0.252  0.787        55.10       0.076%   2.3         pass
compact         PASS, 31   +1.535      +0.073 / +0.214  0.751        59.19       0.040%   2.4         pass
metal revision  PASS, 31   +1.535      +0.071 / +0.214  0.751        59.19       0.040%   2.4         pass
UHD level       PASS, 31   +0.873      +0.042 / +0.246  0.696        77.07       0.058%   5.5         model check fails
stepping B0     PASS, 31   +0.820      +0.045 / +0.236  0.736        77.66       0.058%   5.5         model check fails
==============  =========  ==========  ===============  ===========  ==========  =======  ==========  =================

Setup is the function mode's at the slow corner (the grade's at-speed
mode equal), hold the worst of every mode at the fast corner and the
function mode's at the slow one, transition the worst over every net
against 0.8 ns (1.2 ns in the base), power the typical corner's on the
level's workload, and the model column the largest difference between a
timing model and flat timing at the slow corner. The run times were 44
minutes for the base, 30 for the derivative, 32 for the grade, 48 for the
ECO revision, 99 for the UHD level, 101 for stepping B0 and 33 for the
metal revision, two levels at a time.

The sign-off lines::

  SIGNOFF PASS occ: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS occ_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS occ_135: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS occ_compact: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS occ_compact_a1: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS occ_uhd: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS occ_uhd_b0: 31 passed; not applicable: levels, faults, record

From the ECO revision's and the metal revision's reports::

  moved: 181 of 48748 cells and macros, 0.371% (budget 2%)
  decap given way: 541, 0.76% of the base's
  eco report: PASS
  tap bounds: 8 taps, 0 over their bound
  metal eco report: PASS cells added, removed, resized and moved 0, 0, 0, 0

Stepping B0's ECO added 1,040 cells (192 registers) and moved, resized
and removed none (``ECO summary: 1040 cells added ..., 0 removed, 0
resized, 0 of 69890 moved``), with 16 registers on existing clock leaves
and 23 new leaves. Its clock slot census on the rebuilt UHD layout is in
the specification (section Clock slots of stepping B0).

The own checks: the floorplan check placed and routed, scan shift
through all eight chains, the four-state reset check, the hold-buffer
share (0.44% to 0.73%), the ``scan_en`` and ``test_mode`` transitions,
the clock tree report, the model check with its self-test, the grade's
and the UHD part's clock gate enables, the spare census of the
derivative and of the metal revision (10 spares used), the metal
revision's layer comparison and tap bounds, and the ECO reports. The UHD
level's 1080p power was taken by the power check alone
(signoff/occ_uhd_power_1080p.toml): 76.50 mW, clock network 20.33 mW.

What failed, and what was not run
---------------------------------

- The model check fails on the UHD level and stepping B0 at the slow
  corner alone::

    FAIL model check slow_1p08V_125C: scan_out[5] max clock-to-output (clk) rise:
      model 5.3822 ns, flat 5.3768 ns, 0.0055 ns apart

  ``scan_out[5]`` hangs at the end of an 11-buffer tree from the Q of
  ``u_bwd_checker.u_upconv.u1_weight[11]``, the last register of chain 5.
  Trials of the scan stitch's port buffer on the earlier machine gave 5.5,
  7.2 and 6.1 ps with ``buf_1``, ``buf_2`` and ``buf_4``, so the buffer
  is not the cause, which is not traced. The row stands in
  signoff/pending. The model is late there, so it is pessimistic for the
  chip.
- The UHD level's power rose from 70.94 mW (release 1.6) to 77.07 mW. The
  clock network takes 20.34 mW against 14.43. The tree synthesis made as
  many buffers as before (1,443 against 1,402) but larger: 1,176
  ``buf_8`` and 247 ``buf_16`` against 805 ``buf_4``, 466 ``buf_8`` and
  120 ``buf_16`` on release 1.6's layout rebuilt from db8f83e, with its
  latency at the registers 0.19 ns shorter. The flow leaves the buffer
  choice to the tree synthesis, and the goal of 78.0 mW holds, so it was
  left alone.
- The fast SRAM lead is 0.309 ns in the base and the ECO revision and
  0.283 ns in the derivative and the metal revision, under the plan's aim
  of 0.31 ns (the fast hold passes, +0.049 to +0.078 ns). Stepping B0's
  slow lead is 0.910 ns, 10 ps over its window (its read paths keep
  +0.90 ns).
- Register skew over the aim of 0.2 ns: 0.222 ns in the derivative and
  the metal revision, 0.225 ns in stepping B0.
- Not run: a clean-clone ``make signoff SIGNOFF_FLAGS=--release``, and
  the kit's extra DRC rules on five of the seven new GDS. On the base's
  and the derivative's they found no marker (862 rules, 2,986 and 2,891
  s).

