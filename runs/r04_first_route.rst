Run 04: first clock tree, route and whole sign-off
==================================================

The flow after placement was taken through the clock tree, global and
detailed routing, antenna repair, fill and GDS, and the sign-off command ran
once, whole, on the result. The tree was the working tree between commits
6f02e12 and the flow commit that followed; its layout settings are those
committed there, except for the three later fixes named below.

Clock tree
----------

- ``clk``: 5,949 sinks, 1,360 buffers, at most eight sinks a leaf;
  ``hclk``: 325 sinks, 61 buffers. Register arrivals at the slow corner
  2.835 to 2.903 ns.
- The eight SRAMs' clock pins are on their own branch, 0.83 ns ahead at the
  slow corner (0.35 ns at the fast one). With ideal clocks the SRAM input
  hold missed by 0.51 ns (slow) and 0.21 ns (fast); fast-corner delays are
  about 0.44 of slow ones, so a hold margin of 0.1 ns at both corners needs
  about 0.7 ns or more at slow.

===========================  ==========  ===================
figure                       stock tree  0.8 ns SRAM branch
===========================  ==========  ===================
SRAM read setup, slow        +1.146 ns   +1.835 ns
SRAM write setup, slow       +2.89 ns    +3.63 ns
hold buffers after the tree  178         116
===========================  ==========  ===================

Routing
-------

Global route ended with no overflow against real tracks (41 tracks over the
adjusted capacity on 35 edges at the field banks' pin corners); detailed
routing went from 398 violations in the first pass to 0. 125 antenna
violations were cured during routing (123 jumpers, 9 diodes), and
``check_antennas`` found none. 2.90 m of wire, 368,952 vias. Hold buffers:
407 cells, 3,079 um2, 0.38% of cell area.

Sign-off verdict
----------------

``SIGNOFF FAIL``. Passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, routing,
antenna, power (60.95 mW), drc (no marker, with the extra rules, in 2.2
hours), lvs, corners, parasitics, clocks, sdc, constrained, exceptions,
goals. Failed:

::

  grid        connected/VSS: 205 pins and shapes are cut off: FILLER_359_4144/VSS ... and 200 more
  ir          error: VSS is not in one piece
  slack       hold_slack_shift_fast_1p32V_m40C_ns -0.019618 (rst_n to the reset synchronizer, removal)
  electrical  3 scan-enable pins over 1.2 ns (worst 1.297 ns); scan_in[3] drives its first flop directly
  record      runs/signoff.csv has no row

Timing with extracted parasitics, function mode: setup +1.313 ns at the
slow corner, hold +0.015 ns at the fast corner.

Causes and fixes
----------------

- The row just under the keep-out was kept whole, and its top VSS rail,
  which would end 0.34 um under the keep-out's Metal1 obstruction, was never
  drawn. Rows within 1 um of the keep-out are now cut at its west edge too.
- The function SDC gives the reset synchronizer's removal no hold check and
  holds ``scan_en`` constant, so the repairs saw neither the test-mode
  removal nor the scan-enable slews. After the tree the repairs now run with
  ``scan_en`` and ``test_mode`` free, a delay cell stands before the
  synchronizer's reset pins, and every scan input gets a buffer that the
  repairs keep.

With these fixes a rebuilt layout passed slack (63 of 63), electrical,
clocks, antenna, placement and macros (setup +1.225 ns, hold +0.072 ns);
run 05 is the whole run on the committed flow.
