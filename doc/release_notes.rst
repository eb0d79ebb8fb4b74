Motion-occlusion classifier: release notes
==========================================

These notes give the block's releases by commit, how each revision was
signed off and is built, and in full what is closed and what is open. The
README holds the results table and a short form of the two lists. Runs are
named by their number in the run records.

Releases
--------

=======  ========  ===  ==========================================================
release  commit    run  revisions
=======  ========  ===  ==========================================================
1.6      db8f83e   40   all six, with the UHD level's power recovery (70.9 mW)
1.5      6229a2b   37   all six, with the UHD level added
1.4      6d1cc51   28   all five, with the metal revision added
1.3      3d32953   24   four, with the grade rebuilt without power recovery and
                        the compact derivative added
1.2      187ac9e   19   three, with the grade's power patch and power recovery
                        (54.4 mW)
1.1      efad51e   14   three, with the 135 MHz grade before its power recovery
                        (71.7 mW)
1.0      f9ec5af   11   the base and the ECO revision
=======  ========  ===  ==========================================================

Each release is named by its commit. The release runs tag their own clean
clones, and no tag is in this repository. The base is for the engineering
samples, the ECO revision for the production stepping, the 135 MHz grade
for its faster grade, the compact derivative for its cost-down part and
the metal revision for that part's next stepping, and the UHD level for
the 3840 x 2160 part (integration notes, section Revisions).

Run 43: the UHD part rebuilt, not released
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 43 rebuilt the UHD level with its scan chains ending on flip-flops of
at most seven loads, so that no scan output stands behind a fan-out tree
(specification, section Outline and floorplan at four lanes), and
stepping B0 on it with a closing ECO on its own sign-off parasitics.
Both signed off whole at commit b289e64 with ``SIGNOFF_FLAGS=--record``
and their own checks::

  SIGNOFF PASS occ_uhd: 31 passed
  SIGNOFF PASS occ_uhd_b0: 31 passed

The record check was not applicable, since each run wrote its level's
rows, and every goal and every own check passed, the model check at
4.4 ps at most. These two layouts replace run 42's for both levels; the
1080p part's five keep run 42's. The run is not a release.

==================  ================================  ================================
level               final DEF (md5)                   GDS without date stamps (md5)
==================  ================================  ================================
UHD level           efece4c6def7652035d2e179f2c1b9a5  467d40e951eb1b431f0f0a37f943a0e4
stepping B0         3a46bb38cca4fe23b3f3b85b06296c10  f3c697dc342c3962a3a060008aeec47e
==================  ================================  ================================

Run 42: the mended fabric reset, not released
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every release above, and stepping B0 as signed off in run 41, starts a
frame pair on the configuration from before a fabric reset alone: nothing
of ``hresetn`` reached the core. The mended RTL clears the core's
configuration flag through a copy of ``hresetn`` on ``clk``, so the frame
pair in progress finishes and none starts until ``CTRL.EN`` is written
again (specification, section Reset).

Run 42 rebuilt all seven levels with it from an empty build folder, at
commit 0901ae4 (the metal revision at 3ccc5d3), each with its whole
sign-off, ``SIGNOFF_FLAGS=--record`` and its own checks::

  SIGNOFF PASS occ: 30 passed
  SIGNOFF PASS occ_eco: 30 passed
  SIGNOFF PASS occ_135: 31 passed
  SIGNOFF PASS occ_compact: 31 passed
  SIGNOFF PASS occ_compact_a1: 31 passed
  SIGNOFF PASS occ_uhd: 31 passed
  SIGNOFF PASS occ_uhd_b0: 31 passed

The record check was not applicable, since each run wrote its level's
rows (runs/signoff.csv), and every goal passed. The own checks passed on
the five levels of the 1080p part. On the UHD level and stepping B0 the
model check failed at the slow corner alone (``scan_out[5]``, 5.5 ps
against 5 ps), and their other own checks passed; run 43 replaced both
layouts. The run is not a release: no clean-clone ``make signoff
SIGNOFF_FLAGS=--release`` has been made of this commit, and the kit's extra
DRC rules ran on three of its seven new GDS (section Extra DRC rules). The
UHD level's and stepping B0's rows below are run 42's layouts, which run
43 replaced.

==================  ================================  ================================
level               final DEF (md5)                   GDS without date stamps (md5)
==================  ================================  ================================
base                121163b91301380b90c4907b620ddbac  931c5f96033c87e1950d2eb5794b12ec
ECO revision        e1de15e9ed784a46c695df47b90402cd  e1d2ff3f025d9f87c77583e4dd803855
135 MHz grade       2c3590cec0f203b6ee3a63f929310985  eb44ed4c46e7b242ec6beada0e6145c7
compact derivative  085ecd4751bcb1e1a8385b9863154489  43853fb12043bc2837c93e2a9e5e1194
metal revision      aa0b214d4de83a624a6e4fd2473f5c0f  b3e342826865a54113328bec78388e33
UHD level           4097ebe47904bb408019e36df2d21ef5  90f8985a4770d7120394ebfe0c792f08
stepping B0         8a3133916cc87b2cc9f7231f86992db6  51c154c30181d542b15d5fa907981043
==================  ================================  ================================

Release 1.6
~~~~~~~~~~~

Release 1.6 is commit db8f83e. Clean clones of it rebuilt all six levels with
``SIGNOFF_FLAGS=--release``: ``make signoff`` for the first four, and,
since that run was stopped early by a script meant for its last step,
``make signoff-a1`` for the metal revision and ``make signoff-uhd`` in a
second clone for the UHD level (run 40). They gave::

  SIGNOFF PASS occ: 31 passed
  SIGNOFF PASS occ_eco: 31 passed
  SIGNOFF PASS occ_135: 32 passed
  SIGNOFF PASS occ_compact: 32 passed
  SIGNOFF PASS occ_compact_a1: 32 passed
  SIGNOFF PASS occ_uhd: 32 passed

Each ran with the record check against runs/signoff.csv and its goals, the
UHD level's now with its power goal: 70.94 mW against 78.0 mW on the UHD
workload, 2,775,830 frame cycles and 5,757,309 um2. Every own check passed,
the UHD level's clock gate enables among them (run 40).

==================  ================================  ================================
level               final DEF (md5)                   GDS without date stamps (md5)
==================  ================================  ================================
base                cf62ba79c73b98c84b97362c56530c70  3c2cbc356de7b00e458be7835841f290
ECO revision        f95ca034e29acae12724ef69e4914d66  584961883949540e55c3a283644a22c7
135 MHz grade       4969ed7c4c240b9d33e93ecf5b4c3b07  375004fba4d1476560cf3be12f883c3c
compact derivative  594231f216bc426b5438b8631378daf4  b8d00fcf95b9613930012570c661e112
metal revision      16ff506f575f27d544e04dc0b8d16a0e  2b0787b326ba06fa1bfcf3b603f643ba
UHD level           39506d03cf6f3d4a070fea1e8ceddc5b  bd2c5c96428c73bc2805cc0f03886224
==================  ================================  ================================

The first five equal release 1.5's. The UHD level's equal run 39's build,
on whose GDS the kit's extra DRC rules ran (section Extra DRC rules).

Release 1.5
~~~~~~~~~~~

Release 1.5 is commit 6229a2b. A clean clone of it ran ``make signoff
SIGNOFF_FLAGS=--release``, which rebuilt all six levels in 114 minutes and
gave::

  SIGNOFF PASS occ: 31 passed
  SIGNOFF PASS occ_eco: 31 passed
  SIGNOFF PASS occ_135: 32 passed
  SIGNOFF PASS occ_compact: 32 passed
  SIGNOFF PASS occ_compact_a1: 32 passed
  SIGNOFF PASS occ_uhd: 32 passed

Each ran with the record check against runs/signoff.csv and its goals: the
grade's power, the derivative's and the metal revision's die area, and the
UHD level's workload cycles (2,775,830 against 3.2M) and die area
(5,757,309 um2 against 5,660,000 to 5,760,000). Every own check passed
(run 37).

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

The first five equal release 1.4's (commit 6d1cc51, run 28). The UHD
level's equal run 36's build, on whose GDS the kit's extra DRC rules ran
(section Extra DRC rules).

Release 1.4
~~~~~~~~~~~

Release 1.4 is commit 6d1cc51. A clean clone of it ran ``make signoff
SIGNOFF_FLAGS=--release``, which rebuilt all five revisions in 91 minutes
with the same figures as their sign-off runs and gave::

  SIGNOFF PASS occ: 31 passed
  SIGNOFF PASS occ_eco: 31 passed
  SIGNOFF PASS occ_135: 32 passed
  SIGNOFF PASS occ_compact: 32 passed
  SIGNOFF PASS occ_compact_a1: 32 passed

Each ran with the record check against runs/signoff.csv, the grade with
its power goal, and the derivative and its metal revision with the die
area goal. Every own check passed (run 28).

The release record gives each revision's final DEF checksum and the
checksum of its GDS without the header date stamps, for comparing a
rebuild (``make checksums``):

==================  ================================  ================================
revision            final DEF (md5)                   GDS without date stamps (md5)
==================  ================================  ================================
base                cf62ba79c73b98c84b97362c56530c70  3c2cbc356de7b00e458be7835841f290
ECO revision        f95ca034e29acae12724ef69e4914d66  584961883949540e55c3a283644a22c7
135 MHz grade       4969ed7c4c240b9d33e93ecf5b4c3b07  375004fba4d1476560cf3be12f883c3c
compact derivative  594231f216bc426b5438b8631378daf4  b8d00fcf95b9613930012570c661e112
metal revision      16ff506f575f27d544e04dc0b8d16a0e  2b0787b326ba06fa1bfcf3b603f643ba
==================  ================================  ================================

The first four equal release 1.3's (commit 3d32953, run 24). The base and
the ECO revision are those of release 1.0 (commit f9ec5af, run 11), with
the same final DEF.

Revisions
---------

All five revisions, the UHD level and stepping B0 are signed off with the
mended RTL, the project's own checks passing on every level. The figures
in the README come from these runs:

==================  ==============  ===  ========  ==========================
revision            level           run  commit    command
==================  ==============  ===  ========  ==========================
base                occ             42   0901ae4   ``make signoff-base``
ECO revision        occ_eco         42   0901ae4   ``make signoff-eco``
135 MHz grade       occ_135         42   0901ae4   ``make signoff-grade``
compact derivative  occ_compact     42   0901ae4   ``make signoff-compact``
metal revision      occ_compact_a1  42   3ccc5d3   ``make signoff-a1``
UHD level           occ_uhd         43   b289e64   ``make signoff-uhd``
stepping B0         occ_uhd_b0      43   b289e64   ``make signoff-uhd-b0``
==================  ==============  ===  ========  ==========================

Each gave ``SIGNOFF PASS`` with its level's name and wrote its record rows.
The 135 MHz grade meets its power goal of 64.5 mW at 55.1 mW. The compact
derivative and the metal revision meet their die area goal at 2,805,951
um2. The metal revision classes a pixel whose round-trip checks both fail
as unreliable, with Metal1 to Metal3 and Via1 to Via2 changed and ten
spare cells used. The UHD level meets its power goal of 78.0 mW at 74.3 mW
on the UHD workload (73.7 mW on the 1080p one), its workload cycles
(2,775,830 against 3.2M) and its die area (5,757,309 um2), and stepping
B0 its own at 74.9 mW.

The UHD level's RTL was frozen with the patch of commit 4308e83 and its
outline at 2,841.60 x 2,026.08 um since run 30, and its die area goal
(5,660,000 to 5,760,000 um2) joined its limits after run 32. Runs 33 to 39
closed it and recovered its power, and run 41 made stepping B0 by an ECO on
its layout.

How each revision is built
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 6f02e12 (specification, section RTL freeze)
and changed since only by the fabric reset's mend (commits a87a579 and
6fbfb66), which every patch below carries in its context.

- The grade builds afresh from synthesis in its own folder (``make
  grade-final``), from a copy of that RTL with the power patch
  patches/occ_135_power.patch. The patch adds clock gates and leaves the
  unused hit-map reads not issued (specification, section Power at
  135 MHz).
- The derivative builds afresh from the RTL without a patch in
  ``build/occ_compact`` (``make compact-final``, then the closing ECO
  ``make compact-closing``), in its own outline with spare cells
  (specification, section Compact derivative).
- The metal revision is an ECO stage on the derivative's routed database
  (``make metal-eco``) in ``build/occ_compact_a1``. Its RTL, testbench and
  model changes are patches in eco/, applied to copies by ``make a1-rtl``
  (specification, section Metal revision of the compact derivative).
- The UHD level builds afresh from synthesis in ``build/occ_uhd`` from the
  metal revision's copies with its own patches (``make uhd-rtl``, patches/),
  in its own outline, with its closing ECO (``make uhd-final
  uhd-closing``, into ``build/occ_uhd/closing``; specification, section UHD
  derivative).
- Stepping B0 is a functional ECO on the UHD level's closing database
  in ``build/occ_uhd_b0/functional`` and a closing ECO on its own sign-off
  parasitics in ``build/occ_uhd_b0/closing_eco`` (both ``make
  uhd-b0-eco``), with its RTL,
  testbench and model patches in eco/ applied to copies (specification,
  section Stepping B0 of the UHD part).

Results beyond the README's table
---------------------------------

All figures here are run 42's, and the UHD part's run 43's. The clock
tree (specification, section Clock tree) has 11 levels to every
register in the base, with 1.85 ns of mean latency at the slow corner and
0.79 ns at the fast one. The grade's
gates put 13 to 14 levels into its tree (2.12 and 0.91 ns), and the
derivative's smaller tree has 10 to 11 behind a buffer that sets its SRAM
lead (1.80 and 0.75 ns). The ECO revision touched no clock cell.

The clock takes 12.2 mW of the base's 59.0 mW at the typical corner,
14.2 mW of the grade's 55.1 mW and 12.1 mW of the derivative's 59.2 mW.
Decap fills the rows' free sites, with 71,072 cells and 2.44 nF at the
typical corner in the base and 35,352 cells and 1.18 nF in the derivative.

The derivative has 56 spare clusters, each with two ties, two inverters, a
NAND, a NOR, an AND-OR, a multiplexer, a ``buf_8``, a delay cell and a scan
flip-flop. They take 9,754 um2, 1.2% of its cell area. Every standard-cell
site is within the derived reach of 204.53 um of a cluster, but for one
hole of 3 rows at the core's east edge (212.76 um).

The metal revision uses ten of the spares, in clusters 24 and 25, and
changes no cell, place, fill or layer outside Metal1 to Metal3 and Via1 to
Via2, as its ECO report (``make a1-eco-report``), the layer comparison and
the sign-off's frozen check show. Its figures equal the derivative's but
for two. The class registers' inputs lose setup slack, from +2.522 to
+1.804 ns, and the changed nets' worst transition is 0.504 ns.

The UHD level's register tree has 14 to 16 levels, with 2.40 ns of mean
latency at the slow corner and 1.03 ns at the fast one, and its SRAM
branch leads it by 0.873 and 0.366 ns with two trim cells chosen by query
(a ``buf_4`` and a ``dlygate4sd2_1``). The clock takes 17.7 mW and the
SRAMs 20.1 mW of its 74.3 mW on the UHD workload, and it draws 73.7 mW on
the 1080p workload (the power check alone with that workload,
signoff/occ_uhd_power_1080p.toml). Its clock trees have 451 ``buf_4``,
846 ``buf_8`` and 186 ``buf_16``; release 1.6's drew 14.4 mW. Decap fills
its rows with 162,583 cells and 5.64 nF at the typical corner. Stepping B0
adds 1,041 cells (192 registers) and moves none; 6,191 decap cells give
way, leaving 5.43 nF.

The grade's settings and their reasons are in the specification, section
Speed grade at 135 MHz. Its power breakdown and three attempts at the
power goal are runs 15 to 18, and its build without power recovery is run
23. The derivative's floorplan derivation, first layout and closure are
runs 20 to 22, the router's estimate against extraction on it is run 25,
and its power against the ECO revision's is run 26. The metal revision is
run 27.

Closed
------

- The specification, the interface and integration notes and the design
  review.
- The reference model.
- The RTL at full size, frozen but for the fabric reset's mend, and the
  grade's power patch to a copy of it.
- A fabric reset alone: the locked bench's ``test=fabric_reset`` run on
  all five RTL sets, and ``make fabric-pulse`` against the configuration
  crossing (91 trials, in CI).
- The testbench and the handshake proof.
- The flow from synthesis to GDS, with the clock tree, decap and one
  Liberty revision (the kit's 0.1.4) for every step.
- The ECO stage and its report.
- The 135 MHz grade as a flow variant with its own constraints in four
  modes (``atspeed`` among them) and its power goal.
- The compact derivative as a flow variant at the production limits in 80%
  of the base's die. Its floorplan is derived from the base's routed layout
  (``make region-census``). It has spare cells and their census (``make
  compact-spare-census``), the floorplan check reading each level's outline
  and starting utilization, and a closing ECO on its own sign-off
  parasitics.
- The metal revision with its RTL, testbench and model patches, its
  directed case and expected outputs (``make a1-cases``), and the patched
  bench failing on the released RTL on exactly the changed pixels (in CI).
  Its netlist points are found by random simulation, which the stage runs
  again before it changes anything, and are proved by the sign-off's
  equivalence check. Its ECO stage holds the upper layers, and it has the
  layer comparison with its self-test, the tap bounds and the ECO report.
- The UHD level at four lanes with 1024-deep macros, its patches, bench,
  function checks and fetch proof, its floorplan and outline, its closure
  under its die area goal with a closing ECO, and its release (runs 29 to
  37). Its power recovery against a goal of 78.0 mW (70.9 mW in release
  1.6, 74.3 mW in run 43): clock
  gates on its low-load register groups, unissued hit-map reads that the
  merge discards with the merge checks in every RTL simulation, and the
  SRAM lead set by two trim cells chosen by query (runs 38 to 40). Its placed figure before repair is no longer set by buffer chains
  (run 33, design review V1).
- The UHD level's scan chains ending on flip-flops of at most seven
  loads, so that its timing models meet the model check (run 43).
- Stepping B0, its patches, bench and model, its functional ECO, its
  closing ECO and its sign-off (runs 41 to 43).
- The hand-off views of all seven levels (``make handoff``). The ECO
  revision's are under ``build/occ/eco/handoff``, the grade's under
  ``build/occ_135/handoff``, the derivative's under
  ``build/occ_compact/closing/handoff`` and the metal revision's under
  ``build/occ_compact_a1/metal/handoff``, and the UHD level's under
  ``build/occ_uhd/closing/handoff`` and stepping B0's under
  ``build/occ_uhd_b0/closing_eco/handoff``. Each timing model is compared
  with flat timing within 5 ps, with its inputs in the model writer's
  context (``make model-check``).
- The reports of the routed blocks (``make reports``).
- The whole sign-off runs of the 1080p part's five levels in run 42 and
  of the UHD level and stepping B0 in run 43.
- The project's own checks on every revision. These are the floorplan and
  scan targets, with the grade's macro places against the base's and the
  derivative's pins clear of the hit-map banks, scan shift through all
  eight chains, the four-state reset check, the hold-buffer share, the scan
  enable and test mode transitions, the clock tree report, the grade's
  clock gate enables at both corners, and the spare-cell census of the
  derivative and of the metal revision with its used spares.
- The kit's extra DRC rules on each released GDS, on run 42's base, ECO
  revision and derivative and on run 43's UHD level, below.

Extra DRC rules
~~~~~~~~~~~~~~~

The whole runs leave the kit's extra DRC rules out, as a release of over
10,000 cells does. They ran once on each revision's GDS with ``signoff run
signoff/occ_drc.toml --only drc`` and the layout folder below (the base's
without one), and none found a marker. The grade's GDS changed in release
1.3 (run 23), and the rules ran again on its new GDS. The runs from
release 1.3 on report 862 rules.

==================  =======  ======  ==================================  ========
revision            release  record  ``-D layout=``                      time
==================  =======  ======  ==================================  ========
base                1.0      run 11  (none)                              3,579 s
ECO revision        1.0      run 11  ``build/occ/eco``                   3,709 s
135 MHz grade       1.1      run 14  ``build/occ_135``                   3,426 s
135 MHz grade       1.2      run 19  not recorded                        3,115 s
135 MHz grade       1.3      run 24  ``build/occ_135``                   1,835 s
compact derivative  1.3      run 24  ``build/occ_compact/closing``       2,324 s
metal revision      1.4      run 28  ``build/occ_compact_a1/metal``      1,284 s
UHD level           --       run 31  signoff/occ_uhd_drc.toml            2,642 s
UHD level           1.5      run 36  signoff/occ_uhd_drc.toml            2,582 s
UHD level           1.6      run 39  signoff/occ_uhd_drc.toml            6,076 s
base                --       run 42  (none)                              2,986 s
compact derivative  --       run 42  ``build/occ_compact/closing``       2,891 s
ECO revision        --       run 42  ``build/occ/eco``                   3,497 s
UHD level           --       run 43  signoff/occ_uhd_drc.toml            6,232 s
==================  =======  ======  ==================================  ========

The UHD level's runs use its own configuration (signoff/occ_uhd_drc.toml,
its 1024-deep macros). The first ran on the GDS of runs 30 to 32, outside
any release. The second ran on run 36's GDS (the closing ECO's, stamp-free
md5 a322d12fac58129c3b3ce40a3a8a42be), which release 1.5 rebuilt with
the same checksum, so it stands for the released GDS. The third ran on
run 39's GDS (stamp-free md5 bd2c5c96428c73bc2805cc0f03886224), with
862 rules and no marker, while other runs shared the machine (hence its
time), and release 1.6 rebuilt that GDS with the same checksum.

On run 42's GDS the rules ran on the base and the derivative (862 rules,
no marker, side by side with a clean-clone CI) and on the ECO revision
(862 rules, no marker, beside run 43's sign-offs), and on run 43's UHD
level GDS (stamp-free md5 467d40e951eb1b431f0f0a37f943a0e4; 862 rules, no
marker, beside other runs, hence its time). They have not run on the
grade's or the metal revision's run 42 GDS, or on run 43's stepping B0
GDS.

Open
----

- Run 42's and run 43's levels are not released. Release 1.7, one
  clean-clone ``make signoff SIGNOFF_FLAGS=--release`` of all seven with
  the record check against their rows, has not been run.
- The UHD level draws 74.3 mW against its goal of 78.0 mW, 3.4 mW more
  than in release 1.6, with its clock trees at 17.7 mW against 14.4 mW;
  the flow leaves the trees' buffer choice to the tree synthesis.
- The fast-corner SRAM lead is 0.309 ns in the base and the ECO revision
  and 0.283 ns in the derivative and the metal revision, under the plan's
  aim of 0.31 ns for the SRAM input hold (design review, K9). The
  sign-off's hold and setup pass at every corner with them.
- The register skew is 0.222 ns in the derivative and the metal revision
  and 0.206 ns in stepping B0, over the clock tree's aim of 0.2 ns, which
  no limit holds. The base (0.171 ns), the ECO revision (0.176 ns), the
  grade (0.126 ns) and the UHD level (0.147 ns) meet it.
- The UHD level's fast-corner hold is +0.021 ns and stepping B0's
  +0.023 ns on top of the 0.06 ns of hold uncertainty, down from +0.042
  and +0.045 ns in run 42.
- Two UHD-sized sign-offs side by side ran the machine out of memory when
  a DRC run or CI ran beside them (run 43); ``make signoff
  SIGNOFF_JOBS=2`` should run alone.
- One mutant survives the sign-off command's mutant check, which passes its
  bars. It is proved harmless by the handshake proof (testbench notes,
  section Mutants), which the sign-off check does not read.
- The UHD level's second surviving mutant, the classifier's hit-word
  fetch address loaded on every cycle but the fetch's, issues the same
  reads as the RTL in every reachable state, which ``make
  uhd-formal-fetch`` proves (testbench notes, section Mutants). Its RTL
  check leaves 857 of 27,540 compare points to random simulation (run 43;
  stepping B0's 856 of 28,116).
- Since the UHD level's power patch the mutant check's draw holds a third
  survivor, mutant 109: ``frame_start`` stuck at 0 in the logic of the
  backward projector's ``clear_req``. Read from the RTL it changes the
  design only if a frame pair starts while that projector is in ``CLEAR``,
  and both projectors stand in ``IDLE`` from a frame's end to the next
  start. A k-induction proof (``make uhd-formal-idle``, in CI) shows the
  mutant's clear request equal to the design's in every reachable state;
  it models the checker's done-row count by a register of its own,
  matched to the output buffer's by reading (design review, M1).
- The UHD level's checkers' two upconverters stay ungated (7.8 mW of
  registers), so that the hit-word fetch proof stays single-clock; the
  ``hclk`` groups, the upconverters' launch and row setup and the hit-map
  clear counters stay ungated too (specification, Power recovery of the
  UHD level).
- The sign-off's RTL check leaves 425 of the grade's, 424 of the
  derivative's and 427 of the metal revision's 21,322 compare points (the
  backward checker's upconverter) to random simulation (run 42). The
  equivalence checker proves the grade's and the derivative's
  placed netlists equal to their RTL in full (in CI). The routed netlists
  are compared by the sign-off's equivalence check only, since the
  equivalence checker's layout job ends inconclusive on them (run 27).
- The logic that holds back the grade's unused hit-map reads drives only
  the macros' enables, which the scan chains can't observe, like every
  macro input's logic in the design. A stuck-at fault there passes
  production test (design review, P12).
- The router's estimate reads some of the derivative's nets far under
  their extraction, so the derivative needs its closing ECO on sign-off
  parasitics and its enables a chain of repeaters placed by script. The
  UHD level needs the same, and its gate copies' scan enables too (runs 34
  and 36), and stepping B0 a closing ECO of its own (run 43). The
  cause is the platform's Metal5 capacitance, a lone wire's 0.086 fF/um
  against 0.175 on average and 0.26 in full channels (run 25). The flow
  keeps the platform's values, and no released layout changed.
- The derivative's north channel carries its Metal5 at 70% of the tracks
  at its busiest cut and its north field corridor its Metal4 at 63%, above
  the base's 43%. It routed clean, with 361 global-route edges at or over
  their adjusted capacity. One hole of 3 rows at the core's east edge
  above the south-east field bank is beyond the spare clusters' derived
  reach (212.76 um against 204.53 um), where a metal-only change has no
  cluster in reach.
- The metal revision rerouted two neighbouring nets (``_02470_``,
  ``_02570_``) to open pin access to the spares. Every other net not
  beside a routed pin was held. Its changed net nearest to the transition
  limit is lane 1's old class bit 0 at 0.504 ns (0.142 ns before), a
  ``nand3_1`` that now reaches the AND-OR in cluster 25. No drawn mutant
  fell on the new class term. The directed case and the released-RTL run
  show that the term is needed.
- The opposite checker reads a field word that the bank's read register
  still holds in about two thirds of its reads, and the upconverters and
  the classifier read the same words on every pixel line (run 15). Both
  are used reads and were left alone.
- The rows at both east-west macro edges of the base, the ECO revision and
  the grade end on rails that the grid feeds from one side. The
  derivative's grid feeds every rail end from both sides.
- The kit's extraction rules are nominal only, so the hand-off SPEF is one
  nominal file and the reports read it at every corner.
- The power netlists have not been through LVS.
- Layout results change with the thread count, and flow/config.mk pins 8.
- This block has one level, so flat timing across a hierarchy does not
  apply.
