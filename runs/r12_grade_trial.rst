Run 12: trial of the released base at 7.407 ns
==============================================

Before anything was changed for the 135 MHz grade, we timed the released
base (run 09's routed database, ``build/occ/final.odb``, final DEF md5
cf62ba79c73b98c84b97362c56530c70) with its sign-off parasitics at the slow
corner and the grade's function constraints (``constraints/occ_135_func.sdc``:
``clk`` at 7.407 ns, the same port budgets in nanoseconds, 60 ps of hold
uncertainty). ``make trial CENSUS_SLACK=S`` runs scripts/endpoint_census.tcl,
which counts the setup endpoints under S by the kind of path (an SRAM at
the start or end, a port at either end, else the capturing register's unit)
and lists the worst paths. Each run takes about two seconds.

Counts
------

Endpoints under each bound, with the worst slack of each kind:

=======================  ========  ==========  ==========  ==========  =========
kind                     under 0   under +0.3  under +0.6  under +1.0  worst ns
=======================  ========  ==========  ==========  ==========  =========
SRAM read                0         0           98          384         +0.505
SRAM input               0         0           0           0           > +1.0
checker                  4         12          38          90          -0.317
upconverter              3         12          69          306         -0.185
projector and merge      0         0           1           21          +0.398
classifier               0         1           1           9           +0.222
field writer and memory  0         0           0           0           > +1.0
control                  0         0           0           34          +0.677
ports                    0         17          221         441         +0.091
total                    7         42          428         1,285
=======================  ========  ==========  ==========  ==========  =========

Only seven endpoints fail, all in the backward and forward checkers and
their vector upconverters. The upconverter count includes the projectors'
own upconverters (one of the three under 0 is ``u_bwd_projector``'s).

Worst paths
-----------

::

  -0.317  u_bwd_checker.u_upconv.u3_x[1] -> u_bwd_checker.round_take[1]
  -0.284  u_bwd_checker.u_upconv.u3_x[1] -> u_bwd_checker.round_take[0]
  -0.185  u_bwd_checker.u_upconv.u2_vertical_weight[1] -> u_bwd_checker.u_upconv.u3_vec[8]
  -0.120  u_fwd_checker.u_upconv.u3_vec[11] -> u_fwd_checker.round_take[1]
  -0.035  u_bwd_checker.u_upconv.u2_vertical_weight[1] -> u_bwd_checker.u_upconv.u3_vec[7]
  -0.020  u_bwd_projector.u_upconv.u2_vertical_weight[2] -> u_bwd_projector.u_upconv.u3_vec[23]
  +0.091  bwd_valid -> u_bwd_writer.in_ready
  +0.505  u_bwd_hitmap.u_bank0.u_macro/A_DOUT[21] -> u_bwd_hitmap.u_bank0.rd_q[21]

The worst path has 30 cells between the launching and capturing flops,
with 6.91 ns from the launching clock pin to the D pin, 0.48 ns of it in
the flop (excerpt):

::

     5    0.066    0.862    0.713    5.049 ^ _39240_/Y (sg13g2_xnor2_1)
     5    0.027    0.321    0.493    5.541 v _39242_/Y (sg13g2_inv_1)
     6    0.051    0.209    0.571    7.068 v _39256_/X (sg13g2_or4_2)
     1    0.008    0.090    0.326    8.656 v _39443_/X (sg13g2_or4_1)
                   0.205    0.001    8.882 ^ u_bwd_checker.round_take[1]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
     launch clock at the flop 1.970 ns, capture clock 1.742 ns after the edge,
     setup 0.371 ns, uncertainty 0.260 ns

Three things stand out. The netlist was mapped for 8.695 ns, so the
checker's round and bank logic is a chain of small gates, with an
``xnor2_1`` driving five loads at 0.86 ns of slew. The capturing flop's
clock arrives 0.23 ns before the launching flop's, which costs this path
as much as the whole miss of the forward checker. And the transition limit
of 0.8 ns, which the base did not have, already binds on that net.

The plan
--------

- Synthesis against the grade's own constraints (7.407 ns) at high effort,
  so that the checkers' logic is mapped for the period and the transition
  limit.
- Setup repaired with 0.15 ns beyond the limit, since the router's
  estimate read the base 0.11 ns better than the sign-off parasitics.
- Transitions repaired to 10% under 0.8 ns.
- A tree with a tighter skew bound (0.1 ns against the base's 0.15 ns),
  for the skew aim of 0.2 ns and for paths like the worst one above.
- Ports keep +0.09 ns on the base's layout and SRAM reads +0.5 ns, so
  neither needs a change of its own. No RTL change is planned.
