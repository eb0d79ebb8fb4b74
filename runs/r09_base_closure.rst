Run 09: base closure, signed off
================================

``make signoff SIGNOFF_FLAGS=--record`` on commit 8113a8a rebuilt the
base from synthesis to GDS with the SRAM branch's trim buffer at
``sg13g2_buf_4`` (run 08 had ``sg13g2_buf_8``), wrote the feed points, the
hand-off views and the reports, and ran the whole sign-off and the
project's own checks. The final DEF equals the trial build's byte for
byte. This commit's ``make signoff`` rebuilds this base exactly, and it is
the start of the ECO revision (run 10).

::

  PASS  electrical   28 of 28 items passed, 171 s
  PASS  slack        63 of 63 items passed, 187 s
  PASS  clocks       24 of 24 items passed, 360 s
  PASS  lvs          11 of 11 items passed, 1340 s
  PASS  ir           2 of 2 items passed, 1378 s
  PASS  drc          3 of 3 items passed, 1511 s
  PASS  routing      6 of 6 items passed, 1845 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS occ: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks passed: the floorplan check on the placed design
(15 of 15) and on the routed one (14 of 14), the scan shift through all
eight chains, the four-state reset check on both netlists, the hold-buffer
share (0.29%), the scan enable and test mode transitions, and the clock
tree report on the routed block.

Against run 06
--------------

Sign-off figures, except where a line names the clock tree report
(``make clock-report-final``, late arrivals with the 5% derate, the
sign-off parasitics):

=========================================  =================  =================
figure                                     run 06             run 09
=========================================  =================  =================
levels to the ``clk`` registers (report)   29 to 32           11
``clk`` latency, sign-off mean, slow       3.42 ns            1.86 ns
``clk`` latency, sign-off mean, fast       1.44 ns            0.76 ns
``clk`` latency spread, slow (report)      3.55 to 3.78 ns    1.88 to 2.10 ns
register skew, sign-off                    0.185 ns           0.212 ns
SRAM lead, slow / fast (report)            0.87 / 0.37 ns     0.88 / 0.34 ns
port skew                                  0.102 ns           0.112 ns
clock power (typical, workload)            15.2 mW            12.0 mW
power (typical, workload)                  61.95 mW           58.84 mW
setup, function, slow                      +1.099 ns          +0.972 ns
setup, shift and capture, slow             +25.4 ns           +26.1 ns
hold, every mode, fast                     +0.084 ns          +0.079 ns
hold, every mode, slow                     +0.249 ns          +0.228 ns
worst transition (limit 1.2 ns)            1.03 ns            1.165 ns
``scan_en`` worst transition, slow         not measured       0.722 ns
``test_mode`` worst transition, slow       not measured       0.044 ns
hold buffers                               0.51%              0.29%
static IR drop, worst rail                 0.066% (0.79 mV)   0.091% (1.10 mV)
decap                                      none               71,048 cells, 2.44 nF
DRC, LVS                                   0, clean           0, clean
Liberty, standard cells                    0.1.3 (platform)   0.1.4 (kit)
=========================================  =================  =================

Setup fell by 0.13 ns. Part of it is the Liberty: run 08's tree read
+1.084 ns with the kit's release. The worst path is still the checkers'
target and bank stage. Hold at the fast corner is the scan input path into
``u_bwd_checker.u_upconv.rd_addr[6]`` (SCD), as before. The worst
transition, 1.165 ns at ``_34076_/B``, stays under the base's 1.2 ns and is
the ECO's to mend.

The register skew misses the aim of 0.2 ns by 12 ps. The latest registers
are the backward field bank 0's read registers, held at the macro's pins
(2.10 ns at the slow corner in the report), beside the corridor's most
crowded corner, and the earliest are those near the clock port
(1.88 ns). The tree builder's spread was 61 ps with placement wires; the
rest came with routing, and in the upper levels: the clock reaches the
leaf buffers of those read registers at 1.84 ns, against 1.70 ns at the
leaf buffers near the port, while their leaf nets (7 to 9 registers, 100
to 130 um of wire) are ordinary. The branches toward the west end of the
centre band come out slower routed than the tree builder estimated them.
It was not mended, because the tree is frozen for the ECO from here on and
a new base would have to be signed off again. No limit of the requirements or the lock covers
register skew; the sign-off's port skew check (at most 0.5 ns) passes with
0.112 ns.

Congestion
----------

The global route's first pass used 22.3% of the tracks, with 49 tracks over
the adjusted capacity on 4 horizontal and 4 vertical edges at worst (run
06: 43 tracks on 33 edges). After the repairs 37 edges remain over it, by
one to three tracks. They lie where they lay in run 06: at the east end of
the west field banks (x = 792 to 813 um), along both edges of the centre
band (y = 540 to 605 um and 1,008 to 1,037 um), where both field banks'
read and write pins meet the corridor. Every such edge has free real
tracks, since the adjustment keeps 65% of Metal2 and 50% of Metal3 off, and
detailed routing ended with no violation. The picture
(r09_congestion.png) outlines the edges over the routed layout.

.. image:: r09_congestion.png
   :width: 600
   :alt: congestion markers over the routed layout
