Run 27: the compact derivative's metal revision
===============================================

The metal revision ``occ_compact_a1`` changes the class rule (a pixel
whose checks both fail is unreliable) on release 1.3's routed database of
``occ_compact`` with spare cells, in metal and via layers only. It was
built by ``make signoff-a1`` on commit 2efe1ff, signed off whole, and its
own checks run. The ECO stage's dont_touch was restored after that run
(below), which leaves its DEF and GDS as they were.

Function
--------

The RTL patch (eco/occ_compact_a1_rtl.patch) sets both class bits in C6
when ``fwd_ok`` and ``bwd_ok`` are both low. The testbench and model
patches were written from the specification's table, and the patched
model writes ``NAME.a1.expected.hex`` into tests/cases/ (``make
a1-cases``) with the directed case ``double_fail``. The patched bench
counts the pixels that the new rule moves:

====================  ===============  =====================================
run                   changed pixels   of them
====================  ===============  =====================================
``double_fail``       1,855            474 and 453 from class 1 (lane 0,
                                       1), 454 and 474 from class 2
``case`` (all five)   2,672            object 704, extreme 113, double_fail
                                       1,855
``workload``          628              27 and 40 from class 1, 256 and 305
                                       from class 2
====================  ===============  =====================================

On the released RTL (``make a1-bench-released``, in CI) the patched bench
fails in both runs on exactly those pixels and nothing else. The
sign-off's function checks on the patched design pass: 11 bench runs,
coverage 99.73% of lines and 99.29% of branches, and 29 of 30 drawn
mutants caught, the survivor being the handshake receiver's ``take``
without ``!ack``, which only the handshake proof catches (as in every
revision). No drawn mutant fell on the new term; removing it is what the
released-RTL run shows.

Points and spares
-----------------

Random simulation of the four class registers' input cones (4,000
vectors on the round-trip results, thresholds and hit counts) named one
net per check result and lane: ``_02685_`` and ``_02830_`` carry ``not
fwd_ok`` (``o21ai_1``), ``_02588_`` and ``_02810_`` carry ``bwd_ok``
(``nor2_1``). The sign-off's equivalence check of the changed layout
against the patched RTL's netlist proves them (``PASS equiv 6 of 6``).

Both lanes' checks and lane 1's class registers sit beside cluster 24;
lane 0's class registers stand 220 um east beside cluster 25, reached by
the old class bits on Metal5. Lane 1 uses cluster 24's inverter, NOR,
AND-OR and multiplexer; lane 0 uses cluster 24's other inverter, NAND
and ``sg13g2_buf_8`` (the 180 um to cluster 25), and cluster 25's
inverter, AND-OR and multiplexer. Ten spares in all, no flip-flop. The
tap bounds (``make a1-tap-bounds``, 1.5 times the router's 0.176 fF/um):

======================  =========  ==========  ========  ==============
net (driver)            now        bound       added     transition
                                                         before / after
======================  =========  ==========  ========  ==============
``_02685_`` (o21ai_1)   7.4 fF     166 um      +20 um    0.250 / 0.343
``_02588_`` (nor2_1)    2.4 fF     225 um      +18 um    0.151 / 0.231
``_02830_`` (o21ai_1)   10.0 fF    156 um      +23 um    0.286 / 0.384
``_02810_`` (nor2_1)    2.5 fF     225 um      +20 um    0.153 / 0.236
``_02752_`` (nand3_1)   41.3 fF    64 um       +47 um    0.630 / 0.747
``_02754_`` (nand2_2)   24.0 fF    540 um      +12 um    0.183 / 0.195
``_02836_`` (a21o_1)    6.8 fF     450 um      -18 um    0.201 / 0.070
``_02838_`` (mux2_1)    9.7 fF     439 um      +12 um    0.163 / 0.121
======================  =========  ==========  ========  ==============

Transitions are at the slow corner on each layout's sign-off extraction.
``_02752_`` comes nearest the limit: its ``nand3_1`` already drove 226 um
of Metal5 to the register, and the branch to cluster 25's AND-OR joins
the kept wire where it comes down at the register, 47 um past the spare.

Routing the change
------------------

Each try was a build of the ECO stage in its own folder (about ten
seconds), judged by its DEF net by net and by the layer comparison:

=====  ======================================  ================================
try    route                                   layers changed
=====  ======================================  ================================
1      every touched net held to Metal2 and    Metal1-5, Via1-4: nets above
       Metal3, one incremental route           Metal3 routed anew, their
                                               Metal5 and Metal4 wires removed
2      nets above Metal3 left free             Metal1-5, Via1-4: new via stacks
                                               from Metal5 over lane 0's
                                               spares, trunks trimmed, Metal4
                                               moved on lane 1 (sign-off
                                               frozen check: Via3, Metal4,
                                               Via4, Metal5 failed)
3      upper wires held as special wiring of   none: DRT-0073, no access to
       their own nets                          the nets' remaining pins
4      split route: nets above Metal3 taken    Metal1-3, Via1-2
       out with their shapes as blockages,
       branches to a vertex of the kept wire,
       other nets fixed but those beside the
       pins
=====  ======================================  ================================

In try 4, with every other net fixed, three spare pins had no access
(DRT-0073), so nets with Metal1 or Metal2 within 2 um of a pin being
routed (75 of them) stay free to make way; three moved, on Metal2 only
(``_02803_``, ``u_fwd_checker.c4_vec[4]``, ``u_bwd_checker.res_error[11]``).
Lane 1's old class bits are taken at the driver's end, so their wires to
the registers (one of them on Metal4) stay and the spares drive them.
The merged layout has no rule violation, wiring fault or antenna
violation by the router's check.

ECO report (``make a1-eco-report``)::

    cells
      added    0
      removed  0
      resized  0
      moved    0
    spares used: 10
    nets made: 10
    nets with a pin cut: 8  _02752_ _02754_ _02836_ _02838_ spare_24_high spare_24_low spare_25_high spare_25_low
    nets rerouted: 15
    changed layers: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing
    changed paths (setup and transition slow, hold fast, ns)      before                     after
      endpoint u_classifier.pix_data[0]$_DFF_P_/D       setup 2.500 hold 0.364     setup 2.137 hold 0.445
      endpoint u_classifier.pix_data[1]$_DFF_P_/D       setup 2.887 hold 0.306     setup 2.658 hold 0.381
      endpoint u_classifier.pix_data[8]$_DFF_P_/D       setup 3.001 hold 0.301     setup 2.826 hold 0.335
      endpoint u_classifier.pix_data[9]$_DFF_P_/D       setup 2.960 hold 0.291     setup 2.723 hold 0.354
    metal eco report: PASS cells added, removed, resized and moved 0, 0, 0, 0

Layer comparison with release 1.3's GDS (34 layers)::

    layer compare: PASS 5 layers differ, allowed: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing

.. image:: r27_metal_change.png
   :width: 640
   :alt: the change's window, x 1,095 to 1,375 um, y 560 to 670 um, touched nets highlighted

The picture shows the change's window with every touched net
highlighted, their kept upper wires included (``make a1-picture``).

Sign-off
--------

``signoff run signoff/occ_compact_a1.toml``: 31 checks passed, the record
failed only for want of the level's rows, which runs/signoff.csv now has
from this run. The frozen check passed on ports, pins, pin order,
outline, clock tree, base layers and every layer from Via3 to TopMetal2.

=============================  ======================  ======================
figure                         derivative, run 22      metal revision, run 27
=============================  ======================  ======================
setup, function                +1.034 ns               +1.034 ns
hold, fast / slow              +0.075 / +0.157 ns      +0.075 / +0.157 ns
worst transition (0.8 ns)      0.687 ns                0.687 ns
``scan_en``, ``test_mode``     0.670, 0.047 ns         0.670, 0.047 ns
workload power, typical        59.61 mW                59.61 mW
changed layers                 --                      Metal1-3, Via1-2
spares used                    none                    10 in clusters 24, 25
model check, slow/typ/fast     2.2/1.5/1.2 ps          2.2/1.5/1.2 ps
=============================  ======================  ======================

The project's own checks passed: routed floorplan check, scan shift
through all eight chains, the four-state reset simulation on both
netlists, hold-buffer share 0.53%, ``scan_en`` and ``test_mode``
transitions, the clock tree report, the model check, the layer comparison
and its self-test, the tap bounds and their self-test. The spare census
first failed on every spare's dont_touch, which the DEF that the stage
reads back does not carry; the stage now lists the derivative's kept
instances and nets and marks them again, and the census passed (56
clusters, 1 expected hole, 10 spares used).

Not checked here: the kit's extra DRC rules (release record), and the
equivalence checker's layout job (tools/), which ended INCONCLUSIVE
(no-reset) on this
revision's routed netlist and on release 1.3's derivative alike, where it
proves the placed netlists in CI.
