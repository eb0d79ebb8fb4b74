Run 25: the router's estimate against extraction on the compact derivative
==========================================================================

In run 22 extraction read some of the derivative's nets far above the
router's estimate: the hit-map gate copies' enable at 1.02 ns where the
estimate read 0.50 ns, and after the repeaters an ``o21ai_1`` on 187 um at
0.867 ns against 0.572 ns. The closing ECO mended the misses on sign-off
parasitics, and the cause was left open (design review, A1). Here the
estimate and the extraction are compared net by net, segment by segment
and layer by layer, on release 1.3's routed layout before the closing ECO,
on which run 22 read the misses, with its sign-off parasitics, and on run
22's trial with a buffer beside each gate copy, where the enable read 1.02
ns. No layout was changed.

``make estimate-gap`` (scripts/estimate_gap.mk, .tcl and .py) does it in
two sessions. The router reads its own database with the platform's wire
values (setRC.tcl), estimates the parasitics from the placement and from
the global routes, times each net's slews on both, and then reads the
sign-off's slow-corner SPEF and times them again. OpenROAD, whose
extraction the sign-off runs, extracts the layout that the sign-off
exported once more with the same rules (the platform's
rcx_patterns.rules, the same file as the kit's), without merging
segments or joining vias to them, so that each segment lies on one
layer. Its sums per net equal the sign-off SPEF's on every net to
0.01%, and the router's timer reads the sign-off's 0.867 ns
on the same pin within 0.5 ps. The trial's figures come from
``make estimate-gap GAP_DB=build/occ_compact_t9/final.odb
GAP_SIGNOFF=build/signoff/compact_t9 GAP_DIR=build/r3/t9
GAP_SEGMENT_NETS=_01338_``.

Cause
-----

The platform's capacitance for Metal5, 0.086 fF/um, is about that of a
lone wire (0.074 fF/um by the rules), and half its Metal2 to Metal4
values, which by the file's own note come from a correlation on five
open designs. The rules give all four layers the same capacitance. In
this layout extraction gives
Metal5 0.175 fF/um on average (0.196 at the slow corner), and a wire with
neighbours at minimum spacing on both sides reaches 0.26 fF/um, about
80% of it coupling. The four nets over the limit before the closing ECO run 88 to
94% of their length on Metal5 through the full channels, so their wire
capacitance at the slow corner is 1.9 to 2.2 times the global route
estimate's. Metal2 to Metal4 are within 12% of the extraction's averages
at the slow corner. The slow-corner SPEF also counts extracted
capacitance in units of 1.12 pF, which no estimate has, since the
platform's values serve every corner. That is most of the 13% by which
nets mostly off Metal5 read over the estimate.

==========  =======  ================  =======================================
layer       routed   R, ohm/um         C, fF/um
                     estimate / ext.   estimate / lone / full / ext. (slow)
==========  =======  ================  =======================================
Metal2      551 mm   2.535 / 0.464     0.169 / 0.082 / 0.270 / 0.145 (0.162)
Metal3      967 mm   1.543 / 0.452     0.183 / 0.078 / 0.270 / 0.173 (0.194)
Metal4      650 mm   0.631 / 0.442     0.166 / 0.075 / 0.271 / 0.168 (0.189)
Metal5      915 mm   0.684 / 0.442     0.086 / 0.074 / 0.269 / 0.175 (0.196)
Via1-Via4   382,960  2.0 / 20.0 ohm    none
==========  =======  ================  =======================================

"Lone" is a wire over the substrate with no neighbour within 2.5 um, and
"full" a wire with neighbours at minimum spacing on both sides over a
plane on the layer below, both from the rules. The extraction's figures
are averages over every routed signal net, and 50% of Metal5's
capacitance is coupling.

The recorded nets (slews in ns at the worst pin at the slow corner, wire
capacitance at the slow corner in fF, resistance summed over the
segments in ohm):

==========================  ==========  =====================  ==============  ==============
net                         routed um   slew: placement /      C: global       R: global
                            (Metal5)    global route / ext.    route / ext.    route / ext.
                                                               (coupling)      (vias)
==========================  ==========  =====================  ==============  ==============
``o21ai_1`` (``_11594_``)   189 (88%)   0.572 / 0.506 / 0.867  27.8 / 52.6     154 / 244
                                                               (78%)           (160)
``a22oi_1`` (``_33244_``)   214 (89%)   0.551 / 0.463 / 0.854  29.8 / 61.1     168 / 255
                                                               (81%)           (160)
``xnor2_1`` (``_10233_``)   265 (94%)   0.647 / 0.429 / 0.837  27.7 / 60.4     202 / 277
                                                               (69%)           (160)
``nor2_1`` (``_27839_``)    200 (88%)   0.525 / 0.422 / 0.809  25.6 / 57.2     175 / 289
                                                               (81%)           (200)
trial, enable (``inv_4``)   2054 (67%)  1.011 / 0.499 / 1.024  260.7 / 392.4   1496 / 2813
                                                               (41%)           (1900)
trial, ``nand3_1``          228 (99%)   0.613 / 0.385 / 0.902  22.4 / 62.0     180 / 261
                                                               (80%)           (160)
==========================  ==========  =====================  ==============  ==============

The first four are the four nets over 0.8 ns before the closing ECO
(the ``nor2_1`` is the one it resized). The 0.572 ns of run 22 was the
estimate from the placement, which prices every layer at the average
0.173 fF/um. The repair after global routing works on the global route
estimate, which read 0.506 ns, so extraction read that net 1.71 times
over it.

The ``o21ai_1``'s wire, segment by segment, from the report:

::

  _11594_     Metal5          29.76     13.2    7.53      6.07     0.253     0.086
  _11594_     Metal5          48.00     21.2   12.30      9.97     0.256     0.086
  _11594_     Metal5          86.88     38.3   22.50     18.82     0.259     0.086

(length in um, ohm, fF, coupling fF, fF/um extracted and estimated). The
global route had put it on Metal5 too (165.6 um against 166.3 um routed),
so the estimate saw the right layer and the right length at the wrong
capacitance. Over the six worst nets of this layout the 171.3 fF by
which the slow extraction exceeds the global route estimate is +167.1 fF
from Metal5's value per micron, +3.1 fF from Metal2 to Metal4, +35.5 fF
from the corner's 1.12, and -34.4 fF from the route itself, since the
estimate read more wire than was routed.

What the gap is not:

- Resistance, on nets of a few hundred microns. The estimate prices wire
  resistance 1.4 to 5.5 times over the extraction and vias ten times
  under (2 ohm against the LEF's 20 ohm), and the totals differ by less
  than a factor of two. On these nets the slew at the far pin is the
  driver's within 0.2 ps, so it is set by the total capacitance alone.
- Pin capacitance, which both take from the same Liberty files.
- The layer assignment of the global routes, as above.

On the 2 mm enable resistance does count. Its detailed route has 95
vias, 63 of them between Metal4 and Metal5, where the global route had
30, and 1,900 of its 2,813 ohm are vias. Its slew rises by 0.469 ns along
the wire, where the estimate had 0.074 ns.

Over the whole layout:

======================================  ======  ==============  ===============  =====
nets                                    count   estimate, pF    extracted, slow  ratio
======================================  ======  ==============  ===============  =====
half or more of their length on Metal5  2,695   133.9           195.3            1.46
the others                              46,884  340.4           383.4            1.13
all                                     49,579  474.3           578.7            1.22
======================================  ======  ==============  ===============  =====

Of the 53 nets that extraction reads at 0.6 ns or more, 43 run half or
more on Metal5. Extracted over estimated slew is 1.52 for the median of
them and 2.04 at worst.

A per-layer value cannot close this. The report also writes values
fitted to the extraction's averages at the slow corner (fitted_rc.tcl).
Sourced after the platform's, they took the 53 nets to a median of 0.91
and a worst of 1.18, and the trial's enable to 0.883 ns against 1.024 ns.
But they read 9% more capacitance than extracted over all nets, and the
trial's other enable (``inv_2``, 1,589 um) at 1.057 ns against 0.763 ns.
The spread between a lone wire and one in a full channel is more than
three to one on every layer, and only extraction knows the neighbours. The fitted values were
tried only, not taken into the flow.

The metal revision
------------------

The metal revision (flow/metal_eco.tcl) changes Metal1 to Metal3 of the
closed layout and is judged by its own sign-off on its own extraction,
so this gap does not enter its verdict. It bears on how its connections
are planned. On Metal2 and Metal3 the platform's values are close to the
extraction's averages, but a wire between neighbours at minimum spacing
reads up to 0.27 fF/um, 1.5 times the platform's Metal3 value and 1.65
times at the slow corner, and each via adds 20 ohm where the estimate
has 2. A new connection of a few hundred microns from a spare cell's
small driver can therefore pass on the estimate and miss the transition
limit on extraction, and a metal-only change can mend that only with
another spare cell. Every transition and timing figure of the revision
is therefore taken from the extraction of the changed layout, as the
closing ECO's were. The released layouts and the platform's values stay
as they are.

Not checked
-----------

- The rules themselves, against a field solver or silicon.
- The typical and fast corners (the fast SPEF counts 0.88 pF per unit)
  and the effect of the same gap on setup and hold.
- The base, the ECO revision and the grade, which use the same platform
  values.
- The router's own extraction, which the flow's final report uses.
- The metal revision's own layout, which was not compared here.
- The trial's database and parasitics stay in run 22's trial folders.
  Its settings were rejected, so a commit does not rebuild them.
