Run 30: the UHD level's first full pass and its RTL freeze
==========================================================

The stacked layout of run 29 went through scan stitching, the clock tree,
routing and GDS (``make uhd-final``, commit 90b02ab with the RTL of
4308e83, 8 threads, 41 s from synthesis to GDS), and then through one whole
``signoff run signoff/occ_uhd.toml`` in every mode (25 minutes) and the
project's own checks.

.. image:: r30_uhd_layout.png
   :width: 600
   :alt: routed UHD layout

The routed layout: the hit-map banks in the outer rows, the forward
field's two banks stacked at the west end of the inner rows and the
backward field's at the east end, the logic in the corridor between them.
The global route's congestion (overflow of 7 tracks at the route stage,
6 markers and 6 tracks after the repairs, usage 17.7%):

.. image:: r30_uhd_congestion.png
   :width: 600
   :alt: congestion of the UHD layout

Sign-off
--------

``SIGNOFF FAIL occ_uhd: 30 passed; failed: frozen, record; not applicable:
levels, faults``. By class:

============  ==========  ================================================================
class         check       cause
============  ==========  ================================================================
logic         frozen      ERROR: the start, the base's routed DEF, names the 512-deep macros,
                          which this level's configuration has no views of
                          (``ODB-0092 unknown library cell``)
project       record      runs/signoff.csv had no row for ``occ_uhd``
============  ==========  ================================================================

Every function, timing, layout and deck check passed. The frozen check
holds only the ports and the pin order, so its start is now the base's
DEF without macros, rows and wiring (``make uhd-base-pins``,
scripts/def_pins.py): a start of the die area and pins alone was refused
(``start.v holds no cell``). On the same layout ``--only frozen`` then
passed both items. The record rows were added from this run.

=========================================  ===============================
figure                                     run 30
=========================================  ===============================
setup, slow corner, function               +0.627 ns, ``occ_ready`` to
                                           ``u_out.occ_data[13]``
hold, fast corner                          +0.074 ns, ``scan_in[1]`` to a
                                           projector register's scan input
hold, slow corner                          +0.281 ns
shift and capture, slow corner setup       +25.02 ns
worst transition (limit 0.8 ns)            0.712 ns, a repair buffer
register skew (sign-off)                   0.109 ns
port register skew, ``clk``                0.048 ns
workload power, typical corner             88.96 mW (clock 20.49, SRAMs
                                           24.43)
static IR drop                             0.033% (0.40 mV)
DRC, LVS                                   0 markers, clean
die, placed cells                          5,757,309 um2, 72,016 cells,
                                           1,124,164 um2 (57.5%)
wire                                       3.67 m, Metal2 to Metal5
RTL check                                  860 of 27,534 compare points
                                           on random cycles
=========================================  ===============================

Worst paths by class at the slow corner, from the routed reports (hand-off
SPEF, so slightly above the sign-off's figures):

===================================  ==============================================
class                                worst setup slack
===================================  ==============================================
ports (``occ_ready`` fan-out)        +0.764 ns
SRAM reads, lead 0.880 ns            +0.903 ns over 8 macros
SRAM inputs, hold                    +0.301 ns
opposite-field request leg           +1.98 ns, 69 nets of 300 um or more,
                                     longest 827.5 um, 0.497 ns worst transition
opposite-field read leg (to C5)      +6.45 ns, no net of 300 um
===================================  ==============================================

Own checks
----------

All passed: the floorplan check on the placed and the routed layout (13
and 12 items, with the outline fixed at the freeze figures, and its
self-test refused at 60%), scan shift through all eight chains (seven
``clk`` chains of 1,138 or 1,139 flip-flops, chain 7 with 333 on
``hclk``), the four-state run on the synthesized and final netlists (no
unknown output, reset values of the level's registers), hold buffers 0.20%
of cell area (277 cells), ``scan_en`` 0.584 ns and ``test_mode`` 0.045 ns
worst transitions, the hand-off views and their check, and the model check
(largest difference 2.9 ps). The clock tree on the routed layout with the
sign-off's parasitics:

=========================  ==============  ==============
figure                     slow            fast
=========================  ==============  ==============
register latency           1.950 to 2.070  0.864 to 0.921
SRAM lead                  0.868 ns        0.400 ns
=========================  ==============  ==============

The lead lies in its window (0.8 to 0.9 ns slow, at least 0.31 ns fast),
which the read paths need.

Freeze
------

No report of this pass calls for an RTL change, so the level's RTL is
frozen with the patch of commit 4308e83 (specification, UHD derivative,
RTL freeze at four lanes). The outline was then fixed at the freeze
netlist's figures in flow/config_uhd.mk. The rebuild gave the same DEF
(md5 2851bc17...), so run 30's figures stand for it.

Not checked here: the kit's extra DRC rules, and a whole run on the
rebuilt layout (run 31).
