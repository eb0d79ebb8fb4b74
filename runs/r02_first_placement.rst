Run 02: first placement of the full design
==========================================

``make place`` on commit 1c2fb9c: floorplan from the 54% rule, scan swap,
power grid, read registers held at their macros, global placement, eight
chains stitched by location, placement repair and legalization, all at the
slow corner.

Floorplan and placement
-----------------------

- Core 2,183.5 x 1,561.1 um inside a die of 2,217.6 x 1,583.8 um (1.400:1).
  Utilization by the plan's rule 54.00%; 58.3% after placement, with 46,766
  cells and 760,629 um2 of standard cells.
- Macros in four rows flush with the west and east edges: forward hit map R0
  at the top (bank 1 ends at the keep-out), forward field R0, backward field
  MX, backward hit map MX. Channels 124.5 um, centre band 489 um.
- Scan: 6,262 scan flops in eight chains (848 or 849 on ``clk`` in chains 0
  to 6, 325 on ``hclk`` in chain 7); ``scan_en`` has a buffer tree with at
  most eight loads a net.
- Floorplan check: 14 passed, 0 failed.

Timing
------

::

  global placement: density overflow 0.0996, worst slack max -5.923, tns max -1261.369
  after placement: worst slack max 0.241, tns max 0.000
  trial global route: usage 20.97%, overflow 56 tracks (worst edge 5 horizontal, 3 vertical)

After global placement, before any buffering, the worst path ran from the
hit map's ``clearing`` flag into ``merge_word`` over unbuffered high-fanout
nets (-5.92 ns). Repair buffered it, and the worst paths after placement
are the checker's C1 stage:

::

  u_fwd_checker.round_take[1]/D    required 8.08  arrival 7.84  slack 0.24
  u_fwd_checker.round_take[0]/D    required 8.10  arrival 7.79  slack 0.31
  u_out.occ_data[18]/D             required 8.08  arrival 7.22  slack 0.87
  u_bwd_checker.round_take[0]/D    required 8.05  arrival 7.11  slack 0.94

C1 takes the upconverter's pixel vector through the target sum, the slot
wrap, the word address (slot times 30) and the conflict planning in one
cycle, about 35 gate levels. It is the first candidate for an RTL split if
the clock tree takes the margin. The equivalence check of the placed, scan
stitched netlist against the RTL passed, and the early sign-off passed lock,
sdc, constrained and exceptions on the placed layout.

What was not judged: hold (no clock tree yet), routing, IR drop.
