Run 23: the grade without power recovery
========================================

Power recovery was kept in the grade at release 1.2 although no saving
from it showed (run 16), and the design review of the compact derivative
(K1) asked for one build without it. The released grade was built again
with every other setting as released, its gates, hit-map reads and tree
bound among them, and ``POWER_RECOVERY`` unset (``make grade-final
GRADE_DIR=build/occ_135_r1 POWER_RECOVERY=0``). Its sign-off power,
transition and setup were read with ``signoff run signoff/occ_135.toml -D
grade=build/occ_135_r1 --only slack,electrical,power`` and its reports
(``make grade-handoff grade-reports``):

==================================  ===================  ===================
figure                              with recovery,       without, run 23
                                    run 18
==================================  ===================  ===================
workload power, typical             54.40 mW             54.35 mW
clock network / registers /         13.54 / 22.47 /      13.55 / 22.47 /
logic / macros                      3.49 / 14.89 mW      3.44 / 14.89 mW
setup, function, slow               +0.444 ns            +0.381 ns
hold, fast / slow                   +0.055 / +0.271 ns   +0.056 / +0.275 ns
worst transition (0.8 ns)           0.789 ns             0.605 ns
placed standard-cell area           769,997 um2          767,342 um2
==================================  ===================  ===================

Recovery saves nothing (0.05 mW the other way), against its estimate of
0.3 mW, and costs 0.18 ns of transition margin. It was taken out of the
grade's settings and of flow/post_global_route.tcl (commit f689a80). The
build without it has the final DEF 4969ed7c4c240b9d33e93ecf5b4c3b07,
equal to the working checkout's rebuild from that commit.

``make signoff-grade`` on that build gave ``SIGNOFF PASS occ_135: 32
passed`` with its power goal (54.35 mW against 64.5 mW) and the record
of run 18 (within 2%), and every own check passed: floorplan and macro
places against the base's routed layout, scan shift, four-state reset,
hold-buffer share 0.56%, ``scan_en`` and ``test_mode`` transitions (0.586
and 0.047 ns), the clock tree report (register skew 0.162 ns, lead 0.843
/ 0.349 ns), the model check (2.1 ps worst) and the clock gate enables
(slow: setup +1.032 ns, hold +1.030 ns; fast: setup +2.338 ns, hold
+0.373 ns). runs/signoff.csv took the
grade's figures from this run (commit dce5523).
