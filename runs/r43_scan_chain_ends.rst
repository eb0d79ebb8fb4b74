Run 43: the UHD part's scan chain ends and stepping B0's closing ECO
===================================================================

Run 42 left the model check failing on the UHD level and stepping B0 at
the slow corner alone: the timing model gave ``scan_out[5]``'s latest
clock to output 5.5 ps later than flat timing, against the check's 5 ps.
This run traced it, rebuilt the UHD level and stepping B0 on the cure,
and signed both off whole with ``SIGNOFF_FLAGS=--record`` and their own
checks, at commit b289e64. The five levels of the 1080p part keep run
42's layouts and figures.

Cause
-----

Chain 5 ended on ``u_bwd_checker.u_upconv.u1_weight[11]``, an
upconverter weight register with a wide fan-out. Placement's repair built
that fan-out as a tree, and the scan output's port buffer, stitched onto
the register's output net, ended at the tree's far end: ten fan-out
buffers (mostly ``buf_1``) and a ``buf_16`` ahead of the port buffer,
5.377 ns from the clock at the slow corner where the other ``clk`` chains
took 2.90 to 3.59 ns. The slow model's table for that arc's rise keeps
the load breakpoints 0.0012, 0.18 and 0.3 pF only, where ``scan_out[4]``'s
table keeps four, and at the check's load of 0.020 pF its interpolation
lay 5.5 ps above flat timing. The model writer chooses
its breakpoints itself (it has no setting for them), so the cure is in
the design: a scan output should not stand behind a fan-out tree.

Cure
----

The scan stitch (flow/scan_stitch.tcl) takes ``SCAN_TAIL_MAX_FANOUT``: a
chain must end on a flip-flop that drives at most that many cell inputs,
counted through buffers, besides settling (no synchronizer's first
stage). The UHD level sets seven (flow/config_uhd.mk), so the tail and
its port buffer stay within the kit's fan-out limit of eight on one net
(commit 0caab52). Three of the eight chains changed their last flip-flop:
chain 1 now ends on the flip-flop that stood 8 places before its end
(6 loads), chain 2 on the one 46 places before (3 loads) and chain 5 on
the one just before (7 loads). The other levels leave the
setting unset, and the base's placed DEF and netlist came out
byte-identical with the changed script; its final DEF kept run 42's
checksum (121163b91301380b90c4907b620ddbac) when ``make final`` ran again.

Stepping B0's closing ECO
-------------------------

On the rebuilt UHD layout the first whole run of stepping B0 failed
``electrical``: four pins over 0.8 ns at the slow corner, worst
``u_occ_count.occluded[2]``'s D at 1.014 ns, driven by an ``o21ai_1``
(``b0_unit__422_``) 263 um away, and ``u_occ_count.unreliable[11]``'s at
0.810 ns. The stage's transition repair had worked on the router's
estimate: on the changed layout it gives that net 0.61 ns on the global
routes and 0.75 ns on placement, against extraction's 1.01 ns. The UHD level and the
derivative meet the same gap with a closing ECO on their own sign-off
parasitics, and the stepping now has one too (commit b289e64): the
sign-off's extraction of the changed layout, then flow/eco.tcl, into
``build/occ_uhd_b0/closing_eco``. It added two buffers, found the SRAM
lead at 0.883 ns slow and 0.368 ns fast (inside its window) and kept the
trim. The whole run was stopped once the failure was seen.

Results
-------

==============  =========  ==========  ===============  ===========  ==========  =======  ==========  ==========
level           sign-off   setup (ns)  hold fast /      transition   power (mW)  IR drop  model (ps)  own checks
                                       slow (ns)        (ns)
==============  =========  ==========  ===============  ===========  ==========  =======  ==========  ==========
UHD level       PASS, 31   +0.790      +0.021 / +0.166  0.731        74.31       0.047%   4.4         pass
stepping B0     PASS, 31   +0.734      +0.023 / +0.168  0.759        74.87       0.047%   4.4         pass
==============  =========  ==========  ===============  ===========  ==========  =======  ==========  ==========

The columns are those of run 42's record. The whole runs, own checks
included, took 95 minutes for the UHD level and 79 for stepping B0, side
by side for 20 minutes. The model check's largest
differences on the UHD level are 4.4, 2.8 and 2.1 ps at the slow, typical
and fast corners, all on ``occ_data[31]``'s clock to output;
``scan_out[5]`` now differs by 0.8 ps, at 3.490 ns. The UHD level's 1080p
workload draws 73.74 mW (the power check alone,
signoff/occ_uhd_power_1080p.toml).

The sign-off lines::

  SIGNOFF PASS occ_uhd: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS occ_uhd_b0: 31 passed; not applicable: levels, faults, record

Stepping B0's change (functional stage and closing ECO) added 1,041
cells (192 registers) and moved, resized and removed none (``moved: 0 of
69701 cells and macros``); 6,191 decap cells gave way (3.81%), leaving
5.43 nF. Nine registers went on existing clock leaves and 24 new leaves
were added. Its chains 0, 2, 3 and 4 grew by 96, 1, 37 and 10 flip-flops
and chain 7 by 48. Its SRAM lead is 0.883 ns slow and 0.368 ns fast,
inside the window (run 42: 0.910 ns slow, over it), and its register skew
0.206 ns at the slow corner.

The UHD level's clock trees came out with 451 ``buf_4``, 846 ``buf_8`` and
186 ``buf_16`` (``clk`` and ``hclk`` together, from the clock tree
report), where run 42's record gives 1,176 ``buf_8`` and 247 ``buf_16``,
and they take 17.7 mW of the 74.3 mW (run 42: 20.3 of 77.1 mW).
Its register skew is 0.147 ns and the mean latency to the ``clk``
registers 2.40, 1.52 and 1.03 ns at the slow, typical and fast corners
(run 42: 2.14, 1.37 and 0.95 ns). Hold at the fast corner fell from
+0.042 to +0.021 ns, on top of the 0.06 ns of hold uncertainty.

Memory
------

Two UHD-sized sign-offs side by side, with the kit's extra DRC rules on
the ECO revision's GDS beside them, ran the machine out of memory twice:
the kernel killed the UHD level's sign-off after its ``rtl`` check (8 GB
resident) and, in a second pair with a CI run beside them, stepping B0's.
Both were run again; the runs that count are the whole runs above.

Extra DRC rules
---------------

The kit's extra rules ran on run 42's ECO revision GDS (``signoff run
signoff/occ_drc.toml -D layout=build/occ/eco --only drc``): 862 rules, no
marker, 3,497 s beside the sign-offs; and on this run's UHD level GDS
(signoff/occ_uhd_drc.toml, stamp-free md5
467d40e951eb1b431f0f0a37f943a0e4): 862 rules, no marker, 6,232 s beside
other runs. They were not run on the grade's or the metal revision's run
42 GDS, and the run on stepping B0's GDS had not ended when this record
was written.
