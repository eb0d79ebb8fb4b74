Run 06: reports of the routed block, feed points and RTL freeze
===============================================================

``make signoff`` on commit 08cafef rebuilt the layout from the unchanged
netlist (the stage stamps had changed with the make include) and gave the
same final DEF as run 05, byte for byte. It then wrote the feed points, the
hand-off views and the reports, ran the whole sign-off and the project's
own checks. The static drop is now fed from the chip's TopMetal2 crossings
(integration notes, section Power) instead of every TopMetal1 strap.

::

  PASS  slack        63 of 63 items passed, 342 s
  PASS  electrical   28 of 28 items passed, 327 s
  PASS  ir           2 of 2 items passed, 1360 s
          note: static, with ideal supplies: VDD at the 319 points of power.sources; VSS at the 290 points of power.sources
  PASS  lvs          11 of 11 items passed, 1677 s
  PASS  drc          3 of 3 items passed, 1904 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS occ: 31 passed; not applicable: frozen, levels, faults

The project's own checks passed: the floorplan check on the placed design
(14 of 14) and on the routed design (13 of 13, the routing blockages being
judged on the placed one), the scan shift through all eight chains, the
four-state reset check on both netlists, and the hold-buffer share (0.51%).

=====================================  ===============  ================
figure                                 run 05           run 06
=====================================  ===============  ================
static IR drop, worst rail             0.063%, every    0.066% (0.79 mV),
                                       TopMetal1 strap  609 crossings
setup slack, function, slow corner     +1.099 ns        +1.099 ns
hold slack, every mode, fast corner    +0.084 ns        +0.084 ns
=====================================  ===============  ================

The drop hardly moves, because it is made in the Metal1 rails and the via
stacks below the TopMetal1 straps, which repeat every 75.6 um. The chip's
straps at 150 um add little to it.

Reports
-------

``make reports`` times the routed block with the hand-off SPEF, which is
the kit's nominal extraction (the sign-off command scales it by 1.12 at the
slow corner and 0.88 at the fast one), so its slacks read slightly better
than the sign-off command's at the slow corner (+1.191 against +1.099 ns).

Worst setup, function mode, slow corner, by group (ns): ``clk`` +1.191,
``hclk`` +6.570, the bounded crossings +7.493, recovery +4.024. The ten
worst ``clk`` endpoints are the checkers' target and bank stage
(``round_take``, from the upconverters' third stage, 6.7 ns of logic), one
upconverter stage, the field stream ready flags behind ``fwd_valid`` and
``bwd_valid``, and the output buffer behind ``occ_ready``::

  Startpoint: u_bwd_checker.u_upconv.u3_x[0]$_DFFE_PP_
  Endpoint: u_bwd_checker.round_take[0]$_DFF_PP0_
      10.174   data arrival time
      11.365   data required time
       1.191   slack (MET)

Worst hold at the fast corner: +0.086 ns in every mode, at a scan input
(``u_bwd_field.sel_data[3]``, SCD). In function mode the ``clk`` group
reads +0.086 ns and ``hclk`` +0.124 ns.

SRAM read paths, slow corner. Every read lands in a register beside the
macro, with 21 to 59 um of wire and no logic:

=============================  =======  ========  ==========
macro                          slack    clock     clock to
                                        arrival   DOUT
=============================  =======  ========  ==========
``u_fwd_field.u_bank0``        +1.919   2.642     6.793
``u_fwd_field.u_bank1``        +1.906   2.679     6.774
``u_bwd_field.u_bank0``        +1.924   2.643     6.785
``u_bwd_field.u_bank1``        +1.948   2.680     6.777
``u_fwd_hitmap.u_bank0``       +1.921   2.722     6.919
``u_fwd_hitmap.u_bank1``       +1.970   2.688     6.919
``u_bwd_hitmap.u_bank0``       +1.899   2.691     6.927
``u_bwd_hitmap.u_bank1``       +2.005   2.678     6.921
=============================  =======  ========  ==========

Hold into the SRAMs is worst at the field banks' write data: +0.132 ns at
``u_fwd_field.u_bank0`` A_DIN[15] at the fast corner, +0.220 ns at the slow
one. The hit maps' port B data read +0.170 to +0.189 ns at the fast corner.

Clock tree. The registers' late arrival is 3.43 to 3.61 ns at the slow
corner (mean 3.54 ns) and 1.47 to 1.59 ns at the fast one. The SRAM branch
is 0.86 ns ahead of the registers' mean at the slow corner and 0.37 ns at
the fast one, as designed. The sign-off command gives 0.185 ns of skew at
the registers and 0.102 ns at the port registers. ``report_clock_skew``
reads 2.05 ns, because it pairs the clock gates' enable checks with the
registers. The tree is 28 levels deep to the farthest leaf, with chains of
single buffers on the register branches, which the tree builder adds to
put the SRAM branch 0.8 ns ahead. The clock trees take 15.2 mW of the
62 mW.

Opposite-field nets (design review finding B8). The four legs between a
field's bank select and the opposite checker hold 1,338 nets, 502 of them
driven by repeaters. 381 nets are 300 um or longer, the longest 1,168 um:

===========================================  =====  =========  ==========  ======
leg                                          nets   repeaters  transition  slack
===========================================  =====  =========  ==========  ======
forward field to backward checker, data      565    221        0.789 ns    +5.400
backward checker to forward field, request   100    26         0.671 ns    +1.814
backward field to forward checker, data      575    231        0.644 ns    +5.569
forward checker to backward field, request   98     24         0.688 ns    +1.876
===========================================  =====  =========  ==========  ======

Transitions are the worst at the loads at the slow corner with the nominal
extraction, and slacks the worst setup through each driver. All of them
meet the base limit of 1.2 ns. With the sign-off command's slow-corner
parasitics (nominal capacitance times 1.12), a timing session of the same
database held to 0.8 ns, the ECO revision's limit, finds 14 nets over it,
worst 1.03 ns (``_00689_``, an sg13g2_inv_1 with six loads). Three of them
belong to the forward field's read leg (``net9525`` at 0.91 ns, ``net9524``
at 0.83 ns and ``u_fwd_field.u_bank1.rd_q[42]`` at 0.87 ns).

Congestion. The first global route used 22.3% of the tracks (Metal2 31.8%,
Metal3 29.4%, Metal4 22.9%, Metal5 16.7%). After the repairs, 33 gcell
edges stay 43 tracks over the adjusted capacity, all with free real tracks,
at the east ends of the west field banks (x = 792 to 814 um, y = 547 to
620 and 1,000 to 1,037 um), where both field banks' pins meet the corridor.
Detailed routing ended with no violation.

RTL freeze
----------

None of these reports calls for an RTL change. The RTL is frozen at commit
6f02e12, as the specification (section RTL freeze) states, with the freeze
netlist's 614,867 um2 of cells and the outline of 2,215.20 x 1,583.82 um.

What was not judged: the kit's extra DRC rules (left out of routine runs;
run 04 found no marker with them). The reports read the nominal extraction
at every corner, so their figures are for finding paths, and the sign-off
figures above are the ones that count.
