# COMPACT DERIVATIVE
# The production stepping's cost-down revision: the frozen RTL, built afresh from synthesis, at the
# production limits (constraints/occ_compact_*.sdc) in an outline at most 80% of the base's. Pins, pin
# order, interface edges, macro rows, scan, the SRAM clock branch and the flow's steps come from
# flow/config.mk; each setting below is derived in the specification (Compact derivative, Outline and
# floorplan) from the base's routed layout (runs/r20).
include $(dir $(DESIGN_CONFIG))config.mk

# CONSTRAINTS
export SDC_FILE = $(CONSTRAINTS_DIR)/occ_compact_func.sdc

# OUTLINE
# 368 rows of 4,067 sites with the base's margins: 1,984.80 x 1,413.72 um (2,805,951 um2, 1.404:1).
# The freeze netlist's cells and macros fill 67.9% of the core less the keep-out.
export DIE_AREA = 0 0 1984.80 1413.72
export CORE_AREA = 16.32 11.34 1968.48 1402.38
export START_UTILIZATION = 68

# BAND AND CHANNELS
# The 568.8 um that the macro rows leave: channels of about 94 um carry the hit-map rows' horizontal
# wires (127 of them across the north channel in the base, 56% of the tracks on Metal5 here), and the
# band takes the rest, 380 um, which is above the 277 um that the west and east pin columns need.
export BAND_HEIGHT = 380
# No ECO room: a metal-only change cannot use an empty site; spare clusters and decap take that room.
export ECO_ROOM = 0
# The south group is centred on the corridor between the south hit-map banks, in the base's order.
export SOUTH_PIN_GROUP = centred

# POWER GRID
# TopMetal1 pairs placed so that each rail that ends at a macro's halo is fed from both sides.
export PDN_STRAPS = rail_ends

# SPARE CELLS
# 1% of the cell area in clusters on a grid of 175 um. Each cluster: two inverters, NAND, NOR, an AND-OR,
# a multiplexer, a long-net driver, a delay cell and a scan flip-flop, with a tie-high and a tie-low cell.
export SPARE_PITCH = 175
export SPARE_CELLS = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21o_1 sg13g2_mux2_1 sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_sdfrbpq_1

# CLOCK TREE
# The register tree of the smaller die comes out at 1.65 ns at the slow corner, only 0.57 ns behind the
# SRAM branch (0.24 ns at the fast corner), and routing added 0.05 ns (run 21). A buffer ahead of the
# register tree's roots brings the lead to 0.78 ns slow and 0.33 ns fast at the tree stage, about 0.83
# and 0.34 ns routed. A delay cell there (sg13g2_dlygate4sd1_1) gave 0.90 ns before routing.
export REGISTER_CLOCK_DELAY = sg13g2_buf_1

# PLACEMENT
# About 54% of the standard-cell room is taken, against 36% in the base.
export PLACE_DENSITY = 0.64

# REPAIR
# Extraction read two nets over 0.8 ns that the router's estimate had within 10% under it (run 22): a
# nand3_1 driving 228 um (0.86 ns) and a repair buffer's input (0.81 ns), 1.19 and 1.13 times the
# estimate. Transitions are repaired 10% under the limit up to the tree, as at the grade, and 25% under
# it once more on the global routes: a margin of 25% from placement on built a tree of 12 levels
# instead of 10, which took the lead to 1.06 ns and the register skew to 0.235 ns (run 22).
export SLEW_MARGIN = 10
export GRT_SLEW_MARGIN = 25

# The two gate copies of each direction stand at the two ends of their hit-map row, up to 1,600 um of
# wire from the enable's driver. Extraction read their enable at 0.84 ns with a buf_8 beside the driver,
# at 0.91 ns on another placement, and at 1.02 ns with a buffer beside each copy, where the router's
# estimate read 0.50 ns (run 22). Each copy's enable gets a buffer beside it and a repeater every 300 um
# back along its path.
export SRAM_GATE_ENABLE_BUFFER = sg13g2_buf_4
export SRAM_GATE_ENABLE_PLACE = gates
export SRAM_GATE_ENABLE_STEP = 300
