Run 26: the derivative's power against the ECO revision's
=========================================================

The compact derivative draws 59.61 mW at the typical corner with the
workload (run 22) and the ECO revision 58.85 mW, and the derivative has
3.7% more placed cell area. The design review (A3) asked for the 0.76 mW
to be split. We ran the project's power breakdown
(scripts/power_breakdown.tcl and .py, as in run 15) on both released
layouts of release 1.3:

::

  make power-breakdown BREAKDOWN_DB=build/occ_compact/closing/final.odb \
    BREAKDOWN_SIGNOFF=build/signoff/occ_compact BREAKDOWN_SDC=constraints/occ_compact_func.sdc \
    BREAKDOWN_REPORT=build/r5/compact.txt
  make power-breakdown BREAKDOWN_DB=RELEASE/build/occ/eco/final.odb \
    BREAKDOWN_SIGNOFF=RELEASE/build/signoff/occ_eco BREAKDOWN_SDC=constraints/occ_eco_func.sdc \
    BREAKDOWN_REPORT=build/r5/eco.txt

RELEASE is the release 1.3 clone, and the ECO revision's sign-off is
that of run 24. The derivative's sign-off is that of run 22, whose closed
layout has release 1.3's DEF sum (594231f2...) and whose figures equal
the release clone's to the last digit.

Corner and activity
-------------------

The breakdown takes each instance's power from the sign-off's power
check, which is the typical corner (typical Liberty and the typical SPEF)
with the workload's activity from the sign-off's own simulation, the same
as the 59.6 and 58.8 mW. Its router session times the layout at the slow
corner on the slow SPEF, and that is used only to find the clock network
(cells reached from ``clk`` and ``hclk``) and each cell's slack. The
groups add up to the sign-off's totals to the microwatt (59.610 and
58.848 mW), which the script checks. Against the sign-off's own group
figures, 0.016 mW moves from clock to logic in both layouts: the four
SRAM clock branch delay cells (``sram_clock_delay0`` to ``3``,
``dlygate4sd1_1``), which the sign-off counts in its clock figure and
the breakdown's walk, which follows buffers, inverters and clock gates
only, puts in logic.

By group
--------

=============  =====================  =====================  ===========
group          ECO revision, mW       derivative, mW         difference
=============  =====================  =====================  ===========
clock network  11.989 (1,049 cells)   12.088 (1,281 cells)   +0.099
registers      27.381 (6,262)         27.671 (6,318)         +0.290
logic          3.471                  3.844                  +0.373
macros         16.008                 16.008                 0.000
total          58.848                 59.610                 +0.762
=============  =====================  =====================  ===========

"Logic" is the script's combinational group, with fill, decap and tap
cells in it (118,488 of them in the ECO revision, 79,761 in the
derivative). The rows below split the difference further. They were
counted from the same instance and cell tables and from the sign-off's
typical SPEFs, outside the breakdown script.

=====================================  ==========
part of the difference                 mW
=====================================  ==========
56 spare flops (``sdfrbpq_1``)         +0.285
logic gates, switching                 +0.299
logic gates, internal                  +0.103
clock network                          +0.099
the 6,262 functional registers         +0.005
fill, decap and taps (leakage)         -0.029
other spare cells (tied off)           0.000
total                                  +0.762
=====================================  ==========

By unit, the registers differ by at most 0.012 mW (``u_fwd_field.u_bank0``)
and add up to 27.385 mW against 27.379 mW, and every SRAM bank draws the
same. No unit carries the difference.

Cause
-----

Two things make the 0.76 mW. The spare clusters' flops draw 5.1 uW each
(0.285 mW), almost all clock-pin power, since each sits on a leaf of the
register tree and never loads. Most of the rest is wire. The
derivative's wires are 4.3% longer (3.083 against 2.956 m) but carry
13.9% more capacitance at the typical corner (516.7 against 453.5 pF),
0.168 against 0.153 fF per micron. More of them run on Metal5 (915
against 800 mm), and its rows are fuller, where coupling to neighbours
at minimum spacing gives a wire up to three times the capacitance of a
lone one (run 25). Nets driven by
logic gates carry 394.1 pF against 341.3 pF (+15.5%), which is the
0.30 mW of extra switching, and those driven by registers 101.6 against
93.4 pF. The clock network has 232 more cells, smaller ones (600
``buf_2`` at level 10, where the ECO revision has 715 ``buf_4`` leaves at
level 11): its switching rises by 0.27 mW and its internal power falls by
0.17 mW. Fewer decap cells leak 0.03 mW less.

Not checked: the activity of the spare flops' clock pins was taken as
the sign-off computed it, and the extra logic internal power (0.10 mW)
was not divided between the 85 added gates and slower input slews.
