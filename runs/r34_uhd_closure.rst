Runs 34 to 36: closure of the UHD level under its die area goal
===============================================================

With the die area goal in the level's limits (5,660,000 to 5,760,000 um2)
and the synthesis buffers removed at the floorplan (run 33), the level was
rebuilt on its fixed outline and signed off whole three times, each
layout after the fixes that the one before it called for. Each whole run
is ``make signoff-uhd``: the layout, the whole ``signoff run
signoff/occ_uhd.toml`` and the project's own checks. Between them, single
checks ran as ``signoff run ... --only slack,electrical`` with an output
folder of their own, and the clock tree report at the tree stage (``make
uhd-clock-report``) and on those runs' parasitics.

Run 34
------

The first layout with the synthesis buffers removed, before the
scan-enable repeaters of commit 856ade7, failed the electrical check on
one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst sram_clock_gate3/SCE 0.8011 ns (at most 0.8)

The scan enables of the two hit-map gate copies in the south row came from
one ``buf_16`` over 3,252 um of wire, which the router's estimate kept
under the repair's aim. The copies' enables already had repeaters every
300 um from their drivers (flow/post_cts.tcl); their scan enables now get
the same (``SRAM_GATE_ENABLE_PINS = GATE SCE``, 21 repeaters), and the
released levels keep enables alone. The whole run on that layout
(commit 856ade7) then gave::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 3.3887e+06, recorded as 3.6672e+06 (within 7.33e+04)
    SIGNOFF FAIL occ_uhd (not signed off): 31 passed; failed: record; not applicable: levels, faults

The record held run 30's figures, and the wire is 7.6% shorter (run 33).
Every own check passed, but the clock tree report read the SRAM lead at
1.201 ns slow and 0.501 ns fast, outside the window of 0.80 to 0.90 ns at
the slow corner that the read paths are designed for. The register tree
had come out 0.35 ns later (2.33 ns at the tree stage, 15 levels, against
1.97 ns and 14), while the SRAM branch kept its delay. Why the tree grew
with the new placement was not traced. The branch's trim was set again
at the tree stage:

==================================  ==============  ==========  ==========
trim (tree-stage figures)           register tree   lead slow   lead fast
==================================  ==============  ==========  ==========
run 30's (``buf_4``, ``buf_1``      2.326 ns        1.181 ns    0.480 ns
ahead of the register tree)
``buf_4``                           2.225 ns        1.077 ns    0.437 ns
``dlygate4sd1_1``                   2.219 ns        0.897 ns    0.364 ns
``buf_1`` ahead, ``dlygate4sd2_1``  2.321 ns        0.916 ns    0.366 ns
``dlygate4sd2_1``                   2.219 ns        0.812 ns    0.323 ns
==================================  ==============  ==========  ==========

The last was taken (commit c004f3f): 0.825 ns slow and 0.341 ns fast
routed.

Run 35
------

The whole run on that layout (commit c004f3f) gave ``SIGNOFF PASS
occ_uhd: 32 passed`` (setup +0.638 ns, hold +0.065 ns), but the model
check failed at the slow corner::

    FAIL model check slow_1p08V_125C: scan_out[2] max clock-to-output (clk) rise: model 4.2303 ns, flat 4.2249 ns, 0.0054 ns apart

All eight scan outputs were driven from 330 to 760 um away from their
pins, where every other output has its port buffer within a few rows. With
synthesis's buffers removed at the floorplan, each scan output was tied
straight to a tie cell; placement buffers no tied port, so the scan
stitch found no port buffer to move to the chain's end and tied the port
to the last flop's net. Repair then drove the long wire to the pin from a
small inverter, and the timing model, which takes the port's wire as a
lumped load, reads that stage 5.4 ps later than flat timing. The stitch
now puts a port buffer of the ports' own kind beside such a pin
(flow/scan_stitch.tcl); in the released levels every scan output has one
already, and their layouts are unchanged (the base's final DEF kept its
checksum).

Run 36
------

The port buffers moved both trees again. The ``dlygate4sd1_1`` trim read
0.855 and 0.349 ns at the tree stage and 0.901 and 0.387 ns routed, 1 ps
over the window. The ``dlygate4sd2_1`` trim read 0.768 and 0.307 ns at
the tree stage and 0.815 and 0.346 ns routed, but one hit-map macro input
failed the electrical check::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fwd_hitmap.u_bank1.u_macro/B_DIN[4] 0.6523 ns (at most 0.5952)

A ``buf_1`` from the global route's timing repair drove 303 um of wire to
the pin. As in the compact derivative, no repair margin before routing
covers such a net, so the level's layout is now a closing ECO on its own
sign-off parasitics (``make uhd-closing``, flow/eco.tcl, into
``build/occ_uhd/closing``), with the derivative's margins::

    ECO resize: rebuffer19393 sg13g2_buf_1 to sg13g2_buf_2, 0.652 ns before
    ECO transition: 1 drivers resized, 0 buffers added, 0 nets left within the margin
    ECO hold: 0 delay cells added
    ECO routing: 2 nets changed, 2 of them had wires

The whole run on the closing ECO's layout (commit c80129a):

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS occ_uhd: 32 passed; not applicable: levels, faults

The record rows were written from run 35's figures with the quick runs'
slack before this run, and every figure lies within 2% of them. The die
area goal is met at 5,757,309 um2, the sign-off reads a utilization of
57.41% (the floorplan check's starting utilization is 54.00%), and the
workload takes 2,775,830 cycles (goal 3.2M).

.. image:: r36_uhd_layout.png
   :width: 600
   :alt: routed UHD layout of run 36

The routed layout before the closing ECO, whose one resized driver does
not show at this scale, and its global route's congestion (2 markers):

.. image:: r36_uhd_congestion.png
   :width: 600
   :alt: congestion of the UHD layout of run 36

===================================  ==============  ==============  ==============
figure                               run 32          run 34          run 36
===================================  ==============  ==============  ==============
setup, slow, function                +0.627 ns       +0.723 ns       +0.696 ns
hold, fast / slow                    +0.074 / 0.281  +0.024 / 0.207  +0.052 / 0.258
worst transition (hand-off SPEF)     0.712 ns        --              0.615 ns
register skew, slow (clock report)   0.120 ns        --              0.176 ns
register tree, slow / fast           1.95-2.07 /     2.34 / 1.01 ns  2.24 / 0.96 ns
                                     0.86-0.92 ns
                                     (range)
SRAM lead, slow / fast               0.868 / 0.400   1.201 / 0.501   0.815 / 0.346
power, typical, UHD workload         88.96 mW        88.30 mW        86.72 mW
static drop                          0.033%          0.038%          0.039%
standard-cell area                   1,124,164 um2   1,118,362 um2   1,118,080 um2
signal wire                          3.667 m         3.389 m         3.369 m
hold-buffer share                    0.20%           0.14%           0.41%
model check, slow / typ / fast       2.9 ps (worst)  3.6/2.5/1.7 ps  2.9/2.5/1.8 ps
===================================  ==============  ==============  ==============

The project's own checks passed on run 36's layout: the floorplan check
placed (13 of 13) and routed (12 of 12, with the outline fixed and the
die area in the goal), scan shift through all eight chains (seven of
1,138 or 1,139 ``clk`` flip-flops and 333 on ``hclk``), the four-state
reset check on the synthesis and final netlists, hold-buffer share 0.41%,
``scan_en`` at 0.507 ns and ``test_mode`` at 0.041 ns at the slow corner,
the clock tree report (above) and the model check within 5 ps at all
three corners.

Not run here: the kit's extra DRC rules, which run on the released GDS
(release notes, Extra DRC rules), and a rebuild from a clean clone, which
release 1.5 is (run 37).
