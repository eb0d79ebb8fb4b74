# UHD LEVEL
# The converter's 3840 x 2160 part: the patched RTL at four lanes with the 1024-deep macros, built afresh
# from synthesis at the production limits (constraints/occ_uhd_*.sdc). Pins, pin order and interface
# edges, the keep-out, scan, the SRAM clock branch and the flow's steps come from flow/config.mk; each
# setting below differs from the base's for the reason given with it.
include $(dir $(DESIGN_CONFIG))config.mk

# CONSTRAINTS
export SDC_FILE = $(CONSTRAINTS_DIR)/occ_uhd_func.sdc

# LIBRARIES
# Every bank is a 1024-deep macro of the base's width.
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

# OUTLINE
# Fixed at the RTL freeze (specification, UHD derivative, RTL freeze at four lanes): the freeze netlist's
# 904,716 um2 of cells and 2,112,454 um2 of macros at 54% of the core less the keep-out, 1.4:1, in whole
# rows and sites with the base's margins, give 530 rows of 5,852 sites, a die of 2,841.60 x 2,026.08 um
# (5,757,309 um2, 1.4025:1). Before the freeze flow/outline_uhd.tcl computed it from the netlist.
export DIE_AREA = 0 0 2841.60 2026.08
export CORE_AREA = 16.32 11.34 2825.28 2014.74
export START_UTILIZATION = 54
export OUTLINE_ASPECT = 1.4
export OUTLINE_MARGINS = 16.32 11.34
export OUTLINE_RULE = fixed

# FLOORPLAN
# Macros are found by master and instance name (flow/floorplan_uhd.tcl). The arrangements were placed on
# the four-lane netlist (make uhd-arrangements; slow corner, SRAM lead 0.85 ns before the tree): setup
# before and after the tree stage's repair, global-route wire and overflow, and the longest span from a
# checker to the opposite field's banks. First with the floorplan step's stock repair (run 29), then
# with synthesis's buffers removed at the floorplan (run 33, see SYNTHESIS BUFFERS below):
#   arrangement              placed WNS, TNS     after repair  wire     overflow  span
#   run 29
#   rows, band 0.6           -0.271, -5.29 ns    +1.319 ns     5.27 m   15        1,500 um
#   rows, band 0.7           -0.491, -10.57 ns   +0.867 ns     5.25 m   9         1,517 um
#   fields outer, band 0.6   -0.180, -0.35 ns    +1.050 ns     5.24 m   4         1,822 um
#   fields outer, band 0.7   -0.185, -0.36 ns    +0.834 ns     5.25 m   29        1,841 um
#   stacked, gap 160         -0.874, -14.93 ns   +0.820 ns     5.01 m   6         1,370 um
#   stacked, gap 100         -0.725, -10.20 ns   +0.915 ns     5.08 m   1,023     1,349 um
#   run 33
#   rows, band 0.6           -1.202, -16.50 ns   +1.018 ns     4.75 m   10        1,430 um
#   fields outer, band 0.6   -0.457, -4.00 ns    +0.914 ns     4.74 m   1         1,823 um
#   stacked, gap 160         -0.211, -1.00 ns    +1.122 ns     4.47 m   2         1,274 um
# Every arrangement meets setup after the repair. In run 29 the worst placed paths were the same in
# each: the checker's row-first control into its upconverter and the class stream's ready into the output
# FIFO, fanned out through buffers in series. In run 33 the stacked fields have the best figure on every
# count, and the rows' worst path is a chain of placement's own slew buffers across the spread
# upconverter. The stacked fields are taken for the shortest crossing and the least wire. Hit maps
# stay in the outer rows; each field's two banks stand at one end, forward west and backward east,
# facing each other across a gap (STACK_GAP) that holds their read registers, the opposite read's select
# and, on the east, the class stream's pin column (34 pins, 143 um). A gap of 100 um overflowed.
# BAND_SHARE sets the band of the rows arrangements, where they are tried.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_uhd.tcl
export MACRO_ARRANGEMENT = stacked
export STACK_GAP = 160
export BAND_SHARE = 0.6
export CHANNEL_FLOOR = 60
# No ECO room and no spare cells at this level.
export ECO_ROOM = 0

# POWER GRID
# TopMetal1 pairs placed so that each rail that ends at a macro's halo or at the keep-out is fed from
# both sides, as in the compact derivative. The SRAM grid is the base's: the 1024-deep macros have the
# same Metal4 supply pins, VDD! in the same bottom 38.8 um (47.0 um on the two-port macro).
export PDN_STRAPS = rail_ends

# SYNTHESIS BUFFERS
# At 60,000 cells and a given clock, synthesis hands every wide fan-out over to layout as a plain tree of
# buffers (4,496 buffers in 1,015 trees, at most 4 in series) and leaves the reset synchronizer's net to
# 938 flops unbuffered. The floorplan step's stock repair, timing without placement under wire load
# models, found that reset net at -20.4 ns, removed 1,507 of the buffers and inserted 1,409, and left
# data fan-outs as chains of up to ten buffers in series, each driving eight loads. Placement's repair
# kept them (they meet the fan-out limit), so they set the placed figure before repair: -0.874 ns,
# c1_row_first into the upconverter through eight buf_1 in series. Here the floorplan step removes the
# synthesis buffers in place of that repair (flow/floorplan_uhd.tcl), and placement's repair builds the
# fan-outs where the cells stand: placed -0.211 ns before repair (only occ_ready with its 3.9 ns input
# budget), +1.14 ns routed in the flow's report against +0.81 ns, and 7.7% less wire. Synthesis told to
# build timed trees itself placed at -0.069 ns but routed at +0.88 ns with 2.2% less wire (run record,
# run 33). The released levels keep the stock floorplan repair.
# The repair is held off by a setup margin far below the worst slack there (the reset net's -20.4 ns),
# which replaces the stock flow's deprecated removal setting and gives the same layout. The tree stage's
# and the global route's repairs read the same margin, so it is set only in the floorplan step's own
# call of the flow.
ifneq ($(filter do-2_1_floorplan,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = -100
endif

# PLACEMENT
# Placed cells take 31% of the room that the macros and the keep-out leave, against 36% in the base, so
# the base's density holds.
export PLACE_DENSITY = 0.60

# SCAN CHAIN ENDS
# Each chain ends on a flop that drives at most seven cell inputs, so that its scan output's port buffer
# and those loads stay within the kit's fan-out limit of eight on one net. Run 42's chain 5 ended on an
# upconverter weight register whose fan-out placement's repair had built as a tree: the scan output
# stood eleven buffers deep, 5.38 ns from the clock at the slow corner against 2.9 to 3.6 ns for the
# other chains, and its timing model came out 5.5 ps later than flat timing (flow/scan_stitch.tcl).
export SCAN_TAIL_MAX_FANOUT = 7

# REPAIR
# The production limit of 0.8 ns of transition, repaired 10% under it up to the tree and 25% under it
# on the global routes, as in the compact derivative, whose extraction read slews above the estimate.
export SLEW_MARGIN = 10
export GRT_SLEW_MARGIN = 25

# CLOCK TREE
# Register skew is aimed at 0.2 ns. The base's bound of 0.15 ns gave 0.21 to 0.22 ns routed, so the
# bound is 0.12 ns here.
export CTS_MAX_SKEW = 0.12
# The SRAM lead's window (SRAM_LEAD_WINDOW) gives its least and most at the slow corner and its least at
# the fast one, in ns. The tree stage chooses the trim ahead of the branch's root among the kit's buffers
# and delay cells by the lead it measures on the placement's estimate, aiming at the middle of the
# window, 0.85 ns. Routing has added about 0.04 ns (run 36: 0.77 ns at the tree stage, 0.815 ns routed),
# so the closing ECO measures the lead again at both corners on the sign-off parasitics and resizes the
# trim if it has left the window.
# With the power patch's clock gates the register tree came out later, and the one trim's masters left
# no lead inside the window: dlygate4sd2 0.925 ns at the tree stage and 0.951 ns routed, the next,
# dlygate4sd3, 0.630 ns (run 38, attempt 1). Two trim cells in series (SRAM_CLOCK_TRIM_STAGES = 2) give
# the query every ordered pair of masters, with steps far finer than the window.
export SRAM_LEAD_TARGET = 0.85
export SRAM_CLOCK_TRIM_STAGES = 2
export SRAM_CLOCK_TRIM_CELLS = sg13g2_buf_* sg13g2_dlygate4sd*
export SRAM_LEAD_WINDOW = 0.80 0.90 0.31
export REGISTER_CLOCK_DELAY =
# The hit-map banks' gate copies stand at the two ends of their rows, farther from the enable's driver
# than in the compact derivative, whose extraction read the enable at 1.02 ns with one buffer beside the
# driver: each copy's enable gets a buffer beside it and a repeater every 300 um back along its path.
export SRAM_GATE_ENABLE_BUFFER = sg13g2_buf_4
export SRAM_GATE_ENABLE_PLACE = gates
export SRAM_GATE_ENABLE_STEP = 300
# Their scan enables run as far on the scan enable's tree. With the synthesis buffers removed (run 34's
# first try), placement's repair drove two copies' scan enables from one buf_16 over 3,252 um of wire,
# which extraction read at 0.801 ns at the slow corner (limit 0.8) while the router's estimate kept it
# under the repair's aim: they get the same repeaters as the enables.
export SRAM_GATE_ENABLE_PINS = GATE SCE
