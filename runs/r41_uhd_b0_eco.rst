Run 41: stepping B0 of the UHD part, by a functional ECO
========================================================

Stepping B0 (``occ_uhd_b0``) adds OCCLUDED and UNRELIABLE to the UHD
level by an ECO on its closing layout of release 1.6 (final DEF
39506d03...). The RTL patch adds 192 registers and the counting unit; the
patched RTL's synthesis is the reference. The layout was tried five times
by the project's own ECO timing and ``signoff run --only
slack,electrical`` between them, and then signed off whole with
``make signoff-uhd-b0 SIGNOFF_FLAGS=--record`` at commit 8ebfcec.

Clock slots
-----------

``make uhd-b0-clock-slots`` counted the free load slots of every clock
net on the UHD level's layout before the script was written (the table is
in the specification, section Clock slots of stepping B0). The leaves hold
472 free slots on 1,055 ``clk`` leaves and 3 on 42 ``hclk`` leaves, and
the two gates' subtrees had their last free slots one level above their
leaves: six on the two level-15 nets of ``u_cg_status``, 14 on the three
of ``u_cg_held``. The ECO put 8 registers on existing leaves within 40 um
and made 24 new leaves:

===============================  =====  ============  ================  ==========
branch                           level  leaf buffers  driven from       registers
===============================  =====  ============  ================  ==========
``clk`` (counters)               16     6 (buf_4,     level-15 nets     48
                                        buf_8)        by ``u_out``
``u_cg_status`` (record)         16     6 (buf_8)     its two level-15  47
                                                      nets
``u_cg_held`` (held word)        16     6 (buf_8,     its level-15      43
                                        buf_16)       nets
``hclk`` (registers)             4      6 (buf_8)     level-3 nets      46
===============================  =====  ============  ================  ==========

No existing clock cell was moved or resized.

Tries
-----

======  ==============================================  ===================================  ===================================
try     change                                          result                               cause and next step
======  ==============================================  ===================================  ===================================
1       cones copied from the whole design's            stage estimate setup -3.51 ns; the   the wire-length cut reached the
        synthesis; repair with a 400 um wire cut        repair buffered 1,348 nets and       UHD level's routed nets; the
                                                        resized 1,087 cells, 50,137 decap    counters' adder is a ripple carry
                                                        gave way                             drawn out over the die
2       no wire cut; the counting unit synthesized      sign-off setup -0.347 ns, from       the unit met its own 2.1 ns for
        alone at 6 ns, ``occ_ready`` at 3.9 ns          ``occ_ready`` into the counters;     ``occ_ready`` only by estimate;
                                                        13 pins over 0.8 ns of transition;   its cells placed far apart
                                                        17,897 decap gave way
3       ``occ_ready`` allowed 1 ns, the decap nearest   placement failed on 14 registers     the freed pieces of rows were too
        each bin given way one by one                                                        short for a register
4       decap in whole bins of 5 um, twice the area     stage estimate setup -5.54 ns        the counters' cells were drawn to
                                                                                             the status record in the south
5       the mean placement kept within each group;      sign-off setup +0.866 ns, hold       o21ai_1 drivers over 212 um; the
        the unit at 4 ns                                +0.057 ns; 11 pins over 0.8 ns       scan enable nets took new loads
6       registers in rows at their anchors; long new    sign-off slack and electrical pass:  --
        nets' drivers one size up; reset and scan       setup +0.859 ns, hold +0.059 ns
        enable branches of their own
======  ==============================================  ===================================  ===================================

The sixth layout also showed 35 cells of the UHD level shifted by a site,
one of them a clock buffer: the transition repair moves neighbours to make
room for the drivers that it sizes up. With the UHD level's cells locked
around the repairs (commit 8ebfcec) none moves, and the slack and
transition figures stayed the same.

ECO report
----------

``make uhd-b0-eco-report`` on the signed-off layout, against the UHD
level's closing layout::

  kind                     added  resized    area um2
  transition                 102        0       965.3
  hold                         1        0        14.5
  clock buffer resize          0        0         0.0
  function                   662        0      6372.2
  clock cell                  24        0       635.0
  register                   192        0     12530.2
  other                       48        0       348.4
  total                     1029        0     20865.6
  removed 0 cells, fill and decap left out
  decap: 162922 in the base, 157683 in the ECO
  decap given way: 5239, 3.22% of the base's
  moved: 0 of 69826 cells and macros, 0.000% (budget 2%)
  eco report: PASS

The function cells are the record and ``hclk`` cones (323), the counting
unit (233), the read multiplexer's edit (64) and the reset and scan enable
branches (42); "other" is the held bits' 48 tie cells. The stage made 1,246
nets or changed their pins, 211 of them with wires; the sign-off counts
1,613 nets rerouted. Registers added by chain, from the traced chains
before and after:

=====  ======  ======  ======
chain  before  after   added
=====  ======  ======  ======
0      1,138   1,234   96
1      1,138   1,138   0
2      1,138   1,141   3
3      1,138   1,171   33
4      1,138   1,150   12
5      1,138   1,138   0
6      1,139   1,139   0
7      333     381     48
=====  ======  ======  ======

Chain 0 takes the held and record bits by the register block, chains 3
and 4 most counters. The chains are no longer even (1,138 to 1,234); scan
shift passes on all eight with these lengths, which are the stepping's
scan targets.

The worst new paths at the stage, on its estimate for new wires: setup
+1.635 ns at the slow corner into ``u_occ_count.occluded[12]``, and hold
+0.202 ns at the fast corner into ``u_ahb_regs.u_status_sender.held[89]``.

Sign-off
--------

``SIGNOFF PASS occ_uhd_b0: 31 passed; not applicable: levels, faults,
record`` (the run wrote the level's row into runs/signoff.csv). Against
the UHD level (run 39's layout, release 1.6):

=================================  ======================  ======================
figure                             UHD level               stepping B0
=================================  ======================  ======================
setup func, slow / typ / fast      +0.879 / +2.361 /       +0.726 / +2.328 /
                                   +3.132 ns               +3.098 ns
hold func, slow / typ / fast       +0.263 / +0.143 /       +0.237 / +0.145 /
                                   +0.070 ns               +0.053 ns
shift and capture, slow            setup +24.89, hold      setup +24.30, hold
                                   +0.263 ns               +0.237 ns
worst transition (slow)            0.540 ns                0.576 ns
register skew, slow / fast         0.182 / 0.112 ns        0.301 / 0.147 ns
SRAM lead, slow / fast             0.863 / 0.363 ns        0.859 / 0.360 ns
IR drop                            0.063% (0.76 mV)        0.063% (0.76 mV)
power, UHD workload                70.94 mW                71.53 mW
power, 1080p (power check alone)   70.37 mW                70.97 mW
synthesis cells (logic)            58,913 (54,769)         59,645 (55,660)
registers                          8,300                   8,492
frame pair, UHD / 1080p            2,775,830 / 703,557     2,775,830 / 703,557
hold buffers                       0.79%                   0.77%
gate enables, worst setup / hold   +2.350 / +0.397 ns      +2.191 / +1.063 ns
model check, slow / typ / fast     4.3 / 2.6 / 2.1 ps      4.3 / 2.8 / 2.3 ps
=================================  ======================  ======================

The worst setup path is now the counters', from ``u_out.occ_data[8]``
into ``u_occ_count.occluded[21]``. The register skew, 0.301 ns at the
slow corner, is over the tree's aim of 0.2 ns, which no limit holds:
the counters arrive up to 2.59 ns, 0.07 ns after the output registers
beside them, which themselves arrive 0.07 ns later than before because the
new leaf buffers load their level-15 nets. Smaller leaf buffers, or a
trim of the new leaves after routing, are the next step; the skew stays
open.

Bench counts in the workloads (bench runs, eco/occ_uhd_b0_bench.patch):
UHD workload 64,621 occluded and 227,045 unreliable pixels, 1080p
29,715 and 115,230.

The kit's extra DRC rules on this GDS (signoff/occ_uhd_b0_drc.toml,
``--only drc``): ``PASS  drc  3 of 3 items passed, 6464 s``, no marker.

Checksums: final DEF d7c20406674267c3f52e27859150dd38, stamp-free GDS
c159ccbc9c9b6e40d0caed3fa5593c97. The UHD level's closing DEF is still
39506d03cf6f3d4a070fea1e8ceddc5b.

The layout with the new nets highlighted (``make uhd-b0-picture``):

.. image:: r41_uhd_b0_layout.png
   :width: 600
