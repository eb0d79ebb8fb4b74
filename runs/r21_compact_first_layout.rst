Run 21: the compact derivative's first layout
=============================================

The first layout took run 20's floorplan as derived (band 380 um, channels
94.4 um, no ECO room, south group centred, TopMetal1 pairs at every rail
end, 56 spare clusters) with the base's other settings and a transition
repair margin of 10% (commit 0fead34, ``make compact-final``, about two
minutes from synthesis).

Placement and global route
--------------------------

=======================================  =========================  =========================
figure                                   base, run 09               derivative, run 21
=======================================  =========================  =========================
placed cells, area                       46,335, 754,558 um2        47,278, 767,121 um2
placed utilization (core less keep-out)  58.1%                      73.6%
setup after placement (estimate)         +0.361 ns                  -0.025 ns
trial global route, usage                21.4%                      32.0%
global route: edges over the adjusted    38 edges, 49 tracks        484 edges, 645 tracks
capacity (all with free tracks)
worst slack at global route              --                         +0.80 ns
=======================================  =========================  =========================

No gcell edge ran out of tracks. The edges over the adjusted capacity lie
in the north channel next to the hit-map banks' inner edges (horizontal,
168 tracks over in the west half), in the narrow strip between the west
field bank and the die's edge (vertical, 272), in the north field
corridor (vertical, 96) and at the band's south edge where the south
corridor opens (27). The tightest area, at the north field corridor's
bottom east corner, reached 108% of what detailed routing can fill, on
0.1% of the die. Timing was met with room, so detailed routing was
started. It ended with no violation after eight passes.

Sign-off checks
---------------

``signoff run signoff/occ_compact.toml --only
slack,electrical,clocks,placement,power,ir`` passed every item: setup
+0.827 ns, hold +0.064 ns, power 59.62 mW (clock 12.10 mW), static drop
0.047%.

The clock tree report on the routed layout with those parasitics showed
the miss that the checks don't judge:

=========================  ==============  ==============
figure                     slow            fast
=========================  ==============  ==============
register latency, mean     1.740 ns        0.737 ns
register skew              0.189 ns        --
SRAM lead                  0.614 ns        0.253 ns
=========================  ==============  ==============

On the smaller die the register tree has 10 levels and reaches the
registers 0.2 ns sooner than the base's, while the SRAM branch keeps its
delay, so the lead is under the 0.80 to 0.90 ns aimed at and the fast one
under 0.31 ns. Routing added 0.05 ns to the slow lead and 0.014 ns to the
fast one against the tree stage's estimate (0.565 and 0.239 ns).
