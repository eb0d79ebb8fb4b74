Run 20: the compact derivative's outline and floorplan
======================================================

Before the derivative's first layout we measured where the base's cells
and wires sit, on the base's routed layout as released (run 09, final DEF
cf62ba79), with ``make region-census`` (scripts/region_census.py). The
regions are the ones that the four macro rows leave. A flat netlist's gate
has no unit name, so it takes the unit of the nearest register or macro
through nets of up to 32 pins. Wires are counted where they cross a
region's sixth, third, half, two thirds and five sixths (a vertical cut
for the horizontal layers, a horizontal cut for the vertical ones), and
the largest count of the five is set against the tracks across the cut.

Base, by region
---------------

===================================  ========  ========  ==========  =======
region                               width um  height    cells um2   density
                                               um
===================================  ========  ========  ==========  =======
north hit-map row, corridor          611.6     219.8     36,910      0.275
north channel                        2,182.6   125.7     86,674      0.316
north field row, corridor            613.6     191.3     67,675      0.576
centre band                          2,182.6   489.1     381,352     0.357
south field row, corridor            613.6     191.3     60,991      0.519
south channel                        2,182.6   124.2     74,447      0.275
south hit-map row, corridor          811.6     219.8     77,121      0.432
all                                                      785,178
===================================  ========  ========  ==========  =======

The band holds the checkers (67,106 um2), the field writers (70,825), the
classifier (44,065) and most of the upconverters (145,009). The channels
hold the projectors' merge next to their hit maps and the projectors'
upconverters, and the south hit-map corridor the AHB registers (44,210).

=============================  ===========  ======  ======  =================
region, cut, layer             wires (max)  tracks  usage   at the derivative
=============================  ===========  ======  ======  =================
north channel, Metal5          127          299     0.425   0.56 at 94.4 um
north channel, Metal3          101          299     0.338   0.45 at 94.4 um
south channel, Metal5          102          296     0.345   0.45 at 94.4 um
centre band, Metal5            461          1,164   0.396   0.51 at 380 um
centre band, Metal3            375          1,164   0.322   0.41 at 380 um
north field corridor, Metal4   520          1,278   0.407   0.65 at 383 um
north field corridor, Metal2   330          1,278   0.258   0.41 at 383 um
south field corridor, Metal4   412          1,278   0.322   0.52 at 383 um
=============================  ===========  ======  ======  =================

Outline
-------

At 1.4:1 under 2,806,000 um2, on the row and site grid with the base's
margins (16.32 um each side, 11.34 um top and bottom): 368 rows of 4,067
sites, a die of 1,984.80 x 1,413.72 um (2,805,951 um2, 1.404:1) and a core
of 1,952.16 x 1,391.04 um. The freeze netlist's 615,134 um2 of cells and
1,203,010 um2 of macros fill 67.95% of the core less the keep-out, the
derivative's own starting utilization.

Band and channels
-----------------

The four macro rows take 822.22 um, which leaves 568.82 um. Two splits were
weighed:

- Equal density. Each strip keeps its share of the base's cells (north
  channel with the north hit-map corridor 123,584 um2, band with the field
  corridors 510,018 um2, south channel with the south hit-map corridor
  151,568 um2), and all three fill the same share of their room: a band of
  413.6 um and channels of 75.5 and 79.9 um. The north channel would then
  carry its 127 Metal5 and 101 Metal3 wires on 180 tracks each, 71% and 56%
  of them, where the base used at most 43%.
- Channels sized by their wires. The north channel's Metal5 at no more
  than about 56% of its tracks needs 95 um. The floorplan script keeps both
  channels equal, so a band of 380 um gives channels of 94.4 um. The band's
  Metal5 then runs at 51% (base 40%), the strips fill 0.58 (band), 0.47
  (north) and 0.49 (south) of their room at the base's cell area, and the
  band stays above the 277 um that the west and east pin columns need.

We took the second: a band of 380 um (``BAND_HEIGHT``), channels of 94.4
um, and the base's channel floor of 60 um. The risk that stays is the
north field corridor, 383 um wide against 613, whose Metal4 carried 520
wires across the field row in the base, 65% of the derivative's tracks.
No region is kept out of placement for it: the first layout's global
route judges it.

Other settings
--------------

- No ECO room: the band and corridor strips at 30% and the 30 um at 50%
  beyond the read registers are left out (``ECO_ROOM = 0``), which gives
  back 2.7% of the base's room.
- The south pins in the base's order, the whole group centred on the
  corridor between the south hit-map banks (``SOUTH_PIN_GROUP = centred``):
  ``haddr[0]`` at 808.24 um and ``test_mode`` at 1,176.56 um, with the banks'
  halos ending at 705.81 and 1,278.99 um. ``clk`` stands at 1,107.60 um.
- TopMetal1 pairs at a pitch of 48.48 um from an offset of 26.72 um, chosen
  by flow/pdn.tcl so that every rail ending at a macro's halo or at the
  keep-out (three west and three east ends) has a pair within 13.68 um of
  its end (``PDN_STRAPS = rail_ends``). The base keeps 75.6 um and 30 um.
- Spare clusters on a 175 um grid (section Spare cells of the
  specification): 56 clusters, 1.2% of the placed cell area.
- Placement density 0.64, against 0.60 in the base, for about 54% of the
  room.
