Motion-occlusion classifier: interface
======================================

These notes give what is seen at the ports and registers of ``occ_top``,
fully enough to verify the block from. The function itself (pixel vectors,
targets, hit counts, round trip, class and error) is in the specification,
section Function.

Ports
-----

=================  =====  ======  =====================================================
port               dir    width   use
=================  =====  ======  =====================================================
``clk``            in     1       core clock, 8.695 ns
``rst_n``          in     1       core reset, active low, asynchronous assertion
``hclk``           in     1       AHB clock, 20 ns, asynchronous to ``clk``
``hresetn``        in     1       AHB reset, active low, released in step with ``hclk``
``fwd_valid``      in     1       forward field stream (``clk``)
``fwd_ready``      out    1
``fwd_data``       in     32      two vectors, block ``2k`` in [15:0]
``bwd_valid``      in     1       backward field stream (``clk``)
``bwd_ready``      out    1
``bwd_data``       in     32
``occ_valid``      out    1       class stream to the interpolator (``clk``)
``occ_ready``      in     1
``occ_data``       out    32      four pixels, leftmost in [7:0]
``hsel`` ...       in             AHB-Lite slave inputs (``hclk``): ``hsel``, ``haddr[11:0]``,
                                  ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``,
                                  ``hprot[3:0]``, ``hmastlock``, ``hready``, ``hwdata[31:0]``
``hrdata``         out    32      read data
``hreadyout``      out    1       always 1: no wait states
``hresp``          out    1       always 0: OKAY
``irq``            out    1       ``IRQ.DONE`` and ``CTRL.IRQ_EN``, on ``hclk``
``test_mode``      in     1       0 in function; 1 bypasses the core reset synchronizer
``scan_en``        in     1       0 in function; scan shift, and clock gates' test enable
``scan_in``        in     8       scan chain inputs
``scan_out``       out    8       scan chain outputs, 0 in the RTL
=================  =====  ======  =====================================================

Streams
-------

The three streams use valid and ready on ``clk``. A beat moves in a cycle
where both are high. The sender keeps valid and data unchanged until the
beat moves, and valid never waits for ready. The block drives ``occ_data``
to 0 whenever ``occ_valid`` is low.

A frame pair takes ``BH * BW/2`` beats on each field stream and gives
``W * H / 4`` beats on ``occ_data``, in raster order. The block takes field
beats only while the window has room (specification, Row sequencing), so
``fwd_ready`` and ``bwd_ready`` fall for long stretches, and the two field
streams are independent of each other. Results depend only on the fields,
the frame size and the registers, never on when beats are offered or taken.

``fwd_ready``, ``bwd_ready`` and ``occ_valid`` are low while ``rst_n`` is
low. After ``rst_n`` rises the ready outputs stay low until the hit maps are
cleared and a configuration transfer has completed (specification, Reset),
and then until a frame pair starts with ``CTRL.EN`` set. With ``CTRL.EN``
already set, ``fwd_ready`` and ``bwd_ready`` rise with the 336th rising edge
of ``clk`` after ``rst_n`` rises (the 334th with ``test_mode`` set, which
bypasses the reset synchronizer), because the configuration transfer ends
within the 330-cycle clear. The UHD level clears 660 words a bank, so its
ready outputs rise with the 666th edge (the 664th in test mode). ``rst_n``
acts asynchronously: a pulse that no ``clk`` edge sees resets the core in
either mode.

Class rule by revision
~~~~~~~~~~~~~~~~~~~~~~

Each pixel's byte on ``occ_data`` holds its class in bits [1:0] and its
error in bits [7:2]. The metal revision of the compact derivative classes
and the UHD level class a pixel whose checks both fail as unreliable;
every other revision classes it on the hit counts. With ``okf``, ``okb``, ``hf``, ``hb`` and
``HIT_MIN`` as in the specification (Class and error), tried in order:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - class
     - ``occ``, ``occ_eco``, ``occ_135``, ``occ_compact``
     - ``occ_compact_a1``, ``occ_uhd``
   * - 0
     - ``okf and okb``
     - ``okf and okb``
   * - 1
     - ``not okf and hb < HIT_MIN``, and not class 2's condition
     - ``not okf and okb and hb < HIT_MIN``
   * - 2
     - ``not okb and hf < HIT_MIN``, and not class 1's condition
     - ``okf and not okb and hf < HIT_MIN``
   * - 3
     - any other case, and degraded pixels
     - any other case, and degraded pixels

The error, the degraded rule, the stream's format and timing are the same
in every revision, and so are the registers but for the UHD level's
(section Registers).

Registers
---------

Registers are 32 bits at word addresses of ``haddr[11:0]``. Every transfer
has zero wait states and an OKAY response. Reads of unused addresses and
unused bits return 0, and writes to them are ignored. A write of a byte or
halfword (``hsize`` 0 or 1) changes only the addressed byte lanes; larger
sizes act as a word. ``hburst``, ``hprot`` and ``hmastlock`` are ignored.

=======  ============  ======  ===========  ==============================================
offset   name          access  reset        fields
=======  ============  ======  ===========  ==============================================
0x00     CTRL          RW      0            [0] EN: start frame pairs; [1] IRQ_EN
0x04     FRAME_SIZE    RW      0x0087_00F0  [7:0] BW, block columns; [23:16] BH, block rows
0x08     THRESH        RW      0x0008_0008  [9:0] THR_FWD; [25:16] THR_BWD, in half pixels
0x0C     HIT_MIN       RW      1            [7:0] fewest hits for a block to count as hit
0x10     BUDGET        RW      0x0800_0800  [15:0] CHK, [31:16] PRJ: conflict cycles a row
0x14     STATUS        RO      0x2          [0] BUSY: a frame pair is running; [1] CFG_PENDING:
                                            a configuration transfer is due or running
0x18     IRQ           RW1C    0            [0] DONE: a frame pair has ended
0x1C     FRAMES        RO      0            [31:0] frame pairs ended since ``hresetn``
0x20     CYCLES        RO      0            [23:0] cycles of the last frame pair; holds
                                            0xFF_FFFF for 2^24 cycles or more
0x24     DEGRADED      RO      0            [21:0] degraded pixels of the last frame pair
0x28     DROPPED       RO      0            [21:0] hits dropped beyond the row budgets in the
                                            last frame pair
=======  ============  ======  ===========  ==============================================

A write to FRAME_SIZE stores ``BW`` rounded down to a multiple of 4 and
limited to 8 to 240, and ``BH`` limited to 8 to 135. Reads return the stored
values.

The UHD level (``occ_uhd``) has the same map with four differences:

=======  ============  ======  ===========  ==============================================
offset   name          access  reset        fields
=======  ============  ======  ===========  ==============================================
0x04     FRAME_SIZE    RW      0x010E_01E0  [8:0] BW, block columns; [24:16] BH, block rows
0x10     BUDGET        RW      0x0400_0400  [15:0] CHK, [31:16] PRJ: conflict cycles a row
0x24     DEGRADED      RO      0            [23:0] degraded pixels of the last frame pair
0x28     DROPPED       RO      0            [23:0] hits dropped in the last frame pair
=======  ============  ======  ===========  ==============================================

There a write to FRAME_SIZE stores ``BW`` rounded down to a multiple of 4
and limited to 8 to 480, and ``BH`` limited to 8 to 270. Its conflicts
follow the four-lane rule of the specification (UHD derivative, Four-lane
conflict rule). ``irq`` is driven by a register and equals ``IRQ.DONE and
CTRL.IRQ_EN`` in every ``hclk`` cycle.

The core sends a status transfer when a frame pair starts and another when
it ends. ``BUSY`` follows them. Only the transfer at the end updates CYCLES,
DEGRADED and DROPPED, counts in FRAMES and sets ``IRQ.DONE``. Outside
resets, a status transfer updates the registers within 3 ``clk`` and 4
``hclk`` cycles of a frame pair's last beat, and within 8 ``clk`` and 12
``hclk`` cycles of its start (a start in the cycle after an end waits for
the end's handshake); a configuration transfer completes, and
``CFG_PENDING`` reads 0, within 16 ``clk`` and 15 ``hclk`` cycles of the last
write's data phase (8 and 8 when no transfer was running). At 115 and 50 MHz
these are 6, 16 and 22 ``hclk`` cycles. ``CFG_PENDING`` reads 1 after ``hresetn`` until
the first configuration transfer has completed, and ``BUSY`` reads 0 while
the core holds no configuration, for example after a core reset alone.
After ``hresetn`` alone ``BUSY`` reads 0 until a start transfer arrives,
also while the frame pair that was running finishes, unless that frame
pair's start transfer had not left when ``hresetn`` fell. That transfer then
arrives once the handshake has recovered.

Stepping B0 of the UHD part (``occ_uhd_b0``) has the UHD level's map with two
more read-only registers, the counts of the last frame pair:

=======  ============  ======  ===========  ==============================================
offset   name          access  reset        fields
=======  ============  ======  ===========  ==============================================
0x2C     OCCLUDED      RO      0            [23:0] pixels of class 1 or 2 in the last frame
                                            pair
0x30     UNRELIABLE    RO      0            [23:0] pixels of class 3 in the last frame pair,
                                            degraded pixels included
=======  ============  ======  ===========  ==============================================

A pixel counts when its beat is accepted at ``occ_data``. Both registers
change only with the transfer at the end, together with CYCLES, DEGRADED and
DROPPED, so they always describe the same frame pair. ``hresetn`` clears
them; ``rst_n`` alone leaves them as they are, and the frame pair that it
cuts short delivers no counts. Offsets from 0x34 up read 0. The
specification, section Stepping B0 of the UHD part, gives the counting rule
and the outcome of each reset.

Where requests meet
-------------------

=====================================================  ============================================================
case                                                   outcome
=====================================================  ============================================================
Read of a register in the cycle after a write to it    The read returns the written value.
(back-to-back transfers)
Write to a configuration register during a frame pair  Stored at once; reaches the core by a new transfer; used from
                                                       the first frame pair that starts after its transfer has
                                                       completed (``CFG_PENDING`` reads 0); a frame pair never uses
                                                       part of a transfer.
Write during a configuration transfer                  Another transfer follows, so the core ends with the last value.
``CTRL.EN`` cleared during a frame pair                The frame pair finishes; no new one starts.
Frame end and a write of 1 to ``IRQ.DONE`` in the      ``IRQ.DONE`` stays set: the new event wins.
same cycle
``rst_n`` during a configuration transfer              The transfer completes after the core leaves reset, and the core
                                                       then asks for another.
``hresetn`` during a configuration transfer            The core starts no frame pair until a new transfer has brought
                                                       the reset values, and then none until ``CTRL.EN`` is written.
``rst_n`` during a status transfer                     The status of that frame pair may be lost; ``FRAMES`` counts only
                                                       what arrived.
``hresetn`` during a status transfer                   The transfer in flight is lost. A transfer that has not yet
                                                       left, such as the end of a frame pair that ends while
                                                       ``hresetn`` is low, is delivered once the fabric side is out
                                                       of reset and its handshake has recovered (about 20 ``hclk``
                                                       cycles after the release).
Two requesters of one field bank in one cycle          Served in the order writer, projector upconverter, checker
                                                       upconverter, opposite checker; the others wait.
Lanes of one checker or projector cycle that need      A conflict: served in lane order, one extra cycle each, within the
different words of one bank                            row budget; beyond it, degraded pixels or dropped hits.
One hit-map word read and written in one cycle         The merge sees the written value (specification, Hit-map merge).
Stepping B0: a read of OCCLUDED or UNRELIABLE in the   The new values, with the new CYCLES, DEGRADED and DROPPED.
``hclk`` cycle in which an end transfer arrives
Stepping B0: ``rst_n`` during a frame pair             Its counts are lost; OCCLUDED and UNRELIABLE keep the last
                                                       values, which a read in the first cycle after returns.
Stepping B0: ``hresetn`` in mid-traffic                Both read 0 from the first cycle after; the frame pair's counts
                                                       arrive at its end.
Classifier and projector reading one hit-map bank      The classifier first; the projector waits.
=====================================================  ============================================================
