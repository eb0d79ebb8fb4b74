Design review
=============

This document holds the findings of the reviews of the plan and the
hand-off, one part for each stage: before any design work, after the first
full pass, and after each of releases 1.0 to 1.4. Every finding has an id
of a letter for its part (F and U for the UHD derivative) and its number in
that part's table, so that an id names one finding in this document:

======  ==========================
letter  part
======  ==========================
B       Plan review
C       Closure and ECO review
G       Speed grade review
P       Power recovery review
K       Compact derivative review
A       Metal revision review
F, U    UHD derivative review
X       Stepping B0 review, with its
        own B1 to B3
======  ==========================

Each row gives the failing case, its severity, what was done, and the test
or run that covers it. Bench runs are named by their plusargs (the
testbench notes list them).

Plan review
-----------

The architecture plan was reviewed against the requirements before any
design work, by reading and arithmetic only, and the plan was then fixed. A
second review of the fixed plan added five more cases (B13 to B17).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - An object moves +40 px over a static background. Targets fold back
       across a column group at its edge, so one hit-map bank sees word A,
       two idle cycles, then A again (also A, B, A). The second read is
       taken before the first write lands, and a forward from the merge and
       write registers alone misses it, so an increment is lost.
     - serious
     - The read compares its address with every port B write from issue to
       merge and takes the written word on a match, including a write in the
       cycle of the read (specification, Hit-map merge).
     - Bench runs ``test=merge`` (objects at +-40 px, whose model shows both
       patterns) and ``test=case`` (the model's object case).
   * - B2
     - After power-up, a mid-frame ``rst_n`` or scan, the hit maps hold old
       counts, and the first frame adds onto them.
     - serious
     - After every core reset both hit maps are cleared (330 words a bank)
       before the ready outputs rise, and every slot is cleared again before
       each reuse.
     - Bench run ``test=core_reset``; gate-level runs from random memory
       contents.
   * - B3
     - The checker path took 13 cycles at two lanes: a beat holds four
       pixels, and with the bank chosen by column group alone both rows of
       the interpolation sat in one single-port bank.
     - serious
     - Bank = (column group + block row) mod 2; prefetch of the next group
       and of the next line's first group; 10 stages and the packing wait
       make 11 cycles.
     - Latency assertion in the RTL, active in every bench run.
   * - B4
     - ``occ_ready`` held low for 2,000 cycles after the checker starts row
       40; rows released at the pipeline's head let the projector write row
       50 into row 39's hit-map slot.
     - serious
     - Rows are released at the tail: the checker has finished a row when
       its last beat is accepted (specification, Row sequencing).
     - Bench run ``test=hold``.
   * - B5
     - With the whole AHB register file gated, an interrupt-driven host that
       leaves the bus idle never sees ``irq``.
     - serious
     - Only the configuration registers are gated; synchronizers, handshakes,
       status and ``irq`` run on the ungated ``hclk``.
     - Bench runs ``test=registers`` (frame end on an idle bus) and
       ``test=workload`` (ended by ``irq``).
   * - B6
     - A synchronized ``hresetn`` drops a transfer in the first cycle after
       its release; a mid-handshake reset let the core take half-reset data.
     - serious
     - ``ahb_regs`` uses ``hresetn`` directly (timed as an ``hclk`` input);
       held data has no reset; level-based handshakes.
     - Bench run ``test=fabric_reset``.
   * - B7
     - A legal field with vertical vectors alternating -32 and +31.5 px puts
       both checker lanes in one bank every cycle, about 2.1M cycles a frame
       pair.
     - serious
     - A conflict budget per row; beyond it the pixel is degraded (see case
       B13 for how the budget is counted). With the bank rule of B3 the
       vertical field itself never conflicts (the lanes' targets are one row
       apart, so in different banks); blocks alternating (-128, -32) and
       (+127.5, +31.5) px do, on nearly every pixel group, and are the
       tested case.
     - Bench run ``test=contention``.
   * - B8
     - Opposite-field read data crosses up to 1.4 mm; 64 bits a bank would
       miss the 0.8 ns transition of the ECO revision.
     - minor
     - Bank and vector select beside the banks, so 16 bits a lane cross.
     - Placed timing and transition report of the first full pass.
   * - B9
     - Reading on demand stalls every group crossing, about 1.3 to 1.5M
       cycles a frame pair.
     - minor
     - Prefetch (with B3).
     - Bench run ``test=workload``, figure ``frame_cycles``.
   * - B10
     - Rows, channels and band summed to 1,552 of 1,554 um, leaving no room
       for halos.
     - minor
     - Channels give up what the halos need; the outline is set from the
       measured netlist at RTL freeze.
     - Floorplan check script in CI.
   * - B11
     - SRAM input setup (up to 0.97 ns) and hold (up to 1.38 ns) were
       understated.
     - minor
     - Figures corrected; the SRAM clock offset is chosen from them.
     - Slow- and fast-corner timing of the first full pass.
   * - B12
     - Proposed: tighten the block's drop limit to 2% to leave 1% to the
       chip.
     - none
     - Not changed. The requirements give the block 3% per rail, measured
       from the chip's TopMetal2 crossings; the chip's drop above them is
       the chip's budget (integration notes).
     - Static IR-drop check of the sign-off run.
   * - B13
     - A budget of all lost cycles either misses 1.6M (B = 11,428 gives
       1.88M) or, below 7,500, marks good pixels unreliable after ordinary
       refusals and output stalls, so results depend on the interpolator's
       timing.
     - serious
     - Only lane conflicts use the budget (2,048 a row by default); stalls,
       refusals and waits never do, so results depend on the data alone.
     - Bench runs ``test=contention`` (with and without output stalls) and
       ``test=stalls``.
   * - B14
     - The backward stream pauses after row 2; the forward checker starts
       row 0 on its own projector alone and reads unwritten backward rows.
     - serious
     - A checker row waits for both projectors (row ``r+4``).
     - Bench run ``test=hold`` (each field stream paused 20,000 cycles
       after row 2).
   * - B15
     - Blocks alternating (-128, -32) and (+127.5, +31.5) px make the
       projector's lanes meet in one hit-map bank, about 1.9M cycles, and
       dropping hits silently corrupts counts.
     - serious
     - A projector budget per row; beyond it hits are dropped, counted, and
       the target row is marked so that its pixels are degraded.
     - Bench run ``test=contention`` (DROPPED against the model).
   * - B16
     - A long output stall at a frame pair's end lets the next pair's
       projector count into slot 2, still owned by old row 134, which is
       later cleared.
     - serious
     - Row 0 of a frame pair starts only when every row of the previous one
       has been classified.
     - Bench run ``test=hold`` (``occ_ready`` low at the last rows while
       the next pair is offered).
   * - B17
     - After ``hresetn`` alone the registers show defaults while the core
       keeps 1280 x 720; resetting the core's copy moves the fault to
       ``rst_n``.
     - serious
     - The full configuration is sent again after either reset, and the core
       starts no frame until it has one. A fabric reset clears the core's
       configuration flag through a copy of ``hresetn`` on ``clk`` (asserted
       at once, released through a two-stage synchronizer), so after it no
       frame pair starts until ``CTRL.EN`` is written again.
     - Bench runs ``test=fabric_reset`` (with ``hresetn`` held low across a
       frame pair's end) and ``test=core_reset``, and ``make fabric-pulse``
       (in CI), which drives ``hresetn`` pulses of 1 to 3 ``hclk`` cycles
       falling in each of the 26 cycles after a write of ``CTRL.EN``, of 40
       cycles in every fourth and of 25,000 ``clk`` cycles, against the AHB
       registers alone, and checks the core's configuration after each (91
       trials). No run of the whole bench drives such a short
       pulse just before a frame pair's end.

Closure and ECO review
----------------------

After the first full pass (run 06) the signed-off records, scripts,
constraints and layout picture were read as a chip team reads a hand-off,
and the plan's closure and ECO sections were reviewed again by reading. The
findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The clock tree is 28 to 32 levels deep, 3.4 to 3.6 ns late at the
       slow corner, and takes 15.2 mW. The SRAM offset was built by
       lengthening every register branch, and the trunk has a repeater
       every 160 um, so every path pays 5% OCV on that depth and the chip
       sees 1.9 ns of latency spread between corners at each port.
     - serious
     - The register tree is balanced alone (11 levels, trunks on Metal4
       and Metal5 with repeaters up to 400 um apart), and the SRAM pins
       have a branch of their own (specification, Clock tree).
     - The clock tree report at the tree stage and on the routed block
       (``make clock-report``), runs 08 and 09.
   * - C2
     - Synthesis reads the kit's standard-cell Liberty 0.1.4, while the
       layout, the sign-off command and the hand-off views read the flow
       platform's 0.1.3, which reads fast-corner hold about 0.1 ns better.
     - serious
     - Every step reads the kit's release, the sign-off corners included
       (``[[corner]]`` and ``[[macro]]`` entries in signoff/occ.toml).
     - The whole sign-off runs 09 and 10, whose timing scripts read the
       kit's files.
   * - C3
     - The SRAM branch has 12 sinks, the farthest about 1.3 mm from the
       root. Built like the register trunk it lands about 0.5 ns ahead at
       slow and 0.22 ns at fast, short of the 0.31 ns that the SRAM input
       hold needs, and delay cells only shrink the lead.
     - serious
     - Strong buffers on a spine and four junctions, no leaf level, gate
       copies for the hit-map banks, trimmed by a buffer ahead of the root
       and delay cells in the field banks' legs.
     - Clock tree report at both corners; SRAM input hold report
       (``make reports``), runs 08 and 09.
   * - C4
     - ``scan_en`` and ``test_mode`` are constant in every mode's
       constraints, so no timing check sees their transition, and the ECO
       revision could pass with these nets between 0.8 and 1.2 ns.
     - serious
     - A script frees both ports and holds every pin of both trees to the
       revision's limit at each corner, on the sign-off parasitics. The
       ECO's transition repair runs with both ports free.
     - ``make scan-transition`` in make signoff (seen to fail on a heavy
       scan enable tree), on both revisions: 0.722 ns worst, runs 09 and 10.
   * - C5
     - The floorplan computes the outline from the netlist, so a
       resynthesis moves it after freeze.
     - minor
     - The outline is fixed at the freeze figures (die 2,215.20 x
       1,583.82 um) in flow/config.mk.
     - Floorplan check (fixed outline) and the locked goal on
       ``die_area_um2``.
   * - C6
     - The block has no decap, because decap broke the kit's M1.b rule.
     - minor
     - Decap is placed before detailed routing in the rows' free sites,
       outside the ECO room (flow/pre_detail_route.tcl).
     - DRC of the whole sign-off, run 09.
   * - C7
     - One mutant (the handshake receiver's copy without its acknowledge
       term) survives on reasoning alone, and two are caught only by a
       sub-cycle reset pulse in test mode.
     - minor
     - The handshake pair is proved under its legal sequences, and the
       receiver without its acknowledge term fails the proof. For the two
       reset mutants, a copy of the reset run with ``test_mode`` low passes
       with either mutant: with the synchronizer in the path both registers
       load 0 at the reset edges anyway, so no function-mode test can show
       them (testbench notes, section Mutants).
     - ``make formal-handshake`` (in CI); the sign-off command's mutant
       check.
   * - C8
     - Decap has the same LEF class as fill, so an ECO that removes fill
       by class deletes every decap.
     - minor
     - The ECO removes fill by its masters alone and reports the decap
       count before and after.
     - The ECO stage's log and report, run 10 (71,048 decap cells before,
       71,035 after, 13 giving way to new and resized cells).

Speed grade review
------------------

After release 1.0 the hand-off (records, scripts, constraints and the
layout picture) was read again, and the plan's section on the 135 MHz
grade was reviewed by reading, against the requirements and run 09's
figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - Shift and capture both run at 40 ns, so production test times no
       path at 7.407 ns. A die with a 0.3 ns small-delay defect on a path
       that signs off near 0 passes capture with about 32 ns to spare and
       fails in the system.
     - serious
     - A fourth mode, ``atspeed`` (``test_mode`` high, ``scan_en`` low,
       ``clk`` at 7.407 ns, ``hclk`` at 20 ns, the function mode's port
       budgets), in the grade's constraints (constraints/occ_135_atspeed.sdc),
       sign-off configuration, locked limits and hand-off. The tester holds
       ``rst_n`` high through both pulses, which the mode states with its
       reason.
     - The grade's whole sign-off in all four modes (run 13) and its
       hand-off SDC ``occ_top_atspeed.sdc``.
   * - G2
     - The grade must keep the base's macro places, but the sign-off's
       frozen check has no kind for them, and the floorplan check tested
       orientation and edges, not origins.
     - minor
     - The floorplan check compares every macro's master, origin and
       orientation with a reference layout (``REFERENCE_DEF``): the base's
       routed DEF in ``make signoff``, its placed DEF in CI.
     - ``make grade-check-floorplan`` in CI and in make signoff, and
       ``make grade-check-floorplan-macro-selftest`` (in CI), which moves
       ``u_bwd_field.u_bank1`` 10 um west and must fail.
   * - G3
     - The release record gives verdicts and figures but no checksum of
       the final DEF or GDS, so a rebuild can't be compared with a release.
     - minor
     - ``make checksums`` gives each revision's final DEF md5 and the md5 of
       its GDS with the date stamps of the library and cell headers left
       out (scripts/gds_checksum.py, with ``make gds-checksum-selftest``).
     - The release 1.1 record (run 14).
   * - G4
     - The hand-off Liberty models were never compared with flat timing.
     - minor
     - scripts/model_check.tcl times each corner's model alone and compares
       it port by port with flat timing of the routed block and the
       hand-off SPEF: input setup and hold, clock to output, longest and
       shortest, within 10 ps.
     - ``make model-check`` in make signoff for all three revisions, and
       ``make model-check-selftest`` (a swapped corner, one arc 0.2 ns
       faster, a renamed pin).

Power recovery review
---------------------

After release 1.1 the hand-off was read again and the plan's section on
the grade's power recovery was reviewed by reading, against the
requirements and run 13's figures (P1 to P6). Before the RTL was written,
the two parts of the RTL change (clock gates, P7 to P10, and the hit-map
reads that are not issued, P11 to P13) were each reviewed once more by a
reviewer given only the requirements and the plan with the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The flow's power recovery keeps only a token slack and ignores
       transitions, so a driver on a path with slack to spare can go from
       ``buf_4`` to ``buf_1`` and leave its net near 1 ns with no repair
       after it.
     - serious
     - Transition repair (10% margin) and setup repair (0.15 ns margin)
       run again after recovery (flow/post_global_route.tcl), and the
       setting stands only if sign-off setup keeps the floor of +0.20 ns
       stated before the first attempt (run 15).
     - Each attempt's sign-off slack and electrical checks (runs 16 to 18).
   * - P2
     - The clock lever can't give back the 2.9 mW of clock power within
       the skew aim: the base's bound of 0.15 ns came out at 0.212 ns.
     - minor
     - A bound of 0.14 ns, counted at 0.6 mW from the breakdown, and the
       rest of the 7.2 mW assigned to sizing and gating before any run.
     - Run 15's estimates and each attempt's clock tree report.
   * - P3
     - With the change in a patched copy, a design file that lists
       ``rtl/*.sv`` would let the sign-off's RTL, bench, coverage and
       mutant checks, and CI's equivalence, judge the released RTL.
     - minor
     - designs/occ_135.json names the copy, which make writes from
       patches/ before synthesis.
     - ``make grade-function`` and ``make grade-equiv-layout`` in CI, and
       the grade's whole sign-off.
   * - P4
     - The specification said ``test_mode`` opens the clock gates in the
       at-speed mode, which would hold the gates' enable paths out of
       at-speed test.
     - minor
     - Paragraph corrected: the test enable is ``scan_en``. Every new gate
       takes ``scan_en``.
     - The specification, and the scan shift simulation through every
       chain.
   * - P5
     - The model check's tolerance of 10 ps was set after the base's
       largest difference (9.4 ps) had been seen.
     - minor
     - The difference comes from the context in which the model writer
       times each input; the check now times inputs in that context and
       holds the rest to 5 ps, from the size of each remaining term
       (scripts/model_check.tcl).
     - ``make model-check`` and its self-test on each revision.
   * - P6
     - The grade's static drop (0.219%) was 2.4 times the base's for 1.22
       times the power.
     - minor
     - Located in run 15: a rail end fed from one side by the macro edge,
       a large clock buffer at its far end, and the solver's sliver
       resistances.
     - Run 15's record, and each attempt's sign-off drop.
   * - P7
     - The proposal's table gave how often each register's output changes,
       not how often it loads, so the rule of loads in well under half of
       the cycles was not shown.
     - minor
     - Each enable counted in an RTL run of the workload
       (scripts/enable_census.sh): words 5.2%, writers 0.65%, the others
       a few times a frame pair.
     - ``make grade-enable-census`` (run 15).
   * - P8
     - The saving was overstated: 1,921 flops, not 2,000, at about
       5.0 uW, and the leaf buffers' share is in the clock network that
       lever 1 also counts.
     - minor
     - Estimate counted with the flops alone, 9.1 mW, and the costs not
       counted are named.
     - Run 15's estimates against each attempt's measured groups.
   * - P9
     - The change left out the plan's SRAM reads that the function does
       not use, with no reason.
     - minor
     - Counted in the census and answered by the hit-map change (P11 to
       P13).
     - Runs 15 and 18.
   * - P10
     - No slack was stated for the enables, which a gate's early clock
       can cost about 0.6 ns, inside the setup repair margin.
     - minor
     - Each gate's enable read at both corners with the sign-off
       parasitics (``make grade-gate-enables``): worst setup +0.96 ns,
       worst hold +0.38 ns.
     - Run 18.
   * - P11
     - A projector read dropped because the merge result two ahead would be
       written next cycle is wrong if a clear holds port B through that
       cycle.
     - serious, as reviewed
     - Can't occur: a grant needs ``clearing`` low, so only a clear starting
       next cycle can take port B, and ``clear_req`` excludes that term.
       The reasoning is in the RTL's comment and the specification.
     - The read check assertion below, in every testbench run.
   * - P12
     - The new terms feed only the macro's enables, which scan can't
       observe, so a stuck-at fault in them passes production test.
     - minor
     - Not changed: every macro input's logic (addresses, enables) is in
       the same class in the released design. Listed as a test gap.
     - None.
   * - P13
     - Eleven identical testbench logs don't show that no used read is
       dropped, since a stale count may not change a class.
     - minor
     - An RTL assertion in the hit map: the merge takes the read register
       only for a read issued two cycles before. It fired on a copy that
       drops reads of the word in flight for any address.
     - Every testbench run on the grade's RTL.

Compact derivative review
-------------------------

After release 1.2 the hand-off (README, records of runs 15 to 19, the
grade's settings and patch, the layout picture) was read again, and the
plan's section on the compact derivative was reviewed once by reading,
against the requirements, the flow's scripts, the SRAM LEFs and the
proposed limits file. K1 and K2 come from reading release 1.2, K3 to K10
from the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - The grade keeps power recovery with no measured gain, while it
       took the worst transition from 0.691 to 0.798 ns (run 16) on the
       revision with the least transition margin.
     - minor
     - The released grade built once without it (same gates, reads and
       tree bound): 54.35 mW against 54.40 mW with it, worst transition
       0.605 against 0.789 ns, setup +0.381 against +0.444 ns. It saves
       less than its 0.3 mW estimate, so it was removed from the grade
       and the flow, and the grade signed off again.
     - Run 23.
   * - K2
     - The README named a release by a tag that only the release clone
       has.
     - minor
     - The README names each release by its commit.
     - The README, read from a fresh clone.
   * - K3
     - A spare flip-flop outside the chains stops the stitch, or, added as
       a plain flop after the swap, leaves a register stage without scan.
     - serious
     - Spare flip-flops are ``sg13g2_sdfrbpq_1`` on ``clk`` with their
       scan enable on ``scan_en``, D and reset tied high, placed before
       the stitch, which puts them in the chains by location like every
       other register.
     - The floorplan check's chain item (6,318 scan flops, 56 of them
       spares, in eight chains), the scan shift simulation through every
       chain, and the spare-cell census.
   * - K4
     - A spare flop with a tied clock can't be clocked later, since the
       leaves are full and a metal-only change can't add a clock buffer.
     - serious
     - As K3: each spare flop's clock pin is on ``clk`` before the tree
       is built, so the tree builder counts it within the fanout limit.
     - The sign-off's electrical check (fanout at most 8), the clock tree
       report, and the census, which names each spare flop's leaf buffer
       and its sink count.
   * - K5
     - The floorplan check holds 54% starting utilization, which the
       derivative's outline (68%) fails at every landing.
     - serious
     - The check reads the outline, keep-out and starting utilization of
       each level from that level's settings (``START_UTILIZATION``, 54 in
       flow/config.mk, 68 in flow/config_compact.mk).
     - ``make check-floorplan`` and ``make compact-check-floorplan`` in
       CI, and ``make check-floorplan-level-selftest``, in which each
       level's placed layout is refused under the other's settings.
   * - K6
     - The spare mix can't make the fixes this block has needed: the ECO
       revision added buffers and resized long-net drivers, and a
       metal-only change can neither place nor resize a cell.
     - serious
     - Every cluster has an ``sg13g2_buf_8`` and an
       ``sg13g2_dlygate4sd3_1`` besides two inverters, NAND, NOR, AND-OR,
       a multiplexer and a scan flop.
     - The spare-cell census on the routed database.
   * - K7
     - Started 20 um west of the die's middle, the south bus group would
       put ``haddr[0]`` to ``haddr[4]`` under the west hit-map bank.
     - minor
     - The whole south group, in the base's order, is centred on the
       corridor between the south hit-map banks.
     - The floorplan check's pin item, which refuses a south pin under a
       bank or its halo (``make compact-check-floorplan-pin-selftest``),
       and the sign-off's frozen pin order.
   * - K8
     - The plan's die of 1,982 x 1,416 um is 2,806,512 um2, over the goal.
     - minor
     - 368 rows of 4,067 sites: 1,984.80 x 1,413.72 um, 2,805,951 um2.
     - The sign-off's die area goal.
   * - K9
     - A slow lead of 0.70 ns gives 0.27 to 0.30 ns at the fast corner,
       under 0.31 ns.
     - minor
     - The slow lead is aimed at 0.80 to 0.90 ns, by a buffer ahead of
       the register tree's roots.
     - The clock tree report at both corners (``make
       compact-clock-report-final``).
   * - K10
     - The ECO room (two strips at 30%) serves no metal-only change and
       holds 2.7% of the room out of the most crowded regions.
     - minor
     - No ECO room at this level; the sites go to spare clusters and
       decap.
     - The placed and routed density by region (runs 20 to 22).

Metal revision review
---------------------

After release 1.3 the hand-off (README, records of runs 20 to 24, the
derivative's layout and congestion pictures, its constraints, the spare-cell
script) was read again, and the plan's section on the metal-only change
was reviewed once by reading, against the requirements, the classifier's
RTL, the testbench, the ECO revision's script, the flow's global-route
settings, run 22's transition misses and the slow-corner Liberty. A1 to
A4 come from reading release 1.3, A5 to A9 from the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - Extraction reads some derivative nets 1.5 to 2 times over the
       router's estimate, and the cause was not looked into.
     - minor
     - Compared segment by segment and layer by layer: the platform gives
       Metal5 0.086 fF/um, a lone wire's value, where extraction gives
       0.175 on average and 0.26 in full channels; with the slow corner's
       scale that is the 1.9 to 2.2 times on the nets over the limit. No
       released layout changes; a change on the derivative is judged on
       its own extraction.
     - Run 25 (``make estimate-gap``).
   * - A2
     - The spare census bound of 215 um was set from its own measurement
       (212.76 um).
     - minor
     - The bound is derived from the pitch and the core's edges (204.53
       um), and the one place beyond it, at the core's east edge above
       ``u_bwd_field.u_bank1``, is listed as a hole with no cluster in
       reach.
     - The spare census against the derived bound, which fails on any
       other hole (``make compact-spare-census``).
   * - A3
     - The derivative's 0.8 mW over the ECO revision is not split.
     - minor
     - Split by group and unit: 0.29 mW in the spare flip-flops' clock
       pins and 0.50 mW in 14% more wire capacitance; the SRAMs are
       equal and no unit differs by more than 0.012 mW.
     - Run 26.
   * - A4
     - flow/spare_cells.tcl opens with a summary of its steps.
     - minor
     - Labels above the steps; the rest is in the specification.
     - Reading the file.
   * - A5
     - An old driver's new wire to a spare misses the transition limit:
       an ``o21ai_1`` reaches 0.8 ns at about 51 fF, some 175 um.
     - serious
     - Taps and clusters chosen from release 1.3's extraction, each
       driver bounded from its own table at 1.5 times the estimate; lane
       0's NAND sits beside the checks and the cluster's ``sg13g2_buf_8``
       drives the 180 um to the far cluster.
     - The sign-off's electrical check on the changed layout, and the tap
       bounds (``make a1-tap-bounds``, with its self-test).
   * - A6
     - A normal incremental ECO route changes Metal4 upward: legs go up,
       destroyed nets lose their upper wires, and neighbours move.
     - serious
     - Nets below Metal4 are routed anew on Metal2 and Metal3; nets above
       keep every wire and get branches to a vertex of it, routed with
       their shapes as blockages and every other net held but those
       beside the pins. Three simpler ways were tried and failed.
     - The layer comparison at the end of the ECO stage (Metal1 to
       Metal3, Via1 and Via2 only) and the sign-off's frozen check on
       Via3 to TopMetal2.
   * - A7
     - The patched testbench can't read patched expected outputs from a
       copy under build/.
     - minor
     - The patched model writes ``NAME.a1.expected.hex`` into
       tests/cases/ (``make a1-cases``), and the bench patch reads those.
     - The level's bench check.
   * - A8
     - Simulation can't show that a net carries a check result: a
       comparator without the outside-the-frame term agrees almost
       always.
     - serious
     - Nets found by random simulation of the class registers' cones are
       taken only as the equivalence check proves them.
     - The sign-off's equivalence check of the changed layout against the
       patched RTL's netlist.
   * - A9
     - The ECO revision's script removes fill and adds antenna diodes,
       which change base layers.
     - serious
     - The stage places and removes no cell, leaves the router's antenna
       cure out and stops on any antenna violation.
     - The sign-off's frozen check (base layers), the antenna check, and
       the layer comparison.

UHD derivative review
---------------------

Release 1.4 was read as a hand-off (README, the records of runs 25 to 28,
the metal revision's picture, ECO stage scripts, sign-off configuration and
report, and this document). The plan's section on the UHD derivative was
then reviewed once by reading, against the requirements, the whole plan and
the kit's SRAM Liberty and LEF files. F marks findings on release 1.4 and U
findings on the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The README runs to 304 lines, with status paragraphs of 15 to 40
       lines and some 30 make targets in running text.
     - minor
     - The README keeps the opening, the picture, the targets table, a
       short list of what is closed and open, the releases and the
       commands. The release notes and the integration notes (section
       Make targets) take the rest.
     - Reading the README.
   * - F2
     - Ids repeat across the parts of this document, so a citation such
       as "M2" names two findings.
     - minor
     - One letter a part and every citation in the repository brought to
       the new ids.
     - A search of the repository for each cited id.
   * - U1
     - A UHD level built from the released RTL with only its own patch
       classes a pixel with both checks failing, ``hb`` = 0 and ``hf`` >=
       ``HIT_MIN`` as 1, and a bench whose expected outputs come from the
       released model agrees. The level has no spare cells to fix it
       later.
     - serious
     - The level takes the metal revision's class rule: make applies the
       metal revision's RTL, testbench and model patches to the copies
       before the level's own, and the patched model writes the level's
       expected outputs. The interface notes give its table.
     - The directed case ``double_fail`` in the level's ``case`` run, and
       the metal revision's bench on the released RTL
       (``make a1-bench-released``, in CI).
   * - U2
     - Eight even chains of about 1,300 flip-flops ignore that chain 7
       holds only the ``hclk`` flip-flops, so chains 0 to 6 carry about
       1,450 each and shift takes 11% longer than planned.
     - minor
     - Seven ``clk`` chains of about equal length and one ``hclk`` chain,
       with the scan targets set from them.
     - The scan target check and the scan shift simulation of the first
       full pass.
   * - U3
     - The plan's checker stage count, its "no logic between" a read and
       its register (the hit-map read register's forward multiplexer sits
       after ``DOUT``) and its prefetch lead of 8 cycles disagree with the
       released design.
     - minor
     - The specification's latency table at four lanes (11 stages, 11
       cycles, one of them spent on the opposite-field crossing); the
       forwarded hit-map word gets a register of its own, so the read
       register takes ``DOUT`` alone; the prefetch lead is 7 cycles.
     - The latency assertion, the merge run, and the read paths' slack in
       the first placement's record.

UHD derivative at its RTL freeze
--------------------------------

The UHD level's first part was read as it landed (README, the
specification's section on the UHD derivative, runs 29 to 31 with the
layout and congestion pictures, the level's flow settings and sign-off
configuration, and parts F and U above). No flow was run for the reading.
V marks its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The placed figure before repair (-0.874 ns in the stacked
       arrangement, -0.18 to -0.49 ns in the others) is set by chains of
       small buffers on ``c1_row_first`` and ``occ_ready``, so the
       arrangements were judged by those chains rather than the floorplan.
     - minor
     - The chains came from the floorplan step's stock repair, which timed
       the netlist before placement, found the reset synchronizer's
       unbuffered net, and rebuilt synthesis's fan-out trees as chains of
       up to ten buffers in series. The level's floorplan step now removes
       synthesis's buffers and placement's repair builds the fan-outs:
       placed -0.874 to -0.211 ns (only ``occ_ready`` port paths), after
       the tree +0.820 to +1.122 ns, 7.7% less wire. The arrangements
       placed again keep the stacked one (run 33). The released levels'
       flows are unchanged.
     - The trial placement's figure before repair with its worst paths
       (run 33); the released levels' checksums in release 1.5.
   * - V2
     - The README's Results paragraph strings the UHD level's freeze, its
       runs, the coming release and release 1.4's rebuild into one
       paragraph before the table.
     - minor
     - Two sentences say which release and runs the table's columns come
       from and where the runs are listed.
     - Reading the README.

Power recovery of the UHD level
-------------------------------

Release 1.5 was read as a hand-off and the plan's section on the UHD
level's power recovery was reviewed once by reading (W and L). The power
change was then reviewed once more before its RTL, against the
requirements and the plan (R). A survivor of the mutant check on the
patched level is listed too (M). Rows marked open are not yet covered.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - The SRAM lead is held by a hand-chosen trim in a 0.10 ns window
       that placement moves by up to 0.08 ns, and the deeper register tree
       of run 34 was not traced.
     - serious
     - The trim is chosen by query at the tree stage and checked at both
       corners in the closing ECO. The deeper tree was traced to the tree
       builder's clustering of the forward gated branch.
     - Run 38 on two layouts; run 39 on the power patch's final layout
       (two trim cells, 0.863 ns slow and 0.363 ns fast routed) and on a
       second placement (0.889 and 0.362 ns).
   * - W2
     - The floorplan step used the deprecated ``REMOVE_ABC_BUFFERS``.
     - minor
     - The floorplan hook removes synthesis's buffers with the stock repair
       held off by a setup margin in that step alone.
     - Run 38: floorplan to global-route DEFs byte-identical.
   * - L1
     - Dropping a hit-map read at the request changes the port A
       arbitration, the stalls and the row budgets.
     - serious
     - Only the macro's read enable is dropped, after the grant.
     - Every locked bench run, contention included, with the released
       frame cycles.
   * - L2
     - The saving estimate counted groups that do not grow with the lanes.
     - serious
     - Groups counted from the census before the saving was assigned.
     - Run 38's breakdown and census.
   * - L3
     - A lead set at the tree stage does not stay in its window after
       routing.
     - serious
     - The closing ECO measures the lead on the sign-off's parasitics and
       resizes the trim.
     - Runs 38 and 39: the ECO measured the lead inside the window on
       both of run 39's layouts and kept the trim.
   * - L4
     - The power figure would have used the released design's activity.
     - serious
     - The sign-off's power check simulates the changed design.
     - Run 38's power figure (activity from the sign-off's bench run).
   * - L5
     - A stale forward register in the pattern A, B, A would go unseen by
       an unissued-read assertion alone.
     - minor
     - A reference copy of each word, written on every port B write,
       checks the merge's old value in every RTL simulation.
     - The merge checks, seen to fail on a broken forward.
   * - R1
     - The read condition must come from the merge's exact state, with
       reset, stalls and the classifier.
     - serious
     - The condition uses the pipeline's reset valid flags and the grant.
     - Every locked bench run with the merge checks.
   * - R2
     - A gate on the read register at the macro would break the merge.
     - serious
     - The read register stays on the plain clock.
     - The power patch.
   * - R3
     - A port B write in the merge's own cycle is newer than the macro's
       word.
     - minor
     - The reference counts it as the newest value.
     - The merge checks.
   * - R4
     - Gates must take exactly the enables that load their groups today.
     - serious
     - Each gate takes its group's released enable.
     - Every locked bench run; run 39's sign-off: equivalence of the
       routed netlist and the RTL check, the mutant check (bars passed),
       and CI's equivalence of the placed netlist with the patched RTL.
       Open: a new survivor, mutant 109 (row M1).
   * - R5, R6
     - The clock report should give gated and ungated skew, and the lead
       at both corners with the trim table.
     - minor
     - The ECO prints the trim table at both corners.
     - Run 38; run 39's clock tree report gives gated and ungated skew
       (0.174 and 0.150 ns slow) and the lead at both corners.
   * - R7
     - The gate saving estimate is 11.3 to 12.3 mW.
     - minor
     - Measured 11.3 mW in registers and the clock network.
     - Run 38.
   * - R8, R9
     - The clock-crossing check and the four-state reset check must run on
       the patched RTL.
     - minor
     - Both run on the patched level.
     - Run 39's sign-off crossings check (7 of 7) and the four-state reset
       check on the synthesis and final netlists (0 unknown).
   * - M1
     - The mutant check's draw on the patched level holds a survivor not
       in release 1.5's: mutant 109, ``frame_start`` stuck at 0 in the
       logic of the backward projector's ``clear_req``.
     - minor
     - None. By reading the RTL it differs from the design only if a frame
       pair starts while the projector is in ``CLEAR``, and both
       projectors stand in ``IDLE`` from a frame's end to the next start.
     - Reasoning only in run 39; since then the proof of the stepping B0
       part's row M1.

Stepping B0 of the UHD part
---------------------------

Release 1.6 was read as a hand-off (X, and M carried from the power
recovery's part), and the plan's section on stepping B0 was reviewed once
by reading, against the requirements, the plan and the implemented UHD
level (B1 to B3, numbered within this part, apart from the plan review's
B rows).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - X1
     - Release 1.6 came from three invocations: a watcher script stopped
       the release run by matching the text of its command.
     - serious
     - ``make signoff`` runs the levels as make steps with their
       dependencies, up to ``SIGNOFF_JOBS`` side by side, each level's
       output in build/release/LEVEL.log and the verdicts in the usual
       order (scripts/release.mk). Processes are stopped by their own id.
     - Open until release 1.7's clean-clone run of all seven levels.
   * - M1
     - Mutant 109 (``frame_start`` stuck at 0 in the logic of the
       backward projector's ``clear_req``) survives on reasoning only.
     - minor
     - A proof that both projectors are idle with row limits of 0
       whenever ``frame_start`` is high, and that the mutant's
       ``clear_req`` equals the design's in every cycle
       (formal/projector_idle).
     - ``make uhd-formal-idle``, in CI: both k-induction tasks pass, and
       four tasks with wrong changes fail. The checker row count that the
       first task assumes is proven on the classifier, checker and output
       buffer in the second; the first models that count by a register of
       its own, matched to the output buffer's by reading.
   * - B1
     - The new registers can't be clocked under the tree's fanout limit
       of 8 as the plan first put it: the leaves are nearly full.
     - serious
     - A census of every clock net's free load slots by level on the UHD
       level's layout (``make uhd-b0-clock-slots``) before the script; the
       ECO puts a new register on a leaf of its own branch with a free
       slot within 40 um, and groups the rest by eight under new leaf
       buffers driven from the nearest net of the level above with a free
       slot, at the neighbour leaf's level.
     - Run 41: the census, the ECO report's clock leaves by level, the
       clock tree report at both corners and the sign-off's fanout and
       timing checks.
   * - B2
     - The record is registered twice, so the change adds 192 registers:
       48 counters, 96 gated record bits and 48 ``hclk`` registers.
     - minor
     - All 192 planned and placed; each gate's net takes six new leaves.
     - Run 41's ECO report (registers by group and by chain).
   * - B3
     - New fields below DROPPED would rename 148 kept registers.
     - minor
     - The fields go above the existing ones (bits 74 to 121).
     - Run 41's sign-off: equivalence and RTL checks on the ECO's
       netlist.
