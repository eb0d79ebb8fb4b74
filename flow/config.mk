# DESIGN
export DESIGN_NAME = occ_top
export DESIGN_NICKNAME = occ
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# CONSTRAINTS
# The flow copies the SDC into its results folder, so the shared constraints are found through CONSTRAINTS_DIR.
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/occ_func.sdc
# The flow drops SDC_FILE before the clock tree stage, whose hook reads the SDC again from here.
export FLOW_SDC_FILE = $(SDC_FILE)

# LIBRARIES AND CORNERS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Every step reads the kit's own release of the standard-cell Liberty, which chip-level timing reads too.
# The platform's copy is an older revision that reads fast-corner hold about 0.1 ns better.
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# RUN
export NUM_CORES = 8
export OR_SEED = 1

# FLOORPLAN
# The outline is fixed at the freeze netlist's 54% (specification, RTL freeze): 413 rows of 4,547 sites
# and a margin of three rows. outline.tcl reports the utilization that a netlist gives on it.
export DIE_AREA = 0 0 2215.20 1583.82
export CORE_AREA = 16.32 11.34 2198.88 1572.48
export KEEPOUT_SIZE = 200
# The floorplan check holds a level to its own starting utilization (scripts/check_floorplan.tcl).
export START_UTILIZATION = 54
# Band and channels (flow/floorplan.tcl): a band of 490 um, and channels of at least 60 um for the
# hit-map logic. ECO_ROOM keeps sites free for a revision's repeaters and hold buffers. The south pins
# have clk at the die's middle, with the bus west of it and test east.
export BAND_HEIGHT = 490
export CHANNEL_FLOOR = 60
export ECO_ROOM = 1
export SOUTH_PIN_GROUP = clocks_at_middle
# No spare cells at this level.
export SPARE_PITCH = 0
export SPARE_CELLS =
# The rows end MACRO_HALO (x, y in um) short of every macro. The macro step gets no halo, because it
# would otherwise fill the channels between macro rows with soft blockages.
export MACRO_HALO = 4 8
export MACRO_PLACE_HALO = 0 0

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# SCAN, POWER GRID AND READ REGISTERS
export PRE_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# TopMetal1 strap pitch and offset (flow/pdn.tcl).
export PDN_STRAPS = 75.6 30.0
export POST_PDN_TCL = $(FLOW_DIR)/capture.tcl

# PLACEMENT
# The placer runs without timing, the setting that scan on this kit is known to work with.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/release.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves too. The trunks are routed on Metal4 and Metal5
# (flow/fastroute.tcl), which allow a repeater every 400 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# Hold into the SRAM inputs is repaired with 0.1 ns in hand, which sign-off's extracted timing takes up.
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# The stock antenna repair after global routing keeps no margin, so the hook repairs in its place.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# FILL
# Decap cells are left out, because they break the kit's Metal1 spacing rule (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl

# FINAL REPORT
# Static drop is judged at sign-off from the block's supply pins. The flow's own analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
