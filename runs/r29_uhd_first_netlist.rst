Run 29: the UHD level's bench, first synthesis and trial placements
===================================================================

The UHD level (``occ_uhd``) was built from the metal revision's copy with
its own RTL, testbench and model patches (``make uhd-rtl``). This run took
it through the testbench, the sign-off's function checks, the first
synthesis and three trial placements (commit 4308e83 for the figures
below, ``make uhd-bench``, ``make uhd-function``, ``make uhd-arrangements``).

Testbench
---------

The first bench run on the patched RTL passed 11 of its 12 runs. The
``contention`` run failed on its row time: with the first derivation's
default budgets of 1,536, the checker field's second block row took
11,832 cycles and the projector field's 11,814, against the 11,636 a row
slot allows for 3.2M cycles. Every class, ``DEGRADED``, ``DROPPED`` and
``CYCLES`` matched the model.

The derivation had counted the refusals of one field bank, 1,980 cycles a
row at most. The checker's stages stall together for a refused read in any
of the four field banks that its two directions read, and in the first
rows of a frame pair the projectors run five rows ahead, so the checker
lost about 2,600 cycles there and about 960 in later rows. The default
budgets became 1,024 (RTL, model, bench reference and specification
together), and the checker field now runs with the projectors' budget
doubled, so that it still overruns the checker's budget alone.

=====================================  ==========  ==========
run (longest block row, cycles)        1,536       1,024
=====================================  ==========  ==========
``contention``, checker field          11,832      11,430
``contention``, projector field        11,814      11,254
``workload`` (UHD)                     10,823      10,823
=====================================  ==========  ==========

After that, all 12 runs passed (34 s together in Verilator):
``FIGURE frame_cycles 2775830`` for the UHD workload, against the goal of
3,200,000, and ``FIGURE frame_cycles_1080p 703557`` for the 1080p workload
on the same design.

Function checks
---------------

``make uhd-function`` (lock, design, bench, coverage, mutants) passed in
3.6 minutes. Two mutants survived, 29 of 30 caught over all modules and 19
of 20 in control logic:

- the handshake receiver's ``take`` without ``!ack``, which the handshake
  proof covers as in every level.
- ``u_classifier.fetch_addr`` loaded on every cycle but the fetch's. No
  bench could catch it: the register is read two cycles after the fetch,
  and the group then in C2 always belongs to the same column group and
  row. A proof (``make uhd-formal-fetch``) shows the mutant's hit-map
  requests and addresses equal to the RTL's in every reachable state, and
  fails with a fetch one group late or a read one row off.

First synthesis
---------------

======================  ==================
figure                  UHD level
======================  ==================
cells                   60,794
buffers, tie cells      4,496, 2
logic cells             56,296
flip-flops              8,300
standard-cell area      904,300 um2
macros                  8, 2,112,454 um2
======================  ==================

The plan estimated about 60,000 logic cells. The specification (UHD
derivative, Size at four lanes) splits the count by unit and corrects the
estimate to about 56,000. With 54% starting utilization the outline is
530 rows of 5,852 sites, a die of 2,841.60 x 2,026.08 um.

Trial placements
----------------

==================  =================  ==============  =======  ========  ==========
arrangement         placed WNS / TNS   after the tree  wire     overflow  crossing
==================  =================  ==============  =======  ========  ==========
rows                -0.271 / -5.29     +1.319          5.27 m   15        1,500 um
fields outer        -0.180 / -0.35     +1.050          5.24 m   4         1,822 um
stacked (chosen)    -0.874 / -14.93    +0.820          5.01 m   6         1,370 um
==================  =================  ==============  =======  ========  ==========

The specification weighs them (UHD derivative, Outline and floorplan at
four lanes). The stacked layout's placed timing by class at the slow
corner, with the SRAM lead modelled as a negative latency of 0.85 ns at the
macros' clock pins, and after the tree stage's repair with the lead as
built (0.811 to 0.845 ns):

=========================  ==================  ==============
path class                 placed              after the tree
=========================  ==================  ==============
SRAM reads                 +1.159 ns           +0.820 ns
macro inputs               +2.802 ns           +2.991 ns
between registers          -0.874 ns (23)      +0.929 ns
ports                      -0.384 ns (19)      +0.906 ns
reset recovery             +3.146 ns           +3.413 ns
=========================  ==================  ==============

The reads keep +1.109 ns with a lead of 0.80 ns and about +0.31 ns with
none, so the lead window is what makes them fit. The placed misses come
from a chain of nine ``sg13g2_buf_1`` that synthesis built on
``u_fwd_checker.c1_row_first`` (3.3 ns of the 30-cell path) and from the
inverter chains on ``occ_ready``'s fan-out; the repair removes both, and
the placed figure stays outside the 5% aimed at before repair. No RTL
change was needed for timing.

Not run here: detailed routing of the rows and fields-outer layouts, and
any check of their clock trees beyond the tree stage.
