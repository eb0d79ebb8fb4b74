Run 07: ECO trial on run 06's routed base
=========================================

The ECO revision holds hold uncertainty at 0.06 ns and transition at
0.8 ns on every net, with macros, pins and the clock tree's structure
frozen. We ran the ECO stage (``flow/eco.tcl``) on copies of run 06's
routed database and its sign-off parasitics, to learn the size of the
change and to get the scripts working before the base is laid out again.
Every figure below uses the kit's standard-cell Liberty (revision 0.1.4)
and the ECO constraints (``constraints/occ_eco_*.sdc``).

Before the ECO
--------------

The base, timed with its sign-off parasitics, has 16 nets over 0.8 ns at
the slow corner (15 in the open timer, which reads ``_07578_`` at
0.80 ns). They are the same in every mode, and the same again with
``scan_en`` and ``test_mode`` left free, so no net of the scan enable or
test mode trees is over. Nothing is over at the typical or fast corner.

::

  func slow_1p08V_125C transition in the mode: 16 nets over the limit, worst 1.045 ns
    _00689_                          1.045  _34038_/Y (sg13g2_inv_1)
    _01300_                          0.936  _34649_/Y (sg13g2_a22oi_1)
    _33246_                          0.920  _66595_/X (sg13g2_buf_1)
    net9525                          0.917  load_slew9525/X (sg13g2_buf_1)
    u_fwd_field.u_bank1.rd_q[42]     0.877  u_fwd_field.u_bank1.rd_q[42]$_DFF_P_/Q (sg13g2_sdfrbpq_1)

The worst, ``_00689_``, is an sg13g2_inv_1 at (1,090, 580) um whose five
loads reach x = 1,775 um. Three nets (``net9525``, ``net9524`` and
``rd_q[42]``) belong to the forward field's read leg across the block.

With 0.06 ns of hold uncertainty, 37 endpoints miss hold at the fast
corner (42 in the router's timer), worst -0.041 ns, in each of the three
modes alike. All of them are D pins of ``u_fwd_writer.low_half`` and
``u_fwd_writer.wr_data`` behind the ``fwd_data`` ports. The slow and
typical corners have none (worst +0.102 and +0.007 ns). Setup in function
mode at the slow corner is +0.783 ns.

These counts are higher than the earlier probe's (14 nets, fast hold
+0.064 ns), which read the platform's older Liberty (revision 0.1.3).

The ECO
-------

One router session reads the base and the three corners' sign-off SPEFs,
times nine scenes (three modes at three corners), and then:

- removes the fill by its masters (``sg13g2_fill_1``, ``sg13g2_fill_2``)
  and counts the decap before and after (none in run 06);
- locks every unchanged cell, so that only new and resized cells move;
- frees ``scan_en`` and ``test_mode``, resizes the drivers of nets within
  3% of their slew limit, buffers what resizing can't mend, and holds the
  two ports again;
- puts a delay cell ahead of each endpoint under +0.02 ns of hold, in any
  mode and corner, keeping 0.1 ns of setup;
- legalizes, destroys the wires of every changed net, reroutes them
  incrementally, checks antennas, fills, and writes the database, DEF,
  netlist, GDS and an extracted SPEF.

::

  ECO transition: 12 drivers resized, 11 buffers added, 0 nets left within the margin
  ECO hold pass 1: 69 endpoints under 0.02 ns
  ECO hold pass 2: 0 endpoints under 0.02 ns
  ECO routing: 188 nets changed, 28 of them had wires

The 69 endpoints are the 37 to 42 misses at the fast corner and their
neighbours within the margin at the typical corner. Every one took the
smallest delay cell. Detailed routing ended with no violation, and
``check_antennas`` found none.

``scripts/eco_report.py`` compares the two DEFs:

=====================  =====  =======  ========
kind                   added  resized  area um2
=====================  =====  =======  ========
hold                   69     0        1,001.5
transition             11     12       105.2
clock buffer resize    0      0        0
=====================  =====  =======  ========

No cell was removed, and the 1,488 clock cells are unchanged. Six cells
moved, all of them resized drivers: 0.012% of the base's 49,130 cells and
macros, against the budget of 2%.

After the ECO
-------------

The ECO layout was extracted as the sign-off command extracts (the kit's
rules, with the same via resistances and corner scaling, which gives run
06's SPEFs byte for byte on the base), and each mode and corner timed in
a session of its own:

=======  ===============  =========  ========  =========  ========
mode     corner           setup      hold      setup      hold
                          before     before    after      after
=======  ===============  =========  ========  =========  ========
func     slow_1p08V_125C  +0.783     +0.102    +0.783     +0.132
func     typ_1p20V_25C    +2.381     +0.007    +2.381     +0.081
func     fast_1p32V_m40C  +3.119     -0.041    +3.118     +0.032
shift    slow_1p08V_125C  +25.242    +0.102    +25.210    +0.133
shift    typ_1p20V_25C    +27.038    +0.007    +27.039    +0.081
shift    fast_1p32V_m40C  +28.024    -0.041    +28.024    +0.032
capture  slow_1p08V_125C  +25.242    +0.102    +25.210    +0.132
capture  typ_1p20V_25C    +27.038    +0.007    +27.039    +0.081
capture  fast_1p32V_m40C  +28.024    -0.041    +28.024    +0.032
=======  ===============  =========  ========  =========  ========

The worst transition is now 0.780 ns at the slow corner
(``u_bwd_hitmap.flight_addr[0]``, D), with nothing over 0.8 ns in any
mode, with or without the scan ports free.

The first round had no slew margin. The sign-off command's slack,
electrical and frozen checks passed on it::

  PASS  frozen       6 of 6 items passed, 173 s
  PASS  electrical   28 of 28 items passed, 178 s
  PASS  slack        63 of 63 items passed, 179 s
  figures: period_ns=8.695 setup_slack_ns=0.7829 hold_slack_ns=0.031762
  cells_added 76, cells_resized 8, cells_moved 4, nets_rerouted 184

Its worst slew was 0.7997 ns (``_52981_/B1``), so the transition repair
now keeps 3% in hand. That second round (the figures above) was judged
by our own timing sessions only.

The ECO stage takes 75 to 90 s on 4 threads, the GDS merge and the
extraction included. Two runs gave the same DEF.

Not checked
-----------

- DRC, LVS, antenna and routing checks of the sign-off command on the ECO
  GDS, and the move budget's goal, were not run.
- The hold-buffer share script counted cells named ``hold<N>`` and missed
  the ECO's ``eco_hold_<N>`` cells. It counts both since.
- Run 06 has no decap, so the removal of fill by its masters met no decap
  cell here.
- The ECO's own SPEF is the router's extraction, which reads setup
  0.12 ns worse than the sign-off extraction (+0.666 against +0.783 ns).
  It is kept for reference, and the figures above do not use it.
- A detailed route that stops on DRT-1231 is not handled; the stage then
  fails.
