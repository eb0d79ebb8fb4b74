Run 15: power breakdown of the 135 MHz grade
============================================

The grade's released layout (run 13) draws 71.7 mW at the typical corner
with the workload, and its power goal is now 64.5 mW. Before any change
we split run 13's sign-off power into its groups, units, clock levels and
register groups, with ``make grade-power-breakdown`` (scripts/power_breakdown.tcl
and .py). The script reads the sign-off command's per-instance power and
pin activity of run 13 and times each cell of the same routed database at
the slow corner with the sign-off parasitics. Its groups add up to the
sign-off figure to the microwatt, and it fails when they don't (tried on a
power table cut short) or when an input is missing.

By group
--------

=============  ======  =========  =====
group          cells   mW         share
=============  ======  =========  =====
registers      6,262   32.12      44.8%
macros         8       18.79      26.2%
clock network  1,130   17.00      23.7%
logic          40,839  3.80       5.3%
=============  ======  =========  =====

A register is an ``sg13g2_sdfrbpq_1``. It draws 4.4 to 5.8 uW, almost all
of it clock-pin power that it pays every cycle whether it loads or holds
through its multiplexer (the 264 flops of the output FIFO draw 5.8 uW each
and never change in the workload). Switching power is 11.7 mW in all.

By unit
-------

The flat netlist keeps unit names on registers and macros only.

=====================================  ============  ==========
unit                                   registers mW  macros mW
=====================================  ============  ==========
vector upconverters (4)                14.55         --
field banks (4)                        1.44          10.52
hit-map banks (4)                      0.68          8.28
output packer ``u_out``                2.02          --
hit maps, merge and clear (2)          3.32          --
checkers (2)                           3.07          --
``u_frame_ctrl``                       1.45          --
classifier                             0.88          --
``u_ahb_regs`` and its two senders     1.50          --
projectors (2)                         1.53          --
writers (2)                            1.47          --
=====================================  ============  ==========

Clock network
-------------

The ``clk`` tree has 11 levels. Levels 1 to 9 hold 95 ``sg13g2_buf_16``
(3.63 mW) and 40 ``sg13g2_buf_8`` (0.81 mW), and levels 10 and 11
hold the leaves: 645 ``buf_4`` (7.2 mW), 254 ``buf_8`` (4.6 mW), 8 ``buf_16``
and 8 ``buf_2``. The ``hclk`` tree draws 0.37 mW. By cell: 119 ``buf_16``
4.07 mW, 346 ``buf_8`` 5.62 mW, 648 ``buf_4`` 7.21 mW, 7 clock gates 0.04 mW.
The base, with a skew bound of 0.15 ns, draws 12.0 mW of clock at 8.695 ns,
which is 14.1 mW at 7.407 ns. The grade's 2.9 mW more sits in the upper
levels' larger buffers, which the 0.10 ns bound called for.

Register groups
---------------

The share of cycles in which a group's outputs change, from the Q pins'
activity, is a lower bound of the share in which it loads (largest bit)
and the sum over its bits an upper bound. Groups of 24 flops or more with
an enable and a low share:

==================================================  =====  =====  ========  =====
group                                               flops  mW     max bit   sum
==================================================  =====  =====  ========  =====
upconverter words, 4 x (current, next, previous)    1,152  5.89   0.0116    0.30
output FIFO ``u_out.fifo``                          264    1.54   0         0
configuration shadow ``u_ahb_regs.shadow``          77     0.45   0         0
``u_frame_ctrl.act``                                76     0.44   0         0
status held data ``u_status_sender.held``           70     0.41   0         0
``u_frame_ctrl.status``                             70     0.41   0         0
writers' words and halves, 2 x 106                  212    1.09   0.0014    0.04
==================================================  =====  =====  ========  =====

The pipeline registers that load on ``advance`` (upconverter stages,
checker stages, classifier) change in 8 to 19% of cycles per bit and load
in most cycles. The field banks' read registers load every cycle by
design.

The enables themselves were then counted in an RTL run of the same
workload at 7.407 ns (``make grade-enable-census``, scripts/enable_census.sh,
which binds a counter to each enable and fails on a missing, unparsed or
empty count, a counter bound to a misspelt signal, or a bank whose
requesters don't add up):

=====================================  =====  ===================  =========
group                                  flops  enable               share
=====================================  =====  ===================  =========
upconverter ``current``, ``previous``  640    ``transfer``         5.18%
upconverter ``next_top``               256    any ``dest_top``     5.18%
upconverter ``next_bottom``            256    any ``dest_bottom``  5.18%
writers' low halves                    64     accepted even beat   0.65%
writers' words and addresses           148    accepted odd beat    0.65%
output FIFO                            264    ``push``             0
configuration shadow                   77     ``config_take``      3 cycles
status held data                       70     ``launch``           2 cycles
``act``                                76     ``start``            1 cycle
``status``                             70     start or finish      2 cycles
upconverter stages u1 to u3            1,140  ``advance``          86 to 97%
checker stages c1, c2                  256    ``advance``          86%
=====================================  =====  ===================  =========

The output FIFO never loads because ``occ_ready`` stays high in the
workload, so every beat goes straight to the output register.

SRAMs
-----

The macros' power is conditioned on their enables. At the workload each
field bank has ``A_MEN`` high 53% of the time (reads 52.7%, writes 0.3%),
and each hit-map bank reads on port A 45% and writes on port B 43% of the
time. A field bank draws 2.63 mW and a hit-map bank 2.07 mW. The
macros' Liberty gives a read 68.9 pJ (field) and 36.0 pJ (hit map), and
the power check weighs it by the product of the enable pins' high
shares, so a hit-map bank's reads count 36.0 pJ x 135 MHz x 0.449 x 0.449
= 0.98 mW.

Counted in the same RTL run, per bank and cycle:

=========================  ======  ======  ===========================================
bank                       reads   writes  use of the reads
=========================  ======  ======  ===========================================
field banks (4)            0.527   0.003   upconverters 0.103, opposite checker 0.423;
                                           all used
hit-map banks (4)          0.449   0.427   projector 0.423, classifier 0.026; of the
                                           projector's, 0.395 are discarded by the
                                           merge, which takes a newer value
=========================  ======  ======  ===========================================

93.5% of the projector's hit-map reads return a word that the merge
never uses: its own previous result, or a port B write seen since the
read was issued, replaces it. Those are reads that the function does not
use. Two other redundancies are used reads and stay: the opposite
checker reads a word that the bank's read register still holds in about
two thirds of its reads (reusing it would rely on the macro's output
holding between reads), and the upconverters and the classifier read the
same words again on every pixel line (removing that needs row buffers).

Slack
-----

Of 40,839 timed logic cells, 38,251 have over 1 ns of setup slack. They
draw 3.51 mW, 2.62 mW of it switching (22% of all switching power). Cells
larger than size 1 among them draw 0.74 mW (707 gates and 1,380 buffers).

Static drop
-----------

The worst drop, 2.63 mV, is on the VDD rail at y = 408.24 um, at
x = 1397 um. The rows stop 4 um short of ``u_bwd_field.u_bank1``, and the
nearest VDD strap east of the rail's last via stack (x = 1339.5 um) lies
over the macro, so the rail's last 70.7 um is fed from the west alone.
A level-3 ``buf_16`` of the backward direction's gated tree
(``clkbuf_3_1_0__00558_``, 39.6 uW) sits at its far end and draws 33 of
the 43 uA on it. The base's worst (1.10 mV) is on the same kind of dead
end with a ``buf_8`` (16 uW). 56 VDD rails end so at the east macro edge,
and 54 VSS rails at the west one. About 1.9 mV of the 2.63 mV is the
solver's: it slices the rail where the pin shapes of the rows above and
below end 5 to 10 nm apart and gives each slice that width, so two such
slivers on this rail read 10 and 38 ohm, where the metal has about
1 mohm. Without them the spot reads about 0.70 mV, and the base's worst
about 0.73 mV. The figure moves with the clock tree's largest buffers,
so each attempt reports it again.

Levers and estimates
--------------------

We need 7.2 mW. Each lever is estimated from the tables above before any
run, and the gating estimate counts the flops alone, because the leaf
buffers' share is in the clock network that lever 1 also acts on.

==========================  ============================================  ========
lever                       basis                                         estimate
==========================  ============================================  ========
1. tree skew bound 0.14 ns  about a third of the 2.8 mW of ``buf_16`` at  0.6 mW
                            levels 8 and 9 goes to ``buf_8``
2. power recovery           about 40% of the 0.74 mW in oversized cells   0.3 mW
                            with over 1 ns of slack
3. clock gates              1,921 flops x 5.0 uW x (1 - load share),      9.1 mW
                            less 21 gates x 6 uW
3. hit-map reads not        port A enable 0.449 to 0.054 a bank:           3.9 mW
   issued                   4 x 4.86 mW x (0.449² - 0.054²)
==========================  ============================================  ========

The 7.2 mW are assigned as 0.6 mW to lever 1, 0.3 mW to lever 2 and the
other 6.3 mW to lever 3, whose gates alone were estimated to cover it.
The hit-map reads were counted after the gates had been reviewed, and
were added to lever 3 as a third attempt (run 18). Not counted: buffers that balance each gate's
own delay in the tree, and switching at the gated flops' data pins once
their hold multiplexers are gone.

The recovery setting must keep sign-off setup at or above +0.20 ns at the
slow corner in ``func`` and ``atspeed``, stated before the first attempt.
The bound allows 0.04 ns for the wider skew bound and leaves the rest
for the gates' enables, which are timed against a clock that arrives at
the gate before it reaches the registers.
