Run 08: clock tree from the data flow, one Liberty revision, decap
===================================================================

Run 06's tree was 29 to 32 cells deep. The tree builder had been given
the SRAM clock pins' lead as latency to build as skew, and it built it by
lengthening every register branch with single buffers, with a trunk
repeater every 160 um. Run 08 rebuilds the layout from the unchanged
netlist with four changes, each at its cause:

- The SRAM clock pins are taken off the clock nets before the tree
  (flow/pre_cts.tcl), so the tree builder balances the registers alone,
  with no latency to build. Its trunks are routed on Metal4 and Metal5
  (flow/fastroute.tcl), which allows repeaters 400 um apart.
- The SRAM pins get a branch of their own after the tree
  (flow/post_cts.tcl): a trim buffer and a root buffer beside the clock
  port, a spine buffer in the corridor, a junction buffer for each row of
  macro pins, and then a delay cell (field banks) or a copy of the
  direction's clock gate (hit-map banks).
- The flow's corners, the sign-off corners and the hand-off views read the
  kit's standard-cell Liberty (0.1.4), as synthesis did already. The
  outline is fixed at the freeze figures.
- Decap fills the rows' free sites before detailed routing, outside the
  ECO room.

Tree stage
----------

Both trees measured by ``make clock-report`` at the tree stage (placement
parasitics, kit Liberty, late arrivals with the 5% derate):

======================================  =================  =================
figure                                  run 06             run 08
======================================  =================  =================
levels to the ``clk`` registers         29 to 32           11
``clk`` latency, slow (min/mean/max)    3.63/3.69/3.74     1.92/1.95/1.98
``clk`` latency, fast (min/mean/max)    1.57/1.61/1.65     0.82/0.84/0.89
levels to the SRAM pins                 24 to 26           5
SRAM lead, slow / fast                  0.85 / 0.37        0.86 / 0.34
clock cells, area                       1,488, 26,581 um2  1,053, 17,551 um2
clock power, typical, default activity  15.8 mW            12.4 mW
======================================  =================  =================

The SRAM branch was tried at this stage before routing. Without a trim it
was 1.02 ns ahead at the slow corner, the hit-map banks 0.14 ns later than
the field banks because of the gate copies:

=============================================  ==========  ==========
SRAM branch, tree stage                        lead slow   lead fast
=============================================  ==========  ==========
no trim                                        1.024       0.397
delay cell in each field leg                   0.977       0.390
and sg13g2_buf_8 ahead of the root             0.868       0.342
and sg13g2_buf_4 ahead of the root             0.815       0.321
and sg13g2_dlygate4sd1_1 ahead of the root     0.654       0.256
=============================================  ==========  ==========

The fast-corner lead is about 0.41 of the slow one, so the window of 0.7
to 0.9 ns at the slow corner and 0.31 ns or more at the fast one leaves a
slow lead of 0.77 to 0.9 ns. Run 08 took ``sg13g2_buf_8``.

Routed and signed off
---------------------

``make signoff`` on commit 9098bf2 routed with no violation, and the
sign-off command passed 30 checks::

  PASS  slack        63 of 63 items passed, 211 s
  PASS  lvs          11 of 11 items passed, 1350 s
  PASS  drc          3 of 3 items passed, 1535 s
  FAIL  record       15 of 16 items passed, 0 s
          fail power_mw: 58.854, recorded as 61.952 (within 1.24)
  SIGNOFF FAIL occ (not signed off): 30 passed; failed: record

The record check failed because power fell by 3.1 mW with the new tree,
more than its 2%. The decap (71,055 cells) left the kit's DRC clean, M1.b
included.

Routing made the SRAM lead larger: the reports (nominal extraction) read
0.912 ns at the slow corner and 0.370 ns at the fast one, by the mean late
arrivals, over the window's 0.9 ns. The trim buffer went down to
``sg13g2_buf_4``, which a trial build placed at 0.863 and 0.350 ns (run 09).

The project's own checks of this run did not finish. While they ran, a
new file of the ECO revision's constraints changed the synthesis stamp,
which listed every file in constraints/, and the first check that needed
the routed DEF began to rebuild the layout. The run was stopped there. The
base's stages now read the base's constraint files alone.
