Motion-occlusion classifier: specification
==========================================

The motion-occlusion classifier (``occ_top``, sign-off level ``occ``) labels every
pixel of a frame pair of a 1080p frame-rate converter as visible in both frames,
covered, uncovered or unreliable. It reads the forward and the backward block
vector fields of the motion estimator and sends a 2-bit class and a 6-bit error
per pixel to the interpolator. It is one flat hardened block in IHP SG13G2 with
eight SRAM macros, clocked at 115 MHz (``clk``, 8.695 ns), with an AHB-Lite
register port on a 50 MHz fabric clock (``hclk``) that is asynchronous to
``clk``.

The ports and registers, as seen from outside, are in the interface notes
(doc/interface.rst). This document gives the function, the memories and the
sequencing that the reference model and the RTL both follow, and derives the
main sizes and margins.

Frames and vectors
------------------

A frame is ``W x H`` pixels, cut into blocks of 8 x 8 pixels, so it has
``BW = W/8`` block columns and ``BH = H/8`` block rows. The default is 1920 x
1080 (``BW`` = 240, ``BH`` = 135). ``BW`` is a multiple of 4 from 8 to 240 and
``BH`` runs from 8 to 135. Frame A is the earlier frame and frame B the later
one.

The forward field holds one vector per block of A, pointing to where that
content lies in B. The backward field holds one vector per block of B,
pointing back into A. A vector is 16 bits:

=========  =====  ==========================================================
bits       name   meaning
=========  =====  ==========================================================
[8:0]      vx     horizontal motion in half pixels, two's complement (-256 to 255)
[15:9]     vy     vertical motion in half pixels, two's complement (-64 to 63)
=========  =====  ==========================================================

Each field arrives on its own stream in block rows, top row first, left block
first. A beat carries two vectors, block ``2k`` in bits [15:0] and block
``2k+1`` in bits [31:16], so a block row is ``BW/2`` beats and a frame pair
is ``BH * BW/2`` beats on each stream. Frame pairs follow each other on the
streams without any marker: the block counts beats.

Function
--------

All arithmetic below is exact integer arithmetic. ``>>`` is an arithmetic
shift (floor division by a power of two), and ``clamp(v, lo, hi)`` limits
``v`` to the range.

Pixel vector
~~~~~~~~~~~~

Every pixel gets a vector by bilinear interpolation between the four nearest
block centres. For pixel ``(x, y)`` with ``x = 8*bx + ox`` and
``y = 8*by + oy``:

- ``cx = bx - 1`` if ``ox < 4``, else ``cx = bx``, and ``wx = (2*ox + 9) mod 16``
- ``L = clamp(cx, 0, BW-1)``, ``R = clamp(cx+1, 0, BW-1)``
- ``cy``, ``wy``, ``T`` and ``Bo`` likewise from ``by``, ``oy`` and ``BH``

For each component ``c`` (vx, then vy separately), with ``F`` the field:

- ``top = (16-wx)*F[T][L].c + wx*F[T][R].c``
- ``bot = (16-wx)*F[Bo][L].c + wx*F[Bo][R].c``
- ``v.c = ((16-wy)*top + wy*bot + 128) >> 8``

The weights are in sixteenths, so ``wx`` is 9, 11, 13, 15, 1, 3, 5, 7 for ox =
0 to 7. The result is a convex combination rounded to the nearest integer,
so it stays within the range of its four inputs and keeps the vector format.
The forward pixel vector ``vf(x, y)`` comes from the forward field and the
backward pixel vector ``vb(x, y)`` from the backward field.

Target block
~~~~~~~~~~~~

A pixel's centre lies at ``2x+1`` half pixels. Moving it by ``v`` gives

- ``TX = 2*x + 1 + v.x``, ``TY = 2*y + 1 + v.y``
- target block ``tbx = TX >> 4``, ``tby = TY >> 4``

The target is inside the frame when ``0 <= tbx < BW`` and
``0 <= tby < BH``. Because ``|v.y|`` is at most 32 pixels, a pixel of block
row ``r`` targets rows ``r-4`` to ``r+4`` only.

Hit maps
~~~~~~~~

The forward projector moves every pixel of A by ``vf`` and counts, for every
block of B, how many pixels land in it: ``HF[tby][tbx]``. The backward
projector moves every pixel of B by ``vb`` and counts into ``HB``, over the
blocks of A. Counts are 8 bits and saturate at 255. Targets outside the frame
are not counted. A block of B with few forward hits is content that no part of
A moves to, which is how uncovered content shows. A block of A with few
backward hits is content that disappears.

Round trip
~~~~~~~~~~

For every pixel ``(x, y)`` the forward check takes the target block of
``vf(x, y)`` in B and the backward field's block vector ``w`` there, not
interpolated, and computes

- ``ef = |vf.x + w.x| + |vf.y + w.y|`` (half pixels, 0 to 640)
- ``okf = ef <= THR_FWD``

The backward check does the same with ``vb(x, y)`` and the forward field's
block vector at its target in A, giving ``eb`` and ``okb`` against
``THR_BWD``. A target outside the frame fails its check, and its error
counts as 63.

Class and error
~~~~~~~~~~~~~~~

For every pixel, with ``hf = HF[by][bx]`` and ``hb = HB[by][bx]`` (the
pixel's own block in both hit maps) and ``HIT_MIN`` from the registers:

- ``cov = not okf and hb < HIT_MIN``
- ``unc = not okb and hf < HIT_MIN``

=======  =============  =====================================================
class    name           condition, tried in order
=======  =============  =====================================================
0        visible        ``okf and okb``
1        covered        ``cov and not unc``
2        uncovered      ``unc and not cov``
3        unreliable     any other case, and degraded pixels (below)
=======  =============  =====================================================

The error is ``min(63, max(ef, eb))``, with a target outside the frame
counting as 63. A degraded pixel has class 3 and error 63.

The result of a pixel is one byte, class in bits [1:0] and error in bits
[7:2]. The output stream sends four pixels a beat in raster order of the
whole frame, the leftmost pixel in bits [7:0], so a frame pair is ``W*H/4``
beats.

A frame pair's ``DEGRADED`` figure counts every degraded pixel once, whether
one check, both, or a row mark degraded it. ``DROPPED`` counts the hits that
the projectors dropped beyond their row budgets. A hit on a block already at
255 is not counted.

Memories
--------

Every macro sits behind a wrapper (``sram_sp_512x64``, ``sram_tp_512x32``)
whose macro instance is ``u_macro``. BIST inputs are tied off, and
``A_DLY`` and ``B_DLY`` are tied to 1 as the kit's datasheet requires.

===============================  ===============================  ============================================
instance                         macro                            contents
===============================  ===============================  ============================================
``u_fwd_field.u_bank0``, ``1``   RM_IHPSG13_1P_512x64_c2_bm_bist  forward field, 12 block rows
``u_bwd_field.u_bank0``, ``1``   RM_IHPSG13_1P_512x64_c2_bm_bist  backward field, 12 block rows
``u_fwd_hitmap.u_bank0``, ``1``  RM_IHPSG13_2P_512x32_c2_bm_bist  ``HF``, 11 block rows; port A reads, port B writes
``u_bwd_hitmap.u_bank0``, ``1``  RM_IHPSG13_2P_512x32_c2_bm_bist  ``HB``, 11 block rows; port A reads, port B writes
===============================  ===============================  ============================================

Address maps
~~~~~~~~~~~~

A column group is four adjacent blocks, ``g = bx >> 2``, which is one word:
four vectors of 16 bits in a field word, four counts of 8 bits in a hit-map
word, block ``4g+i`` in bits ``[16i+15:16i]`` or ``[8i+7:8i]``. For block row
``by`` of the frame:

- bank = ``(g + by) mod 2``
- field word address = ``(by mod 12) * 30 + (g >> 1)``
- hit-map word address = ``(by mod 11) * 30 + (g >> 1)``

Horizontally and vertically adjacent words therefore always lie in different
banks. A field bank uses 360 of its 512 words, and a hit-map bank 330. The
ring slots restart at 0 with every frame pair.

Field bank access
~~~~~~~~~~~~~~~~~

Each field bank serves one access a cycle. Its requesters, in fixed priority:

1. the field's writer (one write every second beat, at most 30 a bank a row)
2. the field's projector upconverter (reads, two words per column group)
3. the field's checker upconverter (reads, two words per column group)
4. the opposite direction's round-trip checker (reads)

A refused request waits and its stream stalls. A stall of this kind never
changes a result. The writer and the upconverters together take at most
990 cycles a bank a block row from the checker, so they cannot starve it.

Hit-map access
~~~~~~~~~~~~~~

Port A of a hit-map bank reads for the classifier (first) and the projector
(second). Port B writes only the projector's merged words and clears. The
classifier reads one word for every 16 cycles at two lanes and fetches it
one column group ahead.

Lanes, conflicts and the row budgets
------------------------------------

The block handles ``LANES`` pixels a cycle in each direction (``occ_pkg``,
planned 2, accepted 2 to 4; only 2 is built and tested). The pixels of one
cycle, a pixel group, are ``x = LANES*k`` to ``LANES*k + LANES - 1`` of one
line, so they always share one block and one half of it, and lane ``l`` is
pixel ``x + l``.

The round-trip checker of each direction reads the opposite field at its
lanes' targets. Lanes that need the same word share one read, and a lane
whose target is outside the frame needs no word. A conflict is
a pixel group in which lanes need different words in the same bank. Its
lanes are served in lane order, one word a bank a cycle, so a conflict costs
one extra cycle at two lanes. The projector has the same rule for its
hit-map words.

A legal but adversarial field can make every pixel group conflict, which
would take a frame pair to about 2.1M cycles. Each block row therefore has a
conflict budget, counted in extra cycles:

- The checker's budget (``BUDGET.CHK``, default 2,048) is shared by both
  directions of one checker row. A pixel group that conflicts in either
  direction takes one extra cycle and uses one unit while any is left. Once
  the row's budget is spent, the lanes of a conflicting direction that would
  need the extra cycle are not served, and their pixels are degraded (class 3,
  error 63), whatever the other direction found.
- Each projector has its own budget (``BUDGET.PRJ``, default 2,048) for each
  of its rows. Once it is spent, the hits that would need the extra cycle are
  dropped, counted in ``DROPPED``, and the target block row is marked in its
  hit map. The budget belongs to the projector's own (source) row. Every
  pixel of a block row that is marked in either hit map is degraded when it
  is classified, because its hit counts are incomplete.

The forward checker and the forward projector compute the same targets in
the same ring layout, so they meet the same conflicts, and so do the two
backward units; only the budgets and what happens beyond them differ.

Only conflicts use the budgets. Cycles lost to stream stalls, bank refusals
by higher-priority requesters, hit-map reads by the classifier and waits at
row starts are never counted, so the results depend only on the fields, the
frame size and the registers, never on stream timing. For two lanes the rule
is exact: in raster order within the row, the ``n``-th conflicting pixel
group is served normally when ``n <= budget``, and lane 1 of each
conflicting direction is degraded (checker) or dropped (projector) after
that.

Budget size
~~~~~~~~~~~

A frame pair must finish within 1.6M cycles. A checker row takes 8 lines of
``W/LANES`` = 960 cycles at 1080p and two lanes, or 7,680 cycles. The
pipeline keeps the projector five rows ahead, so a frame pair spans 140 row
slots and takes about 140 x 7,680 = 1,075,200 cycles without contention.
1,600,000 / 140 leaves 11,428 cycles a slot. Bank refusals by the writer and
the upconverters cost the checker at most 990 cycles a row, line starts
about 40, and the projector's row has the same shape with the classifier's
hit-map reads (at most 480 cycles) and its clear (30) in their place. With
a budget of 2,400 the bench's projector contention field took 11,422 cycles
in its longest row (bench run ``test=contention``), six cycles short of the
slot. The default budgets are therefore 2,048, which keeps about 350 cycles
a row of margin.

Row sequencing
--------------

Each unit counts the block rows that it has finished in the current frame
pair, and ``frame_ctrl`` holds them apart. A row is released at the tail of
the pipeline, never at its head, because an output stall can hold the last
pixels of a row for any length of time. The checker has finished row ``r``
when the last beat of that row has been accepted at ``occ_data``.

========================  ===================================================================
unit                      may start block row ``k`` when
========================  ===================================================================
writer (each field)       ``k < 12``, or the checker has finished row ``k - 8``
projector (each)          its writer has finished row ``min(k+1, BH-1)``, and the checker
                          has finished row ``k - 7``
checker                   both projectors have finished row ``min(k+4, BH-1)``
========================  ===================================================================

These follow from the reads:

- A projector of row ``s`` writes target rows ``s-4`` to ``s+4``, whose
  hit-map slot held row ``s-7``. The checker of row ``r`` reads hit-map row
  ``r``, which is complete once projector rows ``r-4`` to ``r+4`` of both
  directions are done. Both projectors are awaited, so a pause on one field
  stream can never let the other direction's checker read an unwritten
  row.
- Field row ``q`` is read by the opposite checker at rows ``q-4`` to
  ``q+4``, by its own checker at ``q-1`` to ``q+1`` and by its projector at
  ``q-1`` to ``q+1``. The projector is never more than six rows ahead of the
  checker, so row ``q`` is free once the checker has finished row ``q+4``,
  and writing row ``k`` into the slot of row ``k-12`` waits for checker row
  ``k-8``.
- The first row of a frame pair starts in any unit only once the checker has
  finished every row of the previous frame pair. The old frame's last rows
  share slots with the new frame's first ones, so this prevents the new
  projector from writing, or clearing, a slot whose old row is still to be
  classified.

Before a projector starts row ``s`` it writes zero to the 60 words of the
slot of row ``s+4`` (rows 0 to 4 before row 0), skipping rows past
``BH-1``. The row mark of that slot is cleared with it. By the rule above,
the slot's previous row has been classified by then.

Hit-map merge
-------------

Neighbouring pixels nearly always hit the same hit-map word, so the
projector reads a word, adds its lanes' increments and writes it back in a
pipeline that can touch the same word every cycle. The merge uses the
newest value of the word:

- The read is captured in a register at the macro, with no logic between.
- From the cycle its read is issued until its merge, the read compares its
  address with every port B write, and takes the written word on a match.
  This includes a write in the same cycle as the read, which the two-port
  macro does not resolve.
- The merge also takes its own result of the previous cycle when the
  address matches.

The patterns that a forward from the merge and write registers alone would
miss are A, -, -, A (a write lands in the cycle the second read is issued)
and A, B, A. Both arise where targets fold back across a column group at a
moving edge.

Reset
-----

``rst_n`` resets the core (``clk``) domain. It is asserted asynchronously and
released through a two-stage synchronizer, which ``test_mode`` bypasses.
``hresetn`` resets the fabric (``hclk``) domain. AHB releases it in step with
``hclk``, so ``ahb_regs`` uses it directly, and a transfer in the first cycle
after its release is served.

A core reset alone:

- ends the frame pair in progress. Pixels in flight are lost, and the output
  stream starts again with the first beat of a new frame pair. The block
  takes the next beat of each field stream as the first of a new frame pair,
  so the estimator restarts both fields with a new frame pair.
- drops ``fwd_ready``, ``bwd_ready`` and ``occ_valid`` at once and keeps the
  ready outputs low until both hit maps are cleared (330 words a bank, 330
  cycles) and a configuration transfer has completed.
- makes the core ask the fabric side for the configuration again. The AHB
  registers keep their values, except that ``STATUS.BUSY`` reads 0 until the
  core holds a configuration again, and status updates that were in flight
  may be lost.

A fabric reset alone:

- returns the AHB registers to their reset values and clears the interrupt.
- clears the core's configuration flag through a copy of ``hresetn`` on
  ``clk``, asserted at once and released through a two-stage synchronizer
  (bypassed in test mode, as the core reset's). A frame pair in progress
  finishes with the configuration it started with; no other starts while
  ``hresetn`` is low.
- sends the reset values to the core in a new configuration transfer, which
  sets the flag again with ``CTRL.EN`` 0. So no frame pair starts after the
  reset until ``CTRL.EN`` is written with 1, and that one uses the registers
  as written after the reset.

No stream transfers data while the core is in reset, and the AHB port
answers only once ``hresetn`` is high.

Configuration and status crossings
----------------------------------

The configuration (``CTRL.EN``, frame size, thresholds, ``HIT_MIN``, budgets)
crosses to ``clk`` as one word of 77 bits, by a four-phase request and
acknowledge handshake with held data:

1. On the fabric side a transfer is due after any write to a configuration
   register, after ``hresetn``, and while the core reports that it has no
   configuration (after either reset).
2. When it is due, the request is low and the synchronized acknowledge is
   low, the fabric side copies the registers into the held data and raises
   the request.
3. The core side, seeing the synchronized request high and its acknowledge
   low, copies the held data into its shadow and raises the acknowledge. The
   fabric side then lowers the request, and the core lowers the acknowledge.

A write during a transfer makes another one due, so the shadow always ends
up equal to the registers. Held data and shadow registers have no reset.
The acknowledge synchronizer on the fabric side resets to 1, so after
``hresetn`` the fabric side waits until it has seen the acknowledge low.
Handshake levels rather than edges are used on both sides, so a reset of
either side in mid-handshake neither loses nor repeats a copy.

A frame pair uses the shadow as it was when it started. A write is used
from the first frame pair that starts after its transfer has completed
(``CFG_PENDING`` reads 0); a frame pair never uses part of a transfer.

Status crosses the other way with the same handshake, when a frame pair
starts and when it ends. It carries a busy flag, an end flag, and the frame
pair's cycle count, degraded pixels and dropped hits. On an end transfer the
fabric side stores the figures, counts the frame pair in ``FRAMES`` and sets
``IRQ.DONE``. A start transfer that has not left when the frame pair ends is
replaced by the end transfer. Synchronizers, both handshakes, the status
registers and ``irq`` run on the ungated ``hclk``, so a frame's end reaches an
idle bus.

Frame pair
----------

A frame pair starts when the core is idle, its hit maps are cleared, it
holds a configuration and the shadow's ``CTRL.EN`` is 1. It copies the
shadow and raises the ready outputs a few cycles later. ``CYCLES`` counts
from the first cycle of the frame pair in which ``fwd_ready`` or
``bwd_ready`` is high to the cycle in which its last output beat is
accepted, both included. It ends when the checker has finished row ``BH-1``,
and the next one may start in the following cycle.

Pipeline and latency
--------------------

The checker path is one lockstep pipeline for both directions, from the two
checker upconverters to the output packer. Its stages, one cycle each:

=====  ==========================================================================
stage  work
=====  ==========================================================================
U1     select the four block vectors of the pixel group from the word registers
U2     horizontal products for each lane
U3     vertical products, sum and rounding: pixel vectors
C1     target block, bank, word address, vector select; conflict detection
C2     opposite field read request, arbitration, macro samples the address
C3     read data lands in the register at the macro
C4     bank and vector select beside the banks, carried across to the checker
C5     sum and L1 norm
C6     compare, join both directions and hit counts, class and error
C7     output register, packing into 32-bit beats
=====  ==========================================================================

The upconverters fetch the next column group's two words as soon as the
stream enters a group, 16 cycles ahead at two lanes. During the last group
of a line, which needs no next group, they fetch the first group of the next
line. Only the first line of a row waits for its words. Stages U1 to C2
stall together on a conflict or a refused read. Stages after C2 never stall:
the output packer keeps a buffer for every pixel that can be in flight, and
the upconverters issue a pixel group only when there is room for it.

A pixel group reads its own block vectors in U1. From that cycle to the
cycle its output beat is first presented takes 11 cycles without contention
(10 stages, and the wait for the beat's other two pixels at two lanes),
against the 12 that the interpolator's line delay allows. An assertion in
the RTL checks this on every pixel group that met no stall.

Clocks, gating and scan
-----------------------

- ``clk`` (8.695 ns) clocks the core and ``hclk`` (20 ns) the AHB
  registers. They are asynchronous.
- Clock gates (``clock_gate``, on sg13g2_slgcp_1) stop each direction's
  writer, projector and hit-map merge when no frame pair is in progress and
  no clear runs, and the AHB configuration registers except when they are
  written. The gates' test enable is ``scan_en``.
- Full scan with eight chains: chains 0 to 6 on ``clk`` and chain 7 on
  ``hclk``, so no chain changes clock, and no chain ends on a
  synchronizer's first stage. In scan shift both clocks run at 40 ns.
- ``test_mode`` bypasses the core reset synchronizer, so both resets come
  straight from their ports during test.
- The 12 SRAM clock pins (``A_CLK`` of each field bank, ``A_CLK`` and
  ``B_CLK`` of each hit-map bank) hang on a branch of their own, clocked
  ahead of the registers (section Clock tree).

Clock tree
----------

The register tree and the SRAM branch are built apart, from the clock
port on the south edge (x = 1,108 um).

- The register tree carries the 5,937 ``clk`` registers and the clock
  gates of the writers, projectors and hit-map merges. The kit's fanout
  limit of 8 binds clock nets too, so 758 leaf buffers drive the registers
  and four levels of branching (758, 95, 12, 2, 1) join them. The root and
  the trunk repeaters, routed on Metal4 and Metal5 and at most 400 um
  apart, bring the depth to 11 cells from the port to every register,
  gated or not. At about 0.17 ns a level and 0.1 ns of wire this gives
  about 1.9 ns at the slow corner and 0.8 ns at the fast one.
- The SRAM branch has five levels: a trim buffer and a root buffer beside
  the port, a spine buffer at the middle of the corridor, one junction
  buffer for each row of macro pins, and then a delay cell in each field
  bank's leg or, for the hit-map banks, a copy of the direction's clock
  gate with the same enable and test enable beside the bank. The strong
  buffers (``sg13g2_buf_16``) drive legs of up to 800 um on the upper
  layers, which makes the branch about 1.0 ns faster than the register
  tree at the slow corner. The trim buffer and the delay cells take 0.21
  ns of that back, and the delay cells stand for the gate copies' delay,
  so that all 12 pins arrive within 80 ps of each other.
- The branch is timed, not forced: the tree builder never sees it, and
  no latency is set on its pins.

Measured on the routed block by ``make clock-report-final`` (run 09 in
runs/, late arrivals with the 5% derate, the sign-off command's
parasitics), in ns:

=============================  ==============  ==============
figure                         slow corner     fast corner
=============================  ==============  ==============
register latency, min to max   1.88 to 2.10    0.77 to 0.86
register latency, mean         1.98            0.81
register skew                  0.22            0.10
SRAM pins, mean                1.10            0.47
SRAM lead over the registers   0.88            0.34
=============================  ==============  ==============

The lead serves both directions of the SRAM interface. Reads launch from
the SRAM clock, so a read path gains the whole lead: clock to ``DOUT`` is
6.78 to 6.96 ns at the slow corner, and the read paths keep +1.79 to +1.94
ns (``make reports``, nominal extraction). Writes launch from registers
and are captured at the SRAM, so the SRAM input hold check (the macros ask
for up to 1.38 ns) gains the lead too. With ideal clocks it missed by 0.51
ns at the slow corner and 0.21 ns at the fast one. Fast-corner delays are
about 0.39 of slow ones, so a lead of 0.88 ns at the slow corner leaves
0.34 ns at the fast one, and the hold repair's margin of 0.1 ns then needs
only a few delay cells: the worst SRAM input hold is +0.10 ns at the fast
corner and +0.19 ns at the slow one (field write data). The write setup
gives up the lead and keeps +3.18 ns at the slow corner.

Decap
-----

Decap cells (``sg13g2_decap_8``, and ``sg13g2_decap_4`` where no larger
one fits) fill the rows' free sites before detailed routing, two sites
clear of every other cell. The ECO room gets none: the strips along the
middle of the centre band and of the corridor, and the free sites beside
the SRAM inputs beyond the read registers. Run 09 placed 71,048 decap cells,
2.44 nF between VDD and VSS at the typical corner (2.32 nF slow, 2.53 nF
fast), from the kit's cell netlists (``make decap-capacitance``: 35.5 and
17.9 fF a cell at typical). The figure counts the gate oxide alone, not the
rails' or the wells' capacitance.

ECO revision
------------

The production stepping holds hold uncertainty at 0.06 ns (0.04 in the
base) and transition at 0.8 ns on every net (1.2 in the base). The base is
laid out and signed off at its own limits, and the revision is an ECO on
its routed database (``make eco``, flow/eco.tcl). The RTL, the macros, the
pins and the clock tree's structure stay as they are. Clock buffers may be
resized, and no clock cell is added, removed or moved.

- The sign-off parasitics of each corner are read in, and every mode
  (function, shift, capture) is timed at the slow, typical and fast
  corners with the revision's constraints (constraints/occ_eco_*.sdc).
- Fill is removed by its masters. Decap has the same LEF class, so it is
  kept, and counted before and after.
- The transition repair runs with ``scan_en`` and ``test_mode`` free,
  since every mode holds them constant. It resizes drivers first and
  buffers where resizing can't mend a net. Registers keep their size and
  their nets are buffered instead, since a widened register finds no
  site among the packed read registers.
- Hold is repaired with delay cells at the capturing pins, in every mode
  and corner, keeping 0.1 ns of setup.
- Every unchanged cell is locked through placement, so only new and
  resized cells move. Decap gives way around each new or resized cell in
  a window that widens by the cell's width, and by a row every other
  step, until the decap it frees covers the cell's area or growth, so
  that legalization finds room near the cell.
- The wires of the changed nets are destroyed and routed again
  incrementally, antennas are repaired, and the rows are filled again.

At most 2% of the base's instances may move. The base (run 09) had 48,579
standard cells and macros, fill and decap left out, so the budget is 971
instances, which signoff/occ_eco.toml holds as a goal on ``cells_moved``.
On run 42's base (48,748 instances) the ECO added 32 buffers, resized 281
drivers and moved 181 instances (0.371%), and 541 decap cells (0.76%)
gave way.

Speed grade at 135 MHz
----------------------

The production stepping has a faster grade: the same function with
``clk`` at 135 MHz (7.407 ns), built afresh from synthesis to GDS as a
third revision (sign-off level ``occ_135``, ``make grade-final``, build
folder ``build/occ_135``). It drops into the base's place in the chip, so
it keeps the base's outline, pins, pin order and macro places, and its
floorplan, power grid, scan and clock structure come from the same
scripts. It is held to the production limits (hold uncertainty 0.06 ns,
transition 0.8 ns) in every mode. ``hclk`` stays at 20 ns, shift and
capture at 40 ns.

Budgets
~~~~~~~

The period is 1.288 ns shorter. The port budgets stay in nanoseconds, so
the block's own share of each port path shrinks by the same amount:

===================  ==========  ========  ==================
interface            budget      base      grade
===================  ==========  ========  ==================
west streams         3.5 ns      5.195 ns  3.907 ns
east class stream    3.9 ns      4.795 ns  3.507 ns
AHB-Lite (``hclk``)  10 ns       10 ns     10 ns, unchanged
scan ports           25%         2.17 ns   1.85 ns
===================  ==========  ========  ==================

SRAM clock to ``DOUT`` is about 6.8 ns at the slow corner. A read lands in
a register at the macro's pins, so it has the period plus the SRAM lead,
less the register's setup and the uncertainty: on the base's layout at
7.407 ns the reads keep +0.51 ns (run 12). The SRAM inputs need up to
0.97 ns of setup and give up the lead, which leaves them about 4.9 ns; no
input path came within 1 ns of its limit in the trial. The lead stays
within 0.7 to 0.9 ns at the slow corner and at least 0.31 ns at the fast
one, as in the base, since the SRAM input hold needs it.

The frame-pair bound stays 1.6M cycles, which is 11.85 ms at 135 MHz. The
workload takes 1,250,856 cycles (9.27 ms). The base's workload power,
58.8 mW at the typical corner and almost all of it switching, scales to
about 69 mW.

Implementation
~~~~~~~~~~~~~~

Timed at 7.407 ns with its own sign-off parasitics, the base's routed
layout has seven endpoints under 0, all in the checkers and their vector
upconverters (worst -0.317 ns), while ports keep +0.091 ns and SRAM reads
+0.505 ns (run 12). The worst path is a chain of 30 small gates mapped for
8.695 ns, with an ``sg13g2_xnor2_1`` driving five loads at 0.86 ns of
slew, and its capturing clock arrives 0.23 ns before its launching clock.
The grade's settings answer those paths, and each differs from the base's
for that reason alone (flow/config_135.mk, and the grade's make variables):

===========================  ==========  ============  ========================================
setting                      base        grade         reason
===========================  ==========  ============  ========================================
synthesis constraints        8.695 ns    7.407 ns      the checkers must be mapped for the period
synthesis effort             medium      high          deeper search on the missed paths
setup repair margin          0           0.15 ns       the router's estimate read the base's
                                                       setup 0.11 ns better than sign-off
transition repair margin     0           10%           sign-off's parasitics read slews higher
tree skew bound              0.15 ns     0.10 ns       the base came out at 0.21 ns, and the
                                                       grade's gated tree at 0.21 ns with 0.14 ns,
                                                       against an aim of 0.2 ns
SRAM branch trim cell        buf_4       dlygate4sd1   the gates add two or three levels to the
                                                       register tree, which took the lead to
                                                       0.91 ns with a ``buf_1``
power recovery               none        none          a build with it on every path with slack
                                                       drew 0.05 mW more, and left 0.18 ns less
                                                       transition margin (run 23)
gate-copy enable buffer      none        buf_8         the enables of the hit-map banks' gate
                                                       copies run up to 1,100 um, and extraction
                                                       read them at 0.79 ns
===========================  ==========  ============  ========================================

No RTL change was needed for timing. The checker's one spare cycle (11
of the 12 that the requirements allow, section Pipeline and latency)
stays unused. The grade's RTL is the released RTL with the power patch
of section Power at 135 MHz, which make applies to a copy
(patches/occ_135_power.patch, build/rtl_135) that the grade's design file
names.

At-speed test
~~~~~~~~~~~~~

Stuck-at capture at 40 ns shows nothing of a small-delay defect, so the
grade has a fourth mode, ``atspeed`` (constraints/occ_135_atspeed.sdc), for
the chip's transition-fault patterns. The chains are loaded in shift mode,
then ``scan_en`` is low while the tester gives a launch and a capture pulse
on ``clk`` at 7.407 ns and on ``hclk`` at 20 ns. ``test_mode`` stays high,
so the core reset comes from its port past the synchronizer. The clock
gates' test enable is ``scan_en``, which is low during both pulses, so
every gate follows its own enable as in function mode, and the enable
paths are tested at speed with the rest. No gate takes ``test_mode``. The tester holds ``rst_n`` and ``hresetn`` high through
both pulses: a reset that moved between them would clear what the launch
set (in test mode ``hresetn`` reaches the core's configuration flag past
its synchronizer), and the reset paths are covered by the stuck-at
patterns. The ports keep the
function mode's budgets. The mode is signed off like the others and its
SDC is part of the hand-off.

Results
~~~~~~~

The grade's whole sign-off (run 23, with its power patch and without power
recovery, as released in 1.3) against the base's (run 09) and the grade as
first released (run 13), at the slow corner unless named otherwise. Run 18,
released in 1.2 with power recovery, had setup +0.444 ns, a worst
transition of 0.789 ns and 54.40 mW (runs/r23):

=================================  ===================  ===================  ===================
figure                             base, run 09         grade, run 13        grade, run 23
=================================  ===================  ===================  ===================
``clk`` period                     8.695 ns             7.407 ns             7.407 ns
setup, function (and at-speed)     +0.972 ns            +0.417 ns            +0.381 ns
setup, shift and capture           +26.1 ns             +25.8 ns             +25.2 ns
hold, fast corner, every mode      +0.079 ns at 40 ps   +0.064 ns at 60 ps   +0.056 ns at 60 ps
hold, slow corner, every mode      +0.228 ns at 40 ps   +0.247 ns at 60 ps   +0.275 ns at 60 ps
worst transition                   1.165 ns (1.2)       0.691 ns (0.8)       0.605 ns (0.8)
``scan_en``, ``test_mode``         0.722, 0.044 ns      0.411, 0.045 ns      0.586, 0.047 ns
register skew                      0.212 ns             0.108 ns             0.150 ns
``clk`` latency, slow / fast       1.86 / 0.76 ns       1.88 / 0.79 ns       1.97 / 0.82 ns
SRAM lead, slow / fast             0.88 / 0.34 ns       0.85 / 0.36 ns       0.84 / 0.35 ns
hold buffers, share of cell area   0.29%                0.47%                0.56%
workload power, typical            58.8 mW              71.7 mW              54.4 mW
clock power, typical               12.0 mW              17.0 mW              13.5 mW
static drop                        0.091% (1.10 mV)     0.219% (2.63 mV)     0.091% (1.09 mV)
cells after synthesis (logic)      39,624 (37,579)      39,386 (37,618)      35,719 (34,398)
placed standard-cell area          785,178 um2          788,990 um2          767,342 um2
=================================  ===================  ===================  ===================

No endpoint of the grade comes within 0.38 ns of its limit. The lead is
the clock tree report's (``make grade-clock-report-final``), and the
other timing figures are the sign-off command's.

Power at 135 MHz
~~~~~~~~~~~~~~~~

The grade's power budget is 64.5 mW at the typical corner with the
workload, 10% under run 13's 71.7 mW, at the same function, limits and
outline. We split run 13's sign-off power before changing anything
(run 15):

=============  =======  =============================================
group          mW       what draws it
=============  =======  =============================================
registers      32.1     6,262 scan flops, about 5 uW each of clock-pin
                        power whether they load or hold
macros         18.8     four field banks at 2.63 mW, four hit-map
                        banks at 2.07 mW
clock network  17.0     11 levels; 119 ``buf_16``, 346 ``buf_8`` and
                        648 ``buf_4``, sized for a bound of 0.10 ns
logic          3.8      38,251 of 40,839 cells with over 1 ns of slack
=============  =======  =============================================

Counting the enables in an RTL run of the workload gave the register
groups that load in a small share of cycles, and counting the hit-map
reads showed that the merge discards 93.5% of the projector's reads in
favour of a newer value. Each lever was estimated before any run, and
measured in the runs that followed (runs 16 to 18):

================================  =========  =========  ==========================================
lever                             estimate   measured   notes
================================  =========  =========  ==========================================
tree skew bound 0.14 ns           0.6 mW     2.75 mW    routed skew 0.211 ns once the gates were
                                                        in, so the bound stayed 0.10 ns
power recovery                    0.3 mW     none       removed in run 23, which drew 0.05 mW
                                                        less without it
clock gates (21)                  9.1 mW     13.1 mW    registers 9.6 mW, clock network 3.2 mW
hit-map reads not issued          3.9 mW     3.9 mW     port A enabled 5.4% of cycles, not 45%
================================  =========  =========  ==========================================

The gates are ``clock_gate`` wrappers whose enable is the condition that
loaded the registers before, and whose test enable is ``scan_en``. In
function and at-speed modes each gate follows its enable, and in shift
every gate is open. Every register loads in the same cycles as before.

==============================================  =====  ========================  =====
registers (gates)                               flops  enable                    share
==============================================  =====  ========================  =====
upconverter ``current_*``, ``previous_*`` (4)   640    ``transfer``              5.2%
upconverter ``next_top`` (4)                    256    a word lands for the top  5.2%
upconverter ``next_bottom`` (4)                 256    a word lands for the      5.2%
                                                       bottom
writers' low halves (2)                         64     an even beat is taken     0.65%
writers' words, addresses, banks (2)            148    an odd beat is taken      0.65%
output FIFO (1)                                 264    ``push``                  0
configuration shadow (1)                        77     ``config_take``           3 cycles
status sender's held data (1)                   70     its ``launch``            2 cycles
``act`` (1)                                     76     ``start``                 1 cycle
``status`` (1)                                  70     ``start`` or ``finish``   2 cycles
==============================================  =====  ========================  =====

A gate's clock arrives about 0.8 ns before its registers' at the slow
corner, so its enable has that much less time; the worst enable keeps
+0.96 ns (the backward writer's word gate, from the ``bwd_valid`` port),
and the upconverters' ``transfer`` gates +1.15 to +1.80 ns (run 18,
``make grade-gate-enables``). The gates put two or three levels more into
the register tree (13), and the SRAM branch's trim is a delay cell to
keep the lead within 0.7 to 0.9 ns.

A projector read of a hit-map bank is not issued when, at issue, the
merge is already known to take a newer value than the read: a port B
write to the same word in that cycle, the request ahead to the same word
(``merge_own``), or the merge result of the request two ahead, which port
B writes in the next cycle (``flight_match``). A grant needs ``clearing``
low, so only a clear that starts in the next cycle can take port B from
that result, and a pending ``clear_req`` leaves the third case out. The
projector is never granted while a clear runs. An assertion in the hit
map checks in every simulation that the merge takes the read register
only for a read that was issued.

The grade's static drop fell from 2.63 to 1.09 mV. Run 13's worst spot was
a ``buf_16`` of the backward direction's tree at the far end of a rail
that the grid feeds from one side only, where the rows stop at
``u_bwd_field.u_bank1``; about 1.9 mV of it came from the drop solver's
narrow slices where pin shapes of adjacent rows nearly meet. The rail
ends at both macro edges are unchanged.

Compact derivative
------------------

The production stepping has a cost-down derivative: the same function in
a die of at most 2,806,000 um2, 80% of the base's. It is a fourth
revision (sign-off level ``occ_compact``, ``make compact-final``, build
folder ``build/occ_compact``), built afresh from synthesis to GDS from the
frozen RTL without a patch, so its netlist is the base's function. It is
held to the production limits at 115 MHz (constraints/occ_compact_*.sdc:
the base's constraints with 60 ps of hold uncertainty and 0.8 ns of
transition, as for the ECO revision) in the modes ``func``, ``shift`` and
``capture``. It keeps the base's ports, pin order and interface edges, the
1.4:1 shape and the 200 x 200 um keep-out at the northeast corner, and it
is the first revision with spare cells, so that a later fix can change
metal only.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The die is taken on the row and site grid with the base's margins (16.32
um each side, 11.34 um top and bottom): 368 rows of 4,067 sites, 1,984.80 x
1,413.72 um (2,805,951 um2, 1.404:1), with a core of 1,952.16 x 1,391.04
um. The freeze netlist's cells and macros fill 67.95% of the core less the
keep-out. The 54% rule of the requirements sets the outline of the other
three revisions. This one is set by its area goal, so 68% is its own
starting utilization, which the floorplan check reads from the level's
settings (``START_UTILIZATION``).

The macro rows are the base's, in the same order and orientations, flush
with the core's edges, and they take 822.22 um of the core's height. The
rest, 568.82 um against 739 um in the base, is split between the centre
band and the two channels from the base's routed layout (run 20, ``make
region-census``):

- Filled to the same density, the strips would give a band of 414 um and
  channels of 76 and 80 um. The north channel would then carry the 127
  Metal5 wires that cross it in the base on 180 tracks, 71% of them.
- The channels were sized by their wires instead: 94.4 um keeps the north
  channel's Metal5 at about 56% of its tracks. The band takes the rest,
  380 um (``BAND_HEIGHT``), where the opposite-field crossing's 461 Metal5
  wires use 51% of the tracks, and which is above the 277 um that the west
  and east pin columns need. At the base's cell area the band with the
  field corridors fills 58% of its room and the two channel strips 47%
  and 49%.

There is no ECO room at this level, because a metal-only change can't use
an empty site; its 2.7% of the room goes to spare clusters and decap. The
south pins keep the base's order, and the whole group (bus, clocks and
test, 20 um apart) is centred on the corridor between the south hit-map
banks, from 808.24 to 1,176.56 um, clear of both banks and their halos.
The west and east columns keep their pitch and stand at the band's
quarter points. The corridor between the field banks narrows to 383 um
and carries the vertical traffic between the band and the north channel,
whose Metal4 runs at 62% of its tracks in the routed layout.

Power grid
~~~~~~~~~~

The grid keeps the base's layers: Metal1 rails under the rows, TopMetal1
straps as the supply pins, and Metal5 straps over the SRAMs. The rows stop
at each macro's halo and at the keep-out, and such a rail end fed from one
side held the grade's worst drop (section Power at 135 MHz). The TopMetal1
pitch and offset are therefore chosen by flow/pdn.tcl from the rows' ends
(``PDN_STRAPS = rail_ends``): pairs every 48.48 um from an offset of
26.72 um, which puts a VSS and VDD pair within 13.68 um of each of the six
rail ends (three west, three east), so every rail is fed from both sides.
There are 40 straps of each net, VSS centred at x = 43.04 + 48.48 k um and
VDD 8 um east.

Clock tree
~~~~~~~~~~

The tree has the base's structure: a balanced register tree built by the
tree builder, with the kit's fanout limit of 8, and the SRAM branch of
section Clock tree. On the smaller die the register tree came out at 1.65
ns at the slow corner, 0.57 ns behind the SRAM branch (0.24 ns at the fast
corner), and routing added 0.05 ns (run 21). The fast lead has been 0.39
to 0.43 times the slow one, so the slow lead is aimed at 0.80 to 0.90 ns,
which keeps the fast one above 0.31 ns. An ``sg13g2_buf_1`` between the
clock port and the register tree's roots (``REGISTER_CLOCK_DELAY``) gives
that without touching the tree, with 10 to 11 levels to every register.
A delay cell there gave 0.90 and 0.98 ns at the tree stage, and a
transition margin of 25% from placement on made the tree builder build 12
levels, with 1.06 ns of lead and 0.235 ns of skew (run 22).

Spare cells
~~~~~~~~~~~

Spare clusters stand on a 175 um grid over the standard-cell room
(flow/spare_cells.tcl, ``SPARE_PITCH``). Each grid point takes the nearest
place in a row that holds a whole cluster, at least 20 um from a macro's
pin edge, where the read registers go. A point whose nearest place is more
than half a pitch away, or within half a pitch of another cluster, gets
none. The clusters are placed before global placement, fixed, and out of
the keep-out, which has no rows. There are 56 clusters.

Each cluster is one row of eleven cells, 46.08 um long:

==========================  ======  ==================================================
cell                        count   use
==========================  ======  ==================================================
``sg13g2_tiehi``            1       ties the AND-OR's and the multiplexer's inputs,
                                    and the flip-flop's D and reset
``sg13g2_tielo``            1       ties every other spare input
``sg13g2_inv_1``            2       inverting a signal
``sg13g2_nand2_1``          1       gating
``sg13g2_nor2_1``           1       gating
``sg13g2_a21o_1``           1       an AND-OR term
``sg13g2_mux2_1``           1       selecting between two signals
``sg13g2_buf_8``            1       driving a long net, the size that repair uses
``sg13g2_dlygate4sd3_1``    1       a hold fix
``sg13g2_sdfrbpq_1``        1       one register stage
==========================  ======  ==================================================

No tie drives more than 8 pins, and every combinational output is open.
The combinational and tie cells are kept from repair (dont_touch). The
flip-flop is a scan flip-flop whose clock is on ``clk`` and whose scan
enable is on ``scan_en`` from the start, with D and reset tied high. The
stitch puts it in a chain by location like every other register, and the
tree builder counts it as a sink within the fanout limit, so a register
made from it later keeps full scan and a clock. The clusters take 9,754
um2, 1.2% of the placed cell area. The spare-cell census (``make
compact-spare-census``, scripts/spare_census.tcl) reads the routed database
and checks every cluster's mix and place, the Manhattan distance from
every standard-cell site to the nearest cluster's middle, every tie-off
and open output, and each spare flip-flop's scan enable, its place in a
chain and its leaf buffer.

The reach bound follows from the grid. Grid points start half a pitch
inside the core's west and south edges, so the last column stands 114.66
um from the east edge and the last row 78.54 um from the north edge (core
1,952.16 x 1,391.04 um, pitch 175 um). A cluster on its own grid point
stands within one site across and half a row up of it. Every site is
therefore within 114.66 + 87.50 + 0.48 + 1.89 = 204.53 um of a cluster's
middle wherever its grid point got a cluster. A site beyond that is a
hole, a place where a metal-only change has no cluster in reach. The
derivative has one: 3 rows of 30 sites at the core's east edge, 9 um
above ``u_bwd_field.u_bank1`` (worst 212.76 um), whose grid point lies
over the bank and whose nearest legal place is 89.87 um away. The census
lists it as expected and fails on any other. A cell at either end of a
cluster can be up to 23.04 um farther than its middle. The census also
counts the spares that a level uses (``SPARE_USED``) by cluster and cell,
and fails on a used spare that is not listed, a listed one that is not
used, and a partly used one.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A change on this revision may alter Metal1 to TopMetal1 and the vias
between them (Via1 to TopVia1). Every layer below Metal1, contacts
included, stays, as do the cells' places and masters, fill and decap. A
spare cell is used in place:

- A spare input is cut from its tie net in Metal1 or a via and joined to
  the signal. The tie cell stays, with one load fewer.
- A spare output, open until then, is wired to its new loads, whose old
  connections are cut.
- A spare flip-flop is used by wiring its D to the new logic and its Q to
  the new loads. Its clock, scan enable and place in the chain stay, so
  the part keeps full scan, and its Q still feeds the next scan input.
  Its reset stays tied high unless the new register needs the core reset,
  which is then wired to it.
- The ``sg13g2_buf_8`` can take over a long net at a point of the
  change's choosing, and the delay cell can be put ahead of a pin that
  misses hold.

The change is an ECO on the routed database in the router: the spares are
reconnected in an incremental session, and only the touched nets are
routed again, from what is left of their wires. Its sign-off configuration
holds ``base_layers`` in its [frozen] table against this revision's final
DEF, so every cell, place and fill cell is compared, and the equivalence
check compares the changed netlist with the changed RTL's. The first such
change is the metal revision below.

Implementation
~~~~~~~~~~~~~~

The derivative's settings (flow/config_compact.mk, which includes the
base's flow/config.mk) and why each differs from the base's:

===========================  ==============  ====================  ========================================
setting                      base            derivative            reason
===========================  ==============  ====================  ========================================
outline                      2,215.20 x      1,984.80 x            the area goal, on the row and site grid
                             1,583.82 um     1,413.72 um
starting utilization         54%             68%                   the outline's, not a target
band, channels               490, 124.5 um   380, 94.4 um          run 20's derivation
ECO room                     yes             none                  a metal-only change can't use it
south pins                   clocks at the   group centred on the  the hit-map banks' halos
                             die's middle    corridor
TopMetal1 pairs              75.6 um         48.48 um              every rail end fed from both sides
spare cells                  none            56 clusters           metal-only changes
placement density            0.60            0.64                  about 54% of the room taken
transition repair margin     0               10%, and 25% at       the derivative's rows read slews over
                                             global route          the estimate after extraction
register tree delay          none            ``buf_1``             SRAM lead of 0.80 to 0.90 ns slow
gate-copy enables            none            a buffer at each      extraction read 1.02 ns where the
                                             copy, a repeater      estimate read 0.50 ns
                                             every 300 um
closing ECO                  none            transitions 5%,       extraction read some nets up to 1.5
                                             hold 0.02 ns          times the estimate
===========================  ==============  ====================  ========================================

The closing ECO runs the ECO revision's script (flow/eco.tcl) on the
routed layout with its own sign-off parasitics (``make compact-closing``),
which ``signoff run`` gives with the parasitics check alone. In run 22 it
resized one driver and added three buffers, and added no delay cell.
No power recovery runs at this level.

Results
~~~~~~~

The derivative's whole sign-off (run 22) against the ECO revision's (run
10), at the production limits in every mode, at the slow corner unless
named otherwise:

=====================================  =======================  =======================
figure                                 ECO revision, run 10     derivative, run 22
=====================================  =======================  =======================
die                                    3,508,478 um2            2,805,951 um2 (80.0%)
starting utilization                   53.99%                   67.95%
setup, function                        +1.010 ns                +1.034 ns
setup, shift and capture               +26.1 ns                 +25.3 ns
hold, fast / slow, every mode          +0.060 / +0.210 ns       +0.075 / +0.157 ns
worst transition (0.8 ns)              0.771 ns                 0.687 ns
``scan_en``, ``test_mode``             0.722, 0.044 ns          0.670, 0.047 ns
register skew                          0.212 ns                 0.170 ns
``clk`` latency, slow / fast           1.86 / 0.76 ns           1.81 / 0.76 ns
SRAM lead, slow / fast                 0.88 / 0.34 ns           0.83 / 0.34 ns
hold buffers, share of cell area       0.29%                    0.53%
workload power, typical                58.8 mW                  59.6 mW
clock power, typical                   12.0 mW                  12.1 mW
static drop, VDD                       0.091% (1.10 mV)         0.045% (0.54 mV)
decap, typical                         2.44 nF                  1.13 nF
placed standard-cell area              785,261 um2              814,459 um2
spare cells                            none                     56 clusters, 9,754 um2
=====================================  =======================  =======================

The lead and the skew are the clock tree report's (``make
compact-clock-report-final``), the worst transition the project's report
on the hand-off SPEF, and the other figures the sign-off command's. The
decap is 29,721 ``sg13g2_decap_8`` and 4,365 ``sg13g2_decap_4`` cells
(1.08 nF slow, 1.18 nF fast). The die is 0.2% under its goal, and no
endpoint comes within 0.07 ns of its limit.

Metal revision of the compact derivative
----------------------------------------

The derivative's first metal revision, sign-off level ``occ_compact_a1``,
changes the class rule, made on the routed database of ``occ_compact``
in metal and via layers only, with the spare cells that it carries. Every
cell, its place and master, fill and decap, and every layer below Metal1
stay the derivative's. The other levels keep their function and their
layouts.

Class rule of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel whose forward and backward round-trip checks both fail has no
consistent vector in either direction, so this revision classes it
unreliable whatever its hit counts. Under the rule of the other revisions
(Class and error) such a pixel is classed covered or uncovered on the hit
counts alone. With ``okf``, ``okb``, ``hf``, ``hb`` and ``HIT_MIN`` as in
Class and error:

=======  =============  =====================================================
class    name           condition, tried in order
=======  =============  =====================================================
0        visible        ``okf and okb``
1        covered        ``not okf and okb and hb < HIT_MIN``
2        uncovered      ``okf and not okb and hf < HIT_MIN``
3        unreliable     any other case, and degraded pixels
=======  =============  =====================================================

Only a pixel whose checks both fail and for which exactly one of the old
``cov`` and ``unc`` holds changes class, from 1 or 2 to 3. The error, the
degraded rule, ``DEGRADED``, ``DROPPED``, the registers, the stream format,
throughput and latency are those of the other revisions.

==============================================  =================================
revision (level)                                class rule
==============================================  =================================
base (``occ``), ECO revision (``occ_eco``),     Class and error
grade (``occ_135``), derivative
(``occ_compact``)
metal revision (``occ_compact_a1``)             this section
==============================================  =================================

In the RTL the change is one term in the classifier's C6 stage: the class
written into each lane's output register has both bits set when ``fwd_ok``
and ``bwd_ok`` are both low. Per lane that is a NOR of the two check
results and an OR into each class bit. The RTL, the reference model and
the testbench of the revision are the released ones with the patches in
eco/ applied to copies under build/ (``make a1-rtl``); the released rtl/,
tb/ and model/ stay as they are.

Netlist change
~~~~~~~~~~~~~~

The patched RTL is synthesized as the reference of the equivalence check
(``make a1-synth``). In the derivative's routed netlist the class
registers keep their names (``u_classifier.pix_data[0]``, ``[1]`` for lane
0 and ``[8]``, ``[9]`` for lane 1). Random simulation of their input cones
named one net per check result and lane (scripts/find_taps.py, 4,000
vectors on the round-trip results and thresholds). The names are the
derivative's synthesis's own, so the stage runs the same simulation first
and stops if a named net no longer carries its result, and the sign-off's
equivalence check of the changed layout against the patched RTL's netlist
proves the choice:

======  ============  =======================  ==================  =====================
lane    net           carries                  driver              layers in the
                                                                   derivative
======  ============  =======================  ==================  =====================
0       ``_02499_``   ``not fwd_ok``           ``sg13g2_o21ai_1``  Metal1 to Metal3
0       ``_02366_``   ``bwd_ok``               ``sg13g2_nor2_1``   Metal1 and Metal2
1       ``_02651_``   ``not fwd_ok``           ``sg13g2_o21ai_1``  Metal1 and Metal2
1       ``_02630_``   ``bwd_ok``               ``sg13g2_nor2_1``   Metal1 to Metal4
======  ============  =======================  ==================  =====================

Both lanes' checks and class registers sit in the band beside cluster 24,
which is the nearest cluster to all of them (about 100 um west), and
cluster 25 lies about 100 um east of the registers. Each class bit
becomes the old bit OR both checks failed:

- Lane 0, cluster 24: an inverter gives ``fwd_ok``, the NOR gives both
  failed, the AND-OR (A2 on the tie-high) gives bit 0 and the multiplexer
  (A1 on the tie-high) bit 1.
- Lane 1: cluster 24 has no second NOR, AND-OR or multiplexer, so an
  inverter of ``bwd_ok`` and the NAND there give "one check passed", so
  the weak check drivers reach no farther than cluster 24. The cluster's
  ``sg13g2_buf_8`` drives it 175 um east to cluster 25, whose inverter,
  AND-OR and multiplexer give the class bits. The stage picks the cluster
  of each lane's class logic by query: the nearest to the class registers
  with those spares free.

A class bit's spare takes the old bit at the end of the old net nearer to
it. Beside the register (lane 0's bit 1, both of lane 1's) the register's
D pin moves to the spare's output and the old net feeds the spare.
Beside the old driver (lane 0's bit 0) the driver moves to a short new net
into the spare, and the spare drives the old net, whose wire to the
register stays. Ten spares are used: both inverters, the NAND, the NOR,
the AND-OR, the multiplexer and the ``sg13g2_buf_8`` of cluster 24, and an
inverter, the AND-OR and the multiplexer of cluster 25. No register is
added, so no spare flip-flop is used and the scan chains and the clock
tree are unchanged.

Each driver of a tapped or reused net was bounded from its own slow-corner
table (input transition 0.2 ns, output 0.8 ns), less the net's extracted
capacitance in the derivative, at 1.5 times the router's estimate of
0.176 fF/um, against the wire that the change added (``make
a1-tap-bounds``):

======================  ============  =========  ==========  ========
net (driver)            load at       now        bound       added
                        0.8 ns
======================  ============  =========  ==========  ========
``_02499_`` (o21ai_1)   51.1 fF       2.0 fF     186 um      +102 um
``_02366_`` (nor2_1)    61.8 fF       3.7 fF     220 um      +55 um
``_02651_`` (o21ai_1)   51.1 fF       0.3 fF     193 um      +103 um
``_02630_`` (nor2_1)    61.8 fF       7.3 fF     206 um      +58 um
``_02571_`` (a21o_1)    125.6 fF      0.8 fF     473 um      +90 um
``_02573_`` (nand2_1)   86.6 fF       2.6 fF     318 um      +53 um
``_02658_`` (nand3_1)   58.1 fF       3.0 fF     209 um      +153 um
``_02660_`` (nand2_1)   86.6 fF       4.6 fF     311 um      +148 um
======================  ============  =========  ==========  ========

The only new long wire is lane 1's 175 um, driven by the ``sg13g2_buf_8``.
The nearest bound is that of lane 1's bit 0 (``_02658_``), whose
``sg13g2_nand3_1`` now drives 153 um more, to the AND-OR in cluster 25,
against a bound of 209 um.

ECO stage and masks
~~~~~~~~~~~~~~~~~~~

The stage (``make metal-eco``) runs in three steps on the derivative's
routed database:

1. flow/metal_eco.tcl finds the class registers, the tap nets and the
   nearest clusters by query, cuts each spare input from its tie net and
   joins it to the signal, gives each open spare output its net, and
   moves the register or driver pins. It places, removes, resizes and
   moves no cell and touches no fill or decap. It then reads each touched
   net's layers in the derivative.
2. flow/metal_splice.py and flow/metal_eco_route.tcl route the change. A
   touched net that stays below Metal4 loses its wires and is routed anew
   on Metal2 and Metal3. One that reaches above Metal3 keeps every wire
   but its stub to a lost pin (trimmed back from the pin's Via1 to the
   first joint, on Metal3 or below). For the route it is taken out of the
   layout and its shapes become blockages, and each pin that it gained
   gets a branch net of its own to a pin drawn on the nearest vertex of
   its kept wire on Metal2 or Metal3, with the blockage opened 0.48 um
   around it. Every other net is held as fixed wiring, but for those with
   Metal1 or Metal2 within 2 um of a pin being routed, which may make
   way. The branches are then joined to their nets at those vertices.
3. flow/metal_eco_finish.tcl reads the merged layout and stops on any
   rule violation, wiring fault or antenna violation, or an instance
   count other than the derivative's. The router's own antenna cure is
   left out, since it adds diodes. It writes the database, DEF, netlist
   and GDS, and the GDS is compared with the derivative's layer by layer
   (scripts/layer_compare.py), which stops the stage where a layer other
   than Metal1 to Metal3 and Via1 to Via2 differs.

Three simpler ways of routing the same edits were tried first and failed
the aim (run 27):

1. Every touched net held to Metal2 and Metal3 in one incremental route.
   The router routes anew each net that reaches above Metal3, so the old
   class bits' Metal5 wires and the check nets' Metal4 wires are removed.
2. Only the new nets and those below Metal4 held there, the others left
   free. The router keeps their wires but joins a new pin to the nearest
   point of a kept wire and trims the dead end: new via stacks from Metal5
   over lane 0's spares, and Metal4 changes on lane 1 (Metal1 to Metal5,
   Via1 to Via4 changed).
3. The upper wires of the touched nets held as special wiring of their own
   nets. The router then finds no access to their remaining pins, which
   that wiring covers (DRT-0073).

With the split route the change alters Metal1 to Metal3 and Via1 to Via2
only, and every layer from Via3 up and below Metal1 is the derivative's.
Two neighbouring nets (``_02470_``, ``_02570_``) were rerouted to give the
spares' pins access.

Results of the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's whole sign-off against the derivative's, both run 42, at
the slow corner unless named otherwise:

==================================  ====================  ====================
figure                              derivative            metal revision
==================================  ====================  ====================
setup, function                     +1.535 ns             +1.535 ns
setup, shift and capture            +25.3 ns              +25.3 ns
hold, fast / slow, function         +0.078 / +0.214 ns    +0.078 / +0.214 ns
hold, fast, shift and capture       +0.073 ns             +0.071 ns
worst transition (0.8 ns)           0.751 ns              0.751 ns
class registers' worst setup        +2.522 ns             +1.804 ns
changed nets' worst transition      0.201 ns              0.504 ns
workload power, typical             59.19 mW              59.19 mW
static drop, VDD                    0.040%                0.040%
changed layers                      --                    Metal1 to Metal3,
                                                          Via1, Via2
spares used                         none                  10, clusters 24, 25
cells added, removed, resized,      --                    0, 0, 0, 0
moved
==================================  ====================  ====================

The class registers' slack and the changed nets' transitions are the ECO
report's (``make a1-eco-report``) on each layout's sign-off extraction,
the other figures the sign-off command's. The worst changed net and the
worst class register are lane 1's bit 0 (``_02658_``, a
``sg13g2_nand3_1`` that now reaches the AND-OR in cluster 25). The
workload has 628 pixels whose class the rule changes, all from class 1
or 2 to 3.


Units
-----

==================  =============================  ======================================================
module              instances                      job
==================  =============================  ======================================================
``occ_pkg``         package                        ``LANES``, vector and configuration types
``occ_top``         top                            wiring, reset synchronizer, clock gates
``field_writer``    ``u_fwd_writer``, ``u_bwd_``   packs two beats into a word, writes the ring
``field_mem``       ``u_fwd_field``, ``u_bwd_``    two field banks, arbiter, select for the opposite read
``vec_upconv``      four                           word registers, prefetch, U1 to U3
``projector``       ``u_fwd_projector``, bwd       clears, targets, conflicts, hit increments
``hitmap``          ``u_fwd_hitmap``, bwd          two hit-map banks, port A arbiter, merge with forwarding
``rt_checker``      ``u_fwd_checker``, bwd         its checker upconverter and C1 to C5 for one direction
``classifier``      ``u_classifier``               C6, lockstep issue, shared budget, hit words, row marks
``occ_out``         ``u_out``                      C7, output buffer and credits, rows finished
``frame_ctrl``      ``u_frame_ctrl``               row limits, frame start and end, figures
``ahb_regs``        ``u_ahb_regs``                 registers, both crossings, interrupt
``handshake_*``     two of each                    sending and receiving halves of a handshake
``sync_2ff``        in the crossings               two-stage synchronizer wrapper
``reset_sync``      ``u_rst_sync``                 core reset synchronizer with the test bypass
``clock_gate``      three                          clock gate wrapper
``sram_sp_512x64``  four                           single-port macro wrapper
``sram_tp_512x32``  four                           two-port macro wrapper
==================  =============================  ======================================================

Size
----

The first synthesis of the full design at ``LANES`` = 2 (commit 1c2fb9c,
slow-corner library, run 01 in runs/) gave 39,795 cells, of which 2,300
buffers and 2 tie cells, so 37,493 logic cells, with 6,265 flip-flops, three
clock gates and 617,131 um2 of standard-cell area. The requirements plan about
31,000 cells at two lanes and allow 2 to 4. More lanes only add cells (the
upconverters, checkers and merge logic grow with the lanes, and the output
buffer with the pixels in flight), so two lanes come nearest and ``LANES``
stays 2. The budgets and throughput above are for two lanes.

The outline follows from the 54% rule: 617,131 um2 of cells and 1,203,010 um2
of macros over the core less the 200 x 200 um keep-out give a core of about
2,184 x 1,561 um (3.41 mm2). Until RTL freeze the flow computed it from the
netlist. It is now fixed at the freeze figures (section RTL freeze), so a
new synthesis does not move it.

RTL freeze
----------

The RTL is frozen at commit 6f02e12, the last change to rtl/. The routed
reports of the first full pass (run 06 in runs/) call for no further RTL
change. From here on an RTL change needs a reason from a report, a review
or a failing test, and is recorded with it.

The freeze netlist (synthesis of that RTL with the slow-corner library)
has 39,624 cells, of which 2,043 buffers and 2 tie cells, so 37,579 logic
cells, and 614,867 um2 of standard-cell area. With 1,203,010 um2 of macros
at 54% over the core less the keep-out, the rule gives a core of
3,406,439 um2, or 2,183.8 x 1,559.9 um at 1.4:1. On the cell rows this is a
core of 2,182.56 x 1,561.14 um and a die of 2,215.20 x 1,583.82 um, which
is the outline of the block.

UHD derivative
--------------

The converter's 3840 x 2160 part has its own classifier, sign-off level
``occ_uhd`` (build folder ``build/occ_uhd``). It has the function, ports,
clocks, modes and register map of the metal revision of the compact
derivative, with the metal revision's class rule, at four lanes and with
1024-deep macros. Two register fields are wider. It is built from
synthesis to GDS from a copy of the frozen RTL with two patches applied in
order, the metal revision's class patch and then this level's own
(patches/occ_uhd_rtl.patch). Its testbench and model are copies patched the
same way, so rtl/, tb/ and model/ stay as released and the five released
levels keep their layouts. It is held to the production limits at 115 MHz:
60 ps of hold uncertainty, 0.8 ns of transition, the base's port budgets
and interface edges, the 1.4:1 shape at 54% starting utilization and the
200 x 200 um keep-out at the northeast corner.

The class rule is the metal revision's (section Class rule of the
revision). A new part has no spare cells, so it must not ship the table
that the metal revision corrected.

Sizes and memories
~~~~~~~~~~~~~~~~~~

A UHD frame is 480 x 270 blocks. The vector format and range are those of
the base, so the window stays at twelve field rows and eleven hit-map rows.
A block row now has 120 column groups, and one bank holds 60 words of it
(``SLOT_WORDS``). The address maps of section Address maps keep their form
with 60 in place of 30:

- bank = ``(g + by) mod 2``
- field word address = ``(by mod 12) * 60 + (g >> 1)``, 0 to 719
- hit-map word address = ``(by mod 11) * 60 + (g >> 1)``, 0 to 659

A field bank uses 720 words and a hit-map bank 660, so every bank is the
1024-deep macro of the same width, behind new wrappers with the base's
tie-offs (BIST inputs tied off, ``A_DLY`` and ``B_DLY`` tied to 1).

====================================  ================================  ====================  ===============
instances                             macro                             wrapper               size (um)
====================================  ================================  ====================  ===============
``u_fwd_field``, ``u_bwd_field``:     RM_IHPSG13_1P_1024x64_c2_bm_bist  ``sram_sp_1024x64``   784.48 x 336.46
``u_bank0`` and ``u_bank1``
``u_fwd_hitmap``, ``u_bwd_hitmap``:   RM_IHPSG13_2P_1024x32_c2_bm_bist  ``sram_tp_1024x32``   685.49 x 385.37
``u_bank0`` and ``u_bank1``
====================================  ================================  ====================  ===============

The eight macros take 2.112 mm2, 1.76 times the base's. Bank addresses are
10 bits wide.

Registers and reset
~~~~~~~~~~~~~~~~~~~

Two registers change, and every other register, offset and reset value is
the base's:

- ``FRAME_SIZE`` holds ``BW`` in [8:0] and ``BH`` in [24:16], reset to 480 x
  270 (0x010E_01E0). A write stores ``BW`` rounded down to a multiple of 4
  and limited to 8 to 480, and ``BH`` limited to 8 to 270.
- ``DEGRADED`` and ``DROPPED`` are 24 bits wide, [23:0], because a UHD frame
  has 8,294,400 pixels and 22 bits hold only 4,194,303. ``CYCLES`` keeps
  [23:0].
- ``BUDGET`` resets to 1,024 units for each unit (0x0400_0400, section Row
  budgets at four lanes).

The configuration word that crosses to ``clk`` grows to 79 bits and the
status word to 74. After a core reset the hit-map clear takes 660 cycles
(660 words a bank), so with ``CTRL.EN`` set the ready outputs rise with the
666th rising edge of ``clk`` after ``rst_n`` rises, and the 664th with
``test_mode`` set. Everything else that section Reset says holds as it
stands.

Lanes and pixel groups
~~~~~~~~~~~~~~~~~~~~~~

``LANES`` is 4. A pixel group is the four pixels ``x = 4k`` to ``4k + 3``
of one line, so it is one half block, and lane ``l`` is pixel ``x + l``. A
3840-pixel line takes 960 cycles and a block row 7,680, and a frame pair
spans 275 row slots, about 2.11M cycles without contention. An output beat
holds exactly one pixel group.

Four-lane conflict rule
~~~~~~~~~~~~~~~~~~~~~~~

The checker of each direction needs, for every lane whose target is inside
the frame, one word of the opposite field, and each projector needs one
hit-map word for every such lane. A lane whose target is outside the frame
needs no word. Each unit serves a group in rounds, one word a bank a round,
and every lane that needs a word read in a round is served in it:

1. In each bank, the distinct words that the group's lanes need are put in
   the order of the lowest lane that needs each of them.
2. Lane ``l`` belongs to round ``r(l)``, the position of its word in its
   bank's order, counted from 0. Lanes that need the same word share its
   round, and a bank's words take rounds 0, 1, 2 and so on.
3. The group's extra cycles in one direction are ``E = max r(l)`` over the
   lanes that need a word, 0 to 3, and 0 where no lane needs one.

Examples, with words ``A`` and ``B`` in bank 0 and ``C`` and ``D`` in bank 1:

=======================  ================  ==========
lanes 0 to 3 need        rounds            ``E``
=======================  ================  ==========
``A, A, A, A``           0, 0, 0, 0        0
``A, C, A, C``           0, 0, 0, 0        0
``A, B, A, B``           0, 1, 0, 1        1
``A, C, B, D``           0, 0, 1, 1        1
``A, B, C, A``           0, 1, 0, 0        1
``A, B, B', B''``        0, 1, 2, 3        3
``-, A, -, B``           -, 0, -, 1        1
=======================  ================  ==========

Here ``B'`` and ``B''`` are further words of bank 0, and ``-`` is a lane
whose target is outside the frame.

Each block row has a budget of extra cycles, and a group is granted
``G = min(E, U)`` extra cycles, where ``U`` is the budget left at the
group's first cycle. ``G`` is taken from the budget. The lanes of rounds 0
to ``G`` are served, and a lane with ``r(l) > G`` is not:

- The checker's budget (``BUDGET.CHK``) is shared by both directions of one
  checker row, and ``E`` is the larger of the two directions' figures. A
  lane that a direction does not serve is degraded (class 3, error 63),
  whatever the other direction found.
- Each projector has its own budget (``BUDGET.PRJ``) for each of its own
  rows, with its own ``E``. A lane that it does not serve has its hit
  dropped. ``DROPPED`` counts every such lane, and the hit-map row of every
  such lane's target is marked, so that every pixel of that row is degraded
  when it is classified.

With two lanes, ``E`` is 0 or 1 and this is the rule of section Lanes,
conflicts and the row budgets. Only conflicts use the budgets, and the
result depends only on the fields, the frame size and the registers:
cycles lost to bank refusals, hit-map reads and stalls are never counted,
and a round that a bank refuses is repeated without cost.

Row budgets at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame pair must finish within 3.2M cycles, twice the base's budget for
four times the pixels at twice the lanes. Over 275 row slots this leaves
11,636 cycles a slot, of which a checker row takes 7,680. The checker's
stages stall together for a refused read in any of the four field banks
that its two directions read, so the refusals by the writers (60 words a
bank a row) and the projectors' upconverters (960 a bank a row) add up
across the banks rather than being bounded by one bank's 1,020. In the
bench's contention run they cost the checker about 960 cycles a row once
the frame pair is running, and about 2,600 in its first rows, where the
projectors work five rows ahead of a checker that has just started. That
leaves about 1,300 cycles for conflicts in the first rows, so the default
budgets are 1,024 units a row for each unit, which keeps about 200 cycles
of margin there and 1,900 in later rows.

=====================================  =========  ============  ========
contention run (bench, budgets)        longest    slot          margin
                                       row        allowance
=====================================  =========  ============  ========
checker field, 1,536 / 1,536           11,832     11,636        -196
checker field, 1,024 / 2,048           11,430     11,636        206
projector field, 1,536 / 1,536         11,814     11,636        -178
projector field, 1,024 / 1,024         11,254     11,636        382
=====================================  =========  ============  ========

The first pair of budgets was the first derivation, which counted one
bank's refusals only; the bench run showed its first rows over the slot.
A projector row has the classifier's hit-map reads (at most 960) and its
clear (60) in place of the checker's refusals, so its default of 1,024 has
more margin. The UHD workload at the default budgets takes 2,775,830
cycles (``FIGURE frame_cycles``, longest row 10,823).

At 1080p the part runs at four lanes too: a line takes 480 cycles, a block
row 3,840, and a frame pair about 0.54M cycles without contention. The
1080p workload on this level takes 703,557 cycles (``FIGURE
frame_cycles_1080p``), within the base's 1.6M. Every
smaller size that ``FRAME_SIZE`` allows works the same way.

Bank access at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The fixed priorities of sections Field bank access and Hit-map access hold.
The classifier reads one hit-map word every 8 cycles, one column group
ahead. The upconverters fetch the next column group's two words when the
stream enters a group, 8 cycles ahead of its first pixel group. The right
half of a group's last block is the first pixel group that uses them, so
the prefetch lead is 7 cycles. A word that has not arrived by then stalls
the stream, which changes no result.

Hit-map merge at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A round adds, in each bank, the increments of every lane served in it to
its word in one cycle, so one 8-bit count can take up to four increments
at once, saturating at 255. The forwarding of section Hit-map merge is
kept for the patterns A, -, -, A and A, B, A. At four lanes the rounds of
one group follow each other in consecutive cycles, so the patterns also
arise between the last round of one group and the first of the next.
One change keeps the read path
free of logic: a port B write that matches a read in flight is caught in a
forward register of its own with a valid flag, and the read register at
the macro takes ``DOUT`` alone. The merge stage takes the forward
register's word where its flag is set, else the read register's. The
forward register takes, newest first, the merge's own result for the same
word one cycle ahead, a port B write while the read is in flight, and a
port B write in the read's issue cycle, so the merge operand is a single
two-way select.

Read paths and the SRAM lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the 1024-deep macros give ``DOUT`` 7.27 to 7.58 ns
(single-port) and 7.41 to 7.71 ns (two-port) after the clock, 0.85 ns
later than the 512-deep ones. With 5% OCV and 0.26 ns of uncertainty a
read fits in 8.695 ns only because the macros are clocked ahead of the
registers. The SRAM lead of 0.8 to 0.9 ns at the slow corner, and at least
0.31 ns at the fast one, is therefore a condition of every read path here,
and every read lands in a register at the macro's pins with no logic
between. The macro input paths give up the lead and keep about 6.4 ns.

Pipeline and latency at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At four lanes a beat holds one pixel group, so no pixel waits for the rest
of its beat. The stage that this frees is spent on the opposite-field
crossing, which spans up to about 2.1 mm: the field's select beside its
banks now ends in a register, and a stage of its own carries the word
across to the checker.

=====  ==========================================================================
stage  work
=====  ==========================================================================
U1     select the four block vectors of the pixel group from the word registers
U2     horizontal products for each lane
U3     vertical products, sum and rounding: pixel vectors
C1     target block, bank, word address, vector select; rounds and extra cycles
C2     opposite field read request, arbitration, macro samples the address
C3     read data lands in the register at the macro
C4     bank and vector select beside the banks, into a register there
C5     carry across to the checker
C6     sum and L1 norm
C7     compare, join both directions and hit counts, class and error
C8     output register
=====  ==========================================================================

A pixel group takes 11 cycles from U1 to the cycle its beat is first
presented, without contention, against the 12 that the interpolator's
line delay allows. The RTL's assertion checks 11 on every pixel group that
met no stall. Stages U1 to C2 stall together on a round after the first or
a refused read, and stages after C2 never stall. At four lanes the output
buffer drains no faster than it fills, so after an output hold the later
beats queue until a gap: a beat that waits in the buffer counts as a stall
for the assertion.

The group's rounds and ``E`` are computed in C1 from the target relative
to the group's own block (at most 16 blocks and four rows away), so the
frame test, the bank and the word compare wait only for a short sum; the
word address alone waits for the full column. Within a group a word is
named by its row step and word-column step from the group, which is
unique there. In the group's first C2 cycle the classifier computes
``G`` from both checkers' ``E`` and the budget left, and takes it from the
budget. A direction whose own ``E`` is below ``G`` finishes early and
waits. The opposite read's address to the banks is an AND-OR of the
lanes' registered addresses by the round's take flags, which costs about
0.6 ns of the macro input path's 6.4 ns. The classifier's hit-word read is
issued one cycle after a column group's first pixels leave C2 and lands in
C6, just before they are classified in C7.

The projector computes its rounds in a stage of its own after the targets
(P1 targets, P2 words and rounds, P3 grant, drops and marks, then the
hit-map requests, one round a cycle), so its pipeline is one stage longer
than at two lanes. That changes neither its throughput of one group a
cycle nor a result. ``G`` is taken from its budget when a group reaches P3,
which groups do in raster order, so ``U`` is the budget left at the
group's first cycle as the rule says. A mark and a clear of one slot never
meet, because clears run between rows, and the mark would win.

====================  ====================================================================
unit                  stages at four lanes
====================  ====================================================================
``vec_upconv``        word registers, prefetch, U1 to U3
``rt_checker``        its upconverter and C1 to C6 for one direction; C5 holds the carried word
``field_mem``         the opposite read's select beside the banks (C4), into a register
``classifier``        C7, lockstep issue, shared budget and ``G``, hit words, row marks
``occ_out``           C8, output buffer of 16 beats with 17 credits, rows finished
``projector``         P1 to P3 and the hit-map requests
``hitmap``            read, forward register, merge, write
====================  ====================================================================

What the other stages do at four lanes follows from the base: the
upconverters and checkers carry four lanes, the classifier classes four
pixels a cycle and counts up to four degraded pixels, and the output packer
sends one beat a group.

Size at four lanes
~~~~~~~~~~~~~~~~~~

The first synthesis of the level (commit 4308e83, slow-corner library, run
29 in runs/) gave 60,794 cells, of which 4,496 buffers and 2 tie cells, so
56,296 logic cells, with 8,300 flip-flops, three clock gates and 904,300
um2 of standard-cell area. The plan's estimate was about 60,000 logic
cells, the base's 37,579 with the lane-scaled units doubled.

The synthesis flattens the design, so the units were counted by a
synthesis of each unit alone (checkers and projectors without their
upconverters) with the open synthesis tool and the same library, at two
lanes (the released RTL) and at four. Those counts, of all copies of a
unit, are lower than the flat netlist's, but their ratios show what grew:

=================================  ======  ==========  ==========  =====
unit                               copies  two lanes   four lanes  ratio
=================================  ======  ==========  ==========  =====
upconverters                       4       16,476      26,340      1.60
checkers                           2       3,134       5,174       1.65
projectors                         2       2,082       4,772       2.29
hit maps                           2       2,342       2,618       1.12
field banks' logic                 2       1,038       1,686       1.62
classifier                         1       1,002       1,338       1.34
output packer                      1       1,041       1,888       1.81
writers                            2       708         756         1.07
AHB registers and crossings        1       1,358       1,396       1.03
frame control                      1       1,006       1,117       1.11
total                                      30,187      47,085      1.56
=================================  ======  ==========  ==========  =====

The upconverters' word registers, prefetch and row setup do not grow with
the lanes, only their products do, so they grow by 1.6 and not 2. The
projectors grow by more than 2, because the four-lane rounds and grants
are new logic. The estimate is therefore corrected to about 56,000 logic
cells, 1.5 times the base's, and ``LANES`` stays 4, which the part needs.

Outline and floorplan at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By the base's rule, 904,716 um2 of cells (as the floorplan reads the
netlist) and 2,112,454 um2 of macros at 54% of the core less the 200 x 200
um keep-out give a core of 5,627,352 um2. On the grid that is 530 rows of 5,852 sites, a core of 2,808.96 x
2,003.40 um, and with the base's margins a die of 2,841.60 x 2,026.08 um
(5,757,309 um2, 1.4025:1).

Three arrangements of the eight macros were placed (run 29, ``make
uhd-arrangements``), each with the base's pins, keep-out, grid and
density, and judged by the trial global route, the placed timing at the
slow corner, the timing after the clock tree stage's repair and the region
census:

- rows: the base's arrangement scaled, hit maps in the outer rows, fields
  in the inner rows facing a centre band, a bank at each end of every row.
- fields outer: the same with the fields and hit maps swapped.
- stacked: hit maps in the outer rows as in the base, and each field's two
  banks stacked at one end of the two inner rows (forward at the west,
  backward at the east), facing each other across a gap of 160 um.

=================  ====================  ===========  ======  =========  ============
arrangement        placed WNS / TNS      after the    wire    overflow   longest
                   (ns)                  tree (ns)    (m)     (tracks)   crossing (um)
=================  ====================  ===========  ======  =========  ============
rows               -0.271 / -5.29        +1.319       5.27    15         1,500
fields outer       -0.180 / -0.35        +1.050       5.24    4          1,822
stacked            -0.874 / -14.93       +0.820       5.01    6          1,370
=================  ====================  ===========  ======  =========  ============

The crossing is the longest path from a checker to a bank of the
opposite field. Each checker reads both banks of the other field, 4 lanes
x 16 bits each way, and in the rows arrangement a field's two banks stand
at the two ends of a row, about 2.1 mm apart. Stacking a field's banks at
one end keeps both within reach of one spot. In the stacked layout the
placer puts the checkers' C5 registers beside the banks, the leg from
the field's select register to them is at most 240 um, and the two
stages together at most 537 um, so the crossing needs neither repeaters
across the die nor a further stage. It also has the least wire, 5% under
the rows arrangement. Its placed timing before repair is the worst of
the three, from a chain of buffers on one fan-out (``c1_row_first`` in
the forward checker) and from the output stream's ready fan-out; the tree
stage's repair takes both away and leaves +0.820 ns, with the deepest
logic path (the C1 rounds) at +0.929 ns. We take the stacked arrangement.

The chains came from the floorplan step's stock repair, which timed the
netlist before placement and rebuilt synthesis's fan-out trees as chains
of up to ten buffers in series (run 33). The level's floorplan step
removes synthesis's buffers instead, and placement's repair builds the
fan-outs where the cells stand. The three arrangements placed again that
way:

=================  ====================  ===========  ======  =========  ============
arrangement        placed WNS / TNS      after the    wire    overflow   longest
                   (ns)                  tree (ns)    (m)     (tracks)   crossing (um)
=================  ====================  ===========  ======  =========  ============
rows               -1.202 / -16.50       +1.018       4.75    10         1,430
fields outer       -0.457 / -4.00        +0.914       4.74    1          1,823
stacked            -0.211 / -1.00        +1.122       4.47    2          1,274
=================  ====================  ===========  ======  =========  ============

The stacked arrangement has the best figure on every count but overflow,
and stays. Its remaining placed misses are port paths from ``occ_ready``,
whose input budget is 3.9 ns.

In the stacked layout the densest region is between the lower field banks
(53% of its area in cells), the gap between the field rows holds 36%, and
no cut of the global route uses more than 47% of a layer's tracks (Metal5
across that gap).

The SRAM branch keeps the base's structure. With the register tree 1.95
to 2.00 ns deep at the slow corner, a ``sg13g2_buf_1`` ahead of the
register tree's roots and the base's ``sg13g2_buf_4`` trim on the SRAM
branch gave a lead of 0.826 ns slow and 0.347 ns fast at the tree stage.
Once synthesis's buffers were removed at the floorplan the register tree
came out at 2.22 to 2.33 ns, so the level now has no delay cell ahead of
the register tree and a ``sg13g2_dlygate4sd2_1`` trim on the SRAM branch,
which give 0.815 ns slow and 0.346 ns fast routed (run 36). Since the
power recovery the trim is two cells chosen by query (section Power
recovery of the UHD level).
Scan has seven ``clk`` chains of 1,138 or 1,139 flip-flops and chain 7
with the 333 ``hclk`` flip-flops, so the scan targets are those figures
(design review, U2). Each chain ends on a flip-flop that drives at most
seven cell inputs (``SCAN_TAIL_MAX_FANOUT``), so that its scan output has
no fan-out tree ahead of it: a chain that ended on an upconverter weight
register put ``scan_out[5]`` eleven buffers deep, 5.38 ns from the clock
at the slow corner, where the other chains take 2.9 to 3.6 ns, and its
timing model came out 5.5 ps later than flat timing (run 42).

RTL freeze at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The level's RTL is frozen with the patch of commit 4308e83
(patches/occ_uhd_rtl.patch, applied after the metal revision's). The first
full pass (run 30 in runs/) calls for no RTL change: every function,
timing, layout and deck check of the sign-off passed, with setup +0.627 ns
at the slow corner, the SRAM lead at 0.868 ns slow and 0.400 ns fast, and
the read paths at +0.903 ns. A whole run on the layout with the outline
fixed gave SIGNOFF PASS (run 32). From here on an RTL change of this level needs
a reason from a report, a review or a failing test, and is recorded with
it.

The freeze netlist has 60,794 cells, of which 56,296 logic cells, and the
floorplan reads 904,716 um2 of standard cells. With 2,112,454 um2 of
macros at 54% over the core less the keep-out, the rule gives a core of
5,627,352 um2. On the rows and sites this is 530 rows of 5,852 sites, a
core of 2,808.96 x 2,003.40 um and a die of 2,841.60 x 2,026.08 um
(5,757,309 um2, 1.4025:1), which is the outline of the level. It is fixed
in the level's settings, so a new synthesis does not move it.

Closure
~~~~~~~

The level closed on that outline with its die area goal of 5,660,000 to
5,760,000 um2 in its limits (runs 33 to 36). Its layout is a closing ECO
on the routed layout's own sign-off parasitics, as in the compact
derivative, with the same margins (``make uhd-closing``), since extraction
reads some long nets to the hit-map macros' inputs over the pins' limit
while the router's estimate keeps them under the repair's aim. The gate
copies' scan enables get repeaters like their enables, and scan outputs
that the floorplan step leaves tied without a port buffer get one beside
their pins. Run 36 signed it off whole with setup +0.696 ns, hold
+0.052 ns, the SRAM lead at 0.815 and 0.346 ns and the read paths at
+0.802 ns.

Power recovery of the UHD level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level's power goal is 78.0 mW at the typical corner on the UHD
workload, 10% under release 1.5's 86.7 mW, at the same function,
throughput, limits and outline. The change is a patch of its own
(patches/occ_uhd_power.patch), applied after the level's RTL patch, and
one flow setting, the SRAM branch's two trim cells. Runs 38 and 39 hold
the measurements.

Breakdown of release 1.5's layout (run 38, ``make uhd-power-breakdown``,
the sign-off's activity of the UHD workload):

=========================  ========  ==============================================
group                      mW        what draws it
=========================  ========  ==============================================
clock network              18.44     15 levels; 795 buf_4 (8.00 mW), 468 buf_8,
                                     111 buf_16
registers                  37.85     8,300 flops; most groups load in 40 to 96% of
                                     cycles, some in under 10%
combinational cells        6.00      61,481 of 61,605 cells have over 1 ns of setup
                                     slack and draw 5.88 mW
macros                     24.43     field banks 3.78 mW each, hit-map banks 2.33 mW
total                      86.72
=========================  ========  ==============================================

An RTL run of the UHD workload counts the cycles in which each register
group loads a new value (``make uhd-enable-census``). The output buffer
never loads, since ``occ_ready`` stays high in that workload; the
upconverters' word registers load in 9.3% of cycles; the writers' words
and halves in 1.2%; the configuration shadow, ``act``, ``status`` and the
status sender once or twice a frame pair. The hit-map banks take 0.45
reads a cycle each, 0.40 of them from the projector, and the merge
replaces 0.356 of those by a newer value, so 88% of the projector's reads
are never used.

Levers, with the saving estimated before any run and the one measured on
the layout (run 39 against release 1.5):

==================================  ==============  ==============================
lever                               estimated       measured
==================================  ==============  ==============================
clock gates on the low-load groups  11.5 mW in      7.25 mW in registers, 4.01 mW
                                    registers, 3.5  in the clock network
                                    mW in the
                                    clock network
unissued hit-map reads              about 3 mW      4.35 mW in the macros
register tree depth                 0 to 1 mW       none: the gates add one level
sizing by power recovery            under 1 mW      not tried
                                    (slack-rich
                                    cells' 5.9 mW)
total                               15 to 19 mW     15.78 mW, 70.94 mW in all
==================================  ==============  ==============================

Clock gates
^^^^^^^^^^^

Each gate is a ``clock_gate`` with ``scan_en`` as its test enable, enabled
by the condition that loaded the registers before. Load shares are from
the census of the UHD workload.

======================================  ==========================  ===========  ==========
gate                                    enable                      flops        loads in
======================================  ==========================  ===========  ==========
projectors' upconverters, word          ``transfer``                160 x 2      9.3%
transfer (``u_cg_transfer``)
projectors' upconverters, next top      ``|dest_top``,              64 + 64, x2  9.3%
and bottom (``u_cg_top``,               ``|dest_bottom``
``u_cg_bottom``)
writers' low halves and words           ``accept && !beat[0]``,     32 + 75, x2  1.2%
(``u_cg_low``, ``u_cg_word``)           ``accept && beat[0]``
output buffer (``u_cg_fifo``)           ``push``                    528          0%
configuration shadow (``u_cg_shadow``)  ``config_take``             79           ~0%
``act`` (``u_cg_act``)                  ``start``                   78           ~0%
``status`` (``u_cg_status``)            ``start || finish``         74           ~0%
status sender (``u_cg_held``)           ``launch``                  74           ~0%
======================================  ==========================  ===========  ==========

The checkers' two upconverters stay ungated, so that the hit-word fetch
proof keeps to one clock; they are now the largest register group (7.8
mW in run 39). The ``hclk`` groups, the upconverters' launch and row
setup and the hit-map clear counters are small and stay ungated. The
netlist holds 18 gates, 15 of them new, beside the directions' and the
configuration's, and the SRAM branch four copies of the direction gates.
Each of the 22 enables is timed against its gate's own clock (``make gate-enables``): worst setup +2.35 ns and hold
+1.06 ns at the slow corner, +3.62 ns and +0.40 ns at the fast one.

Hit-map reads at four lanes
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A projector read issued in cycle t for word A of one bank is in flight in
t+1, merged in t+2 and written back through port B in t+3. The merge
takes the forward register, not the read register, when port B wrote A
in t (the issue cycle), when port B writes A in t+1 while the read is in
flight, or when the merge in t+1 is itself for A (its result is
forwarded). Each of these is known at issue:

- port B writes A in t: ``port_b_en && port_b_addr == hit_addr``;
- port B writes A in t+1: that write is the one of the request in the
  merge stage in t, so ``merge_valid && merge_addr == hit_addr``, unless
  a clear takes port B in t+1, which only a clear request in t can start
  (a grant needs ``clearing`` low), so the condition also needs
  ``!clear_req``;
- the merge in t+1 is for A: the request in flight in t is for A,
  ``flight_valid && flight_addr == hit_addr``.

At four lanes a round carries the increments of every lane served in it
as one request for each bank, and rounds of one group and of the next
follow in consecutive cycles with no gap, so the condition is the same
for every pattern of lanes and at group boundaries; it reads only the
bank's own pipeline. A clear's reads (``cl_req``) are always issued. The
read enable is dropped after the grant only: the arbiter, the stalls and
the row budgets see the projector's request as in release 1.5, and the
pipeline's valid flags, addresses and increments run as before, so the
merge and write-back are unchanged. Checks in the hit map
(rtl/hitmap_check.sv, in every RTL simulation) assert that the merge never
takes the read register after a read that was not issued, and that the
old value it takes equals a reference copy of the word written on every
port B write.

SRAM lead
^^^^^^^^^

The gates put one cell more into most registers' clock paths, and the
register tree came out one level deeper (16) and 0.11 ns later at the
slow corner. The SRAM branch's trim is set by query, not by hand: two
trim cells in series ahead of the branch's root, the tree stage trying
every ordered pair of the kit's buffers and delay cells on the
placement's estimate and keeping the pair nearest 0.85 ns slow, and the
closing ECO measuring the lead at both corners on the sign-off
parasitics and resizing both cells in place if it left 0.80 to 0.90 ns
slow or fell under 0.31 ns fast. One cell was too coarse: its masters'
leads step by up to 0.32 ns, three times the window. In run 39 the pair
buf_1 and dlygate4sd2 gave 0.841 ns at the tree stage and 0.863 ns slow,
0.363 ns fast routed, and the ECO kept it.

The tree's other settings are release 1.5's. At 8.695 ns setup keeps
+0.88 ns at the slow corner with a mean register latency of 2.35 ns, since
the port budgets follow the built tree and the SRAM reads gain the lead;
hold keeps +0.07 ns at the fast corner. The skew bound of 0.12 ns at the
tree stage gives 0.182 ns routed at the slow corner, under the aim of
0.2 ns, so neither the bound nor the leaf sizes needed to change.

Stepping B0 of the UHD part
---------------------------

The UHD part's firmware chooses, for each frame pair, between
motion-compensated interpolation and repeating a frame, and for that it
reads the frame pair's count of occluded and unreliable pixels. Stepping B0
of the part, sign-off level ``occ_uhd_b0`` (build folder
``build/occ_uhd_b0``), adds two read-only registers that hold them. It is
made by an ECO on the UHD level's routed database (its closing layout),
with new cells in the base layers and every other cell
where it stands; the UHD level itself is not changed. Its RTL is the UHD
level's with one more patch (eco/occ_uhd_b0_rtl.patch), applied after the
UHD level's power patch; its testbench and model are the UHD level's with
one more patch each (eco/occ_uhd_b0_bench.patch, eco/occ_uhd_b0_model.patch).
Everything that this section does not name is the UHD level's: the streams,
throughput, the checker's latency, the class rule, every other register and
every pixel's output.

Registers of stepping B0
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ======  =====  ==================================================
offset   name          access  reset  fields
=======  ============  ======  =====  ==================================================
0x2C     OCCLUDED      RO      0      [23:0] pixels of class 1 or 2 in the last frame
                                      pair
0x30     UNRELIABLE    RO      0      [23:0] pixels of class 3 in the last frame pair,
                                      degraded pixels included
=======  ============  ======  =====  ==================================================

Bits [31:24] of both read 0, and writes to them are ignored, as for every
read-only register. Every other offset, field and reset value is the UHD
level's; offsets from 0x34 up still read 0.

Counting rule
~~~~~~~~~~~~~

A pixel is counted when its beat is accepted at ``occ_data``, in a cycle
with ``occ_valid`` and ``occ_ready`` high. A beat holds four pixels, each
byte with its class in bits [1:0], so each accepted beat adds 0 to 4 to
each count: a byte of class 1 (covered) or 2 (uncovered) adds one to the
occluded count, a byte of class 3 (unreliable) one to the unreliable
count, and a byte of class 0 (visible) to neither. A degraded pixel is of
class 3, so it is counted as unreliable. Beats that are offered and not
accepted are not counted, so stalls of ``occ_ready`` change nothing.

The counts start from zero with each frame pair: the counting unit
(``u_occ_count``, rtl file ``occ_count.sv``) clears both counts in the
cycle of ``frame_start``, which comes before the frame pair's first beat
can leave, and adds the beats accepted after it. The last beat of a frame
pair is accepted before the frame pair ends (the checker reports its last
row one cycle after that beat), and the next frame pair starts no earlier
than the cycle after the end, so each frame pair's counts hold exactly its
own ``W * H`` pixels. A UHD frame has 8,294,400 pixels, so the 24-bit
counts never wrap, and bit 23 is never set (8,294,400 is under 2^23); the
sum of the two never exceeds ``W * H``.

Status record and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts travel to the fabric side in the end status transfer, beside
``CYCLES``, ``DEGRADED`` and ``DROPPED``. The status record grows from 74
to 122 bits. The new fields go above the existing ones, so every existing
field keeps its bit positions:

==========  ==========  ==========================================
bits        field       meaning
==========  ==========  ==========================================
[121:98]    unreliable  pixels of class 3 in the frame pair
[97:74]     occluded    pixels of class 1 or 2 in the frame pair
[73]        busy        as on the UHD level
[72]        done        as on the UHD level
[71:48]     cycles      as on the UHD level
[47:24]     degraded    as on the UHD level
[23:0]      dropped     as on the UHD level
==========  ==========  ==========================================

``frame_ctrl`` loads both counts into its end record in the cycle in which
the frame pair ends, together with the other figures, and keeps them until
the next end; a start leaves them as they are. The status sender copies the
record into its held word when it launches a transfer, and the fabric side
copies the held word's counts into OCCLUDED and UNRELIABLE only on an end
transfer, in the same ``hclk`` cycle in which it takes CYCLES, DEGRADED and
DROPPED, counts the frame pair in ``FRAMES`` and sets ``IRQ.DONE``. The two
registers therefore change exactly when those do, and never on a start
transfer. Because the transfer carries the held copy, a frame pair that
starts in the cycle after the end can't change a record still crossing.
The crossing is the existing status handshake: its request and
acknowledge synchronizers, and the held word read only once the
synchronized request is seen (section Configuration and status crossings).

Reset of stepping B0
~~~~~~~~~~~~~~~~~~~~

The registers follow the other status registers:

- ``hresetn`` alone clears OCCLUDED and UNRELIABLE to 0, with CYCLES,
  DEGRADED, DROPPED and FRAMES. A frame pair that ends later delivers its
  counts normally.
- ``rst_n`` alone clears the counting unit and the core's record, and the
  frame pair in progress is lost: its counts never appear. OCCLUDED and
  UNRELIABLE keep the last delivered values until the next frame pair that
  ends after the core reset, which delivers its own counts from zero.
- A read in the first ``hclk`` cycle after ``hresetn`` rises returns 0 in
  both registers. A read in the first ``hclk`` cycle after ``rst_n`` rises
  returns the last delivered values (``hclk`` runs on).
- A read in the cycle in which an end transfer arrives returns the new
  values, since reads return the values as they stand after that cycle, as
  for every status register.

Where requests meet in stepping B0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ============================================================
case                                                   outcome
=====================================================  ============================================================
Read of OCCLUDED or UNRELIABLE during a frame pair     The last frame pair's values; the running counts are not
                                                       readable.
Read in the ``hclk`` cycle in which an end transfer    The new values, with the new CYCLES, DEGRADED and DROPPED.
arrives
Write to OCCLUDED or UNRELIABLE                        Ignored; the registers are read-only.
``rst_n`` during a frame pair                          Its counts are lost; the registers keep the last values.
``rst_n`` during the end status transfer               The counts may be lost with the rest of the status; if the
                                                       transfer arrives, they arrive with it.
``hresetn`` during a frame pair                        Both read 0 at once; the frame pair's counts arrive at its end.
``hresetn`` during the end status transfer             Both read 0 at once. The transfer in flight is lost; a frame
                                                       pair that ends while ``hresetn`` is low is reported, counts
                                                       included, once the fabric side is out of reset and its
                                                       handshake has recovered (about 20 ``hclk`` cycles after the
                                                       release).
Next frame pair starting in the cycle after an end     The end record is held, so the ending frame pair's counts
                                                       arrive unchanged.
``occ_ready`` low while ``occ_valid`` is high          Nothing is counted until the beat is accepted.
=====================================================  ============================================================

Netlist change of stepping B0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We synthesize the patched RTL with the UHD level's settings
(``make uhd-b0-synth``): 59,645 cells, 8,492 registers, 192 more than the
UHD level. That netlist is the reference of the sign-off's equivalence
check. The routed netlist takes only what differs, found by register names
(scripts/functional_eco.py, ``make uhd-b0-change``):

- The 192 new registers, in four groups: the 48 counters of
  ``u_occ_count``, 48 new bits of ``frame_ctrl``'s end record under
  ``u_cg_status``, 48 new bits of the status sender's held word under
  ``u_cg_held``, and 48 ``hclk`` registers (``occluded_q``,
  ``unreliable_q``).
- The data cones of the record bits and of the ``hclk`` registers, copied
  from the reference down to registers and ports that the routed netlist
  has (323 cells). The held word's bits need none.
- The counting unit's cones from a synthesis of the unit alone
  (constraints/occ_uhd_b0_count.sdc, 233 cells), against a 4 ns clock with
  ``occ_ready`` allowed only the last nanosecond, because the cones copied
  from the whole design's synthesis, a ripple carry, missed setup by 3.5 to
  5 ns once placed into the free sites by the output unit.
- The read multiplexer: every old ``hrdata`` cone returns 0 for 0x2C and
  0x30, so each of the 24 changed ``hrdata`` registers takes
  ``old | read of 0x2C & OCCLUDED | read of 0x30 & UNRELIABLE`` through a
  decoder of ten gates, six select buffers and two gates a bit, and no
  existing cell is removed.

A register of the routed netlist whose new cone reads a new register and
is not one of the ``hrdata`` registers, or a register that the reference
lacks, stops the script.

Physical change of stepping B0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (flow/functional_eco.tcl, ``make uhd-b0-eco``) runs on the
UHD level's closing database with the sign-off's extraction of it. Fill
is removed, every cell of the UHD level is locked, and the new cells go
in by name:

- Each group's registers stand in rows of eight by the registers that
  they join: the counters by ``u_out.occ_data`` at the east edge, the
  record and held bits by ``frame_ctrl``'s record and the held word, the
  ``hclk`` registers by ``DROPPED`` at the south edge. Other new cells
  start at the mean of the cells of their own group and the existing cells
  that they connect to.
- Decap gives way in bins of 5 um, twice the new area of each bin, whole
  bins ring by ring. Finer choices left pieces of rows too short for a
  register.
- Clocks follow the census of free load slots (section Clock slots of
  stepping B0): a register goes on a leaf of its own branch with a free
  slot within 40 um, and the rest, grouped by eight, on new leaf buffers
  of their neighbour leaf's kind, driven from the nearest net of the level
  above with a free slot.
- Resets and the scan enable reach the new registers through buffers of
  their own, one for up to eight registers, from the nearest net of the
  same reset with a free slot; the 48 held bits have no reset and get a
  tie cell each, as the flow gives the others.
- Each new register joins the scan chain of the nearest scan register of
  its clock, ahead of it: chains 0 to 6 take the 144 ``clk`` registers and
  chain 7 the 48 ``hclk`` ones.
- New drivers of the smallest size on nets over 60 um take the next size,
  and decap gives way again around each cell that grew. The transition
  repair and the hold repair then run with the UHD level's cells and the
  new registers locked, since the repair otherwise moves counters towards
  far loads and off their clock leaves, and the changed nets are routed
  with the rest held.
- The changed layout is then extracted by the sign-off command and gets
  the closing ECO that the UHD level's layout has (flow/eco.tcl), since
  extraction can read a new net far above the estimate that the repair
  worked on: it mends transitions within 5% of the limit, holds the SRAM
  lead in its window and keeps 0.02 ns of hold. The stepping's layout is
  the closing ECO's (``build/occ_uhd_b0/closing_eco``).

Clock slots of stepping B0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Free load slots under the fanout limit of 8 on the UHD level's closing
layout (``make uhd-b0-clock-slots``), by level (cells from the clock
port):

=====  =====  ======  ======  ======  =====
clock  level  nets    leaves  loads   free
=====  =====  ======  ======  ======  =====
clk    13     148     0       760     424
clk    14     760     701     5,719   361
clk    15     324     322     2,520   72
clk    16     10      10      64      16
hclk   3      7       0       35      21
hclk   4      35      32      265     15
hclk   5      12      12      80      16
=====  =====  ======  ======  ======  =====

The leaves average 0.29 free slots (302 on 1,034 ``clk`` leaves) and
0.43 (19 on 44 ``hclk`` leaves), so most new registers need new leaves.
Under ``u_cg_status`` the three nets at level 14 had 13 free slots for
six new leaves, and under ``u_cg_held`` three nets had 14 for six. The
counters' six new leaves hang at level 15 from level-14 nets beside the
output unit, as their neighbour leaves do, and the ``hclk`` registers'
six at level 4 from level-3 nets. Nine registers found a free slot on
an existing leaf within 40 um (run 43).
