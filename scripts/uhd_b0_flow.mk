# STEPPING B0 OF THE UHD PART: LAYOUT
# The stepping is an ECO on the UHD level's closing layout (UHD_CLOSING_DIR), in a build folder of its
# own. Its synthesized netlist is the patched RTL's with the UHD level's settings: the reference for
# equivalence and the source of the new cells. scripts/functional_eco.py lists what the routed netlist
# needs, and flow/functional_eco.tcl makes the change on the routed database and routes it. Each target
# runs as 'make uhd-TARGET', so that the UHD level's flow settings apply.
B0_DIR = build/occ_uhd_b0
B0_UHD_LAYOUT = build/occ_uhd/closing
B0_FUNCTIONAL_DIR = $(B0_DIR)/functional
B0_ECO_DIR = $(B0_DIR)/closing_eco
B0_ECO_SCRIPT ?= flow/functional_eco.tcl
B0_CHANGE_DIR = $(B0_DIR)/change
B0_SIGNOFF_CONFIG = signoff/occ_uhd_b0.toml
B0_START_PARASITICS = $(SIGNOFF_OUT)/occ_uhd_b0_start
B0_SYNTH_VARIABLES = UHD_DIR=$(B0_DIR) UHD_DESIGN=$(B0_DESIGN) UHD_SYNTH_PREREQUISITES=$(B0_COPY_DIR)/patched

# The new registers by group, the pattern of existing cells that each group starts beside, and the
# registers whose read value changes.
B0_GROUPS = --group counters 'u_occ_count\.' --group record 'u_frame_ctrl\.status' \
  --group held 'u_ahb_regs\.u_status_sender\.held' --group bus 'u_ahb_regs\.(occluded|unreliable)_q'
B0_OR_IN = --or-in 'u_ahb_regs\.hrdata' read '0x2c:u_ahb_regs\.occluded_q,0x30:u_ahb_regs\.unreliable_q'
B0_ANCHORS = counters u_out.occ_data* record u_frame_ctrl.status* held u_ahb_regs.u_status_sender.held* \
  bus u_ahb_regs.dropped_q* read u_ahb_regs.hrdata*

.PHONY: b0-synth b0-change b0-start-parasitics b0-eco b0-clock-slots

# The netlist's own rule (tools/tools.mk) rebuilds it when its inputs' content changes.
b0-synth: $(B0_COPY_DIR)/patched
	@$(MAKE) --no-print-directory $(B0_SYNTH_VARIABLES) uhd-synth

# START
# The UHD level's closing layout, by content: 'make signoff-uhd' (or uhd-closing) builds it, and a
# stage of the stepping runs again only when its content changes.
B0_START = $(B0_DIR)/start.md5

$(B0_START): FORCE
	$(call STAMP,$(B0_UHD_LAYOUT)/final.def $(B0_UHD_LAYOUT)/final.odb $(B0_UHD_LAYOUT)/final.v)

# COUNTING UNIT
# The new unit's cells come from a synthesis of the unit alone (constraints/occ_uhd_b0_count.sdc).
# The unit's settings hold in every make of the stepping, since the layout's targets lead back to it.
B0_UNIT_DIR = $(B0_DIR)/unit
UNIT_TOP ?= occ_count
UNIT_SDC ?= constraints/occ_uhd_b0_count.sdc
UNIT_SOURCES ?= $(B0_COPY_DIR)/rtl/occ_pkg.sv $(B0_COPY_DIR)/rtl/occ_count.sv
B0_UNIT_VARIABLES = UNIT_DIR=$(B0_UNIT_DIR)
B0_UNIT_PORTS = occ_valid=reg:u_out.occ_valid,occ_data=reg:u_out.occ_data,occ_ready=port:occ_ready,frame_start=reg:u_frame_ctrl.frame_start

.PHONY: b0-unit
b0-unit: $(B0_COPY_DIR)/patched
	@$(MAKE) --no-print-directory $(B0_UNIT_VARIABLES) $(B0_UNIT_DIR)/unit.v

# NETLIST CHANGE
B0_LIBERTY = $(UHD_SLOW_LIBERTY)

$(B0_CHANGE_DIR)/cells.tsv: $(B0_DIR)/synth.v $(B0_UNIT_DIR)/unit.v $(B0_START) scripts/functional_eco.py scripts/netlist_cones.py
	@mkdir -p $(@D)
	python3 scripts/functional_eco.py --reference $(B0_DIR)/synth.v --routed $(B0_UHD_LAYOUT)/final.v \
	  --liberty $(B0_LIBERTY) $(B0_GROUPS) $(B0_OR_IN) --unit u_occ_count $(B0_UNIT_DIR)/unit.v $(B0_UNIT_PORTS) --out $(B0_CHANGE_DIR) > $(B0_CHANGE_DIR)/change.log \
	  || { cat $(B0_CHANGE_DIR)/change.log; rm -f $@; exit 1; }
	@cat $(B0_CHANGE_DIR)/change.log

# The netlist is brought up to date first, in a make of its own.
b0-change: b0-synth b0-unit
	@$(MAKE) --no-print-directory $(B0_CHANGE_DIR)/cells.tsv

# CLOCK SLOTS
# Free load slots of every clock net by level, on the UHD level's closing layout, before the change.
$(B0_DIR)/census/clock_slots.txt: $(B0_START) scripts/clock_slots.tcl
	@mkdir -p $(@D)
	@env DB=$(B0_UHD_LAYOUT)/final.odb FANOUT_LIMIT=8 REPORT=$@ $(PNR_RUN) scripts/clock_slots.tcl \
	  > $(@D)/clock_slots.log 2>&1 || { tail -5 $(@D)/clock_slots.log; rm -f $@; exit 1; }
	@sed -n '1,/^$$/p' $@

b0-clock-slots: $(B0_DIR)/census/clock_slots.txt

# START PARASITICS
# The sign-off command's extraction of the UHD level's closing layout, in a folder of its own.
$(B0_START_PARASITICS)/parasitics.md5: $(B0_START)
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $@
	$(SIGNOFF) run signoff/occ_uhd.toml --only parasitics --out $(B0_START_PARASITICS) \
	  > $(B0_START_PARASITICS).log 2>&1 || { tail -20 $(B0_START_PARASITICS).log; exit 1; }
	@grep -q '^PASS  parasitics' $(B0_START_PARASITICS).log || { tail -20 $(B0_START_PARASITICS).log; exit 1; }
	cd $(B0_START_PARASITICS)/parasitics && md5sum $(HANDOFF_CORNERS:%=%.spef) > $(abspath $@)

b0-start-parasitics: $(B0_START_PARASITICS)/parasitics.md5

# ECO STAGE
$(B0_FUNCTIONAL_DIR)/final.def: $(B0_START) $(B0_START_PARASITICS)/parasitics.md5 $(B0_CHANGE_DIR)/cells.tsv \
    $(B0_ECO_SCRIPT) $(REVISION_SDC)
	@mkdir -p $(@D)
	@rm -f $@
	@env BASE_DB=$(B0_UHD_LAYOUT)/final.odb BASE_SPEF_DIR=$(B0_START_PARASITICS)/parasitics ECO_DIR=$(B0_FUNCTIONAL_DIR) \
	  CHANGE_DIR=$(B0_CHANGE_DIR) GROUP_ANCHORS="$(B0_ANCHORS)" CLOCK_FANOUT_LIMIT=8 CLOCK_REACH=40 DECAP_BIN=5 \
	  LONG_NET=60 PROBE_NETS="u_occ_count.occluded\\[0\\] u_frame_ctrl.status\\[74\\]" \
	  CORNER_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(call handoff_libs,$(corner))})" \
	  ECO_MODE_SDC="$(foreach mode,$(CLOSING_MODES),$(mode) constraints/$(SDC_PREFIX)$(mode).sdc)" \
	  SLEW_MARGIN=5 HOLD_MARGIN=0.02 SETUP_MARGIN=0.1 \
	  TECH_LEF=$(call FLOW_VALUE,TECH_LEF) SET_RC_TCL=$(call FLOW_VALUE,PLATFORM_DIR)/setRC.tcl \
	  RCX_RULES=$(call FLOW_VALUE,RCX_RULES) FILL_CELLS="$(call FLOW_VALUE,FILL_CELLS)" ANTENNA_CELL=sg13g2_antennanp \
	  PLATFORM_DIR=$(call FLOW_VALUE,PLATFORM_DIR) UTILS_DIR=$(call FLOW_VALUE,UTILS_DIR) \
	  KLAYOUT_TECH_FILE=$(call FLOW_VALUE,KLAYOUT_TECH_FILE) LEF_FILES="$(LAYOUT_LEFS)" \
	  GDS_FILES="$(call FLOW_VALUE,GDS_FILES)" GDS_ALLOW_EMPTY='$(call FLOW_VALUE,GDS_ALLOW_EMPTY)' \
	  PYTHON_EXE=$(or $(PYTHON_EXE),python3) \
	  $(PNR_RUN) $(B0_ECO_SCRIPT) > $(B0_FUNCTIONAL_DIR)/eco.log 2>&1 || { tail -30 $(B0_FUNCTIONAL_DIR)/eco.log; rm -f $@; exit 1; }
	@grep '^ECO' $(B0_FUNCTIONAL_DIR)/eco.log

# CLOSING ECO
# Extraction reads some of the new nets far above the estimate that the change's repair works on: on the
# UHD level's layout of run 43, an o21ai_1 driving a counter 263 um away at 1.01 ns against the limit of
# 0.8, estimated at 0.61 ns on the global routes, and a second pin at 0.81 ns. As in the UHD level and
# the compact derivative, the changed layout gets a closing ECO (flow/eco.tcl, CLOSING ECO in the
# Makefile) on its own sign-off parasitics, and the stepping's layout is the closing ECO's.
B0_CLOSING_PARASITICS = $(SIGNOFF_OUT)/occ_uhd_b0_before_closing_eco

$(B0_CLOSING_PARASITICS)/parasitics.md5: $(B0_FUNCTIONAL_DIR)/final.def $(B0_SIGNOFF_CONFIG)
	$(call CLOSING_PARASITICS_RUN,$(B0_SIGNOFF_CONFIG),$(B0_FUNCTIONAL_DIR),$(B0_CLOSING_PARASITICS))

$(B0_ECO_DIR)/final.def: $(B0_FUNCTIONAL_DIR)/final.def $(B0_CLOSING_PARASITICS)/parasitics.md5 flow/eco.tcl \
    flow/sram_lead.tcl $(REVISION_SDC)
	$(call CLOSING_ECO_RUN,$(B0_FUNCTIONAL_DIR),$(B0_CLOSING_PARASITICS),$(B0_ECO_DIR))

b0-eco: b0-change
	@$(MAKE) --no-print-directory $(B0_ECO_DIR)/final.def

# POWER FEED POINTS
# The chip's straps over the stepping's routed layout, which must equal the UHD level's.
.PHONY: b0-power-sources
b0-power-sources: b0-eco
	tclsh scripts/power_sources.tcl $(B0_ECO_DIR)/final.def $(CHIP_STRAP_PITCH) $(CHIP_VDD_OFFSET) $(CHIP_VSS_OFFSET) \
	  $(B0_DIR)/occ_sources.toml

# ECO REPORT
# Against the UHD level's closing layout: cells added by kind, removed, resized and moved with the move
# budget of 2% of its instances (standard cells and macros), decap given way, then the stage's own lines
# (clock leaves added by level, scan, nets rerouted, the worst new paths) and the scan chains' lengths
# before and after.
B0_REPORT = python3 scripts/eco_report.py --base $(B0_UHD_LAYOUT)/final.def --lefs $(LAYOUT_LEFS) \
  --fill $(call FLOW_VALUE,FILL_CELLS) --budget 2 --new-clock-cells --decap-loss $(B0_DECAP_LOSS)
B0_DECAP_LOSS = 5
B0_CHAIN_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(UHD_SRAMS:%=$(KIT_REF)/sg13g2_sram/verilog/%.v)

.PHONY: b0-eco-report
b0-eco-report: b0-eco
	@{ $(B0_REPORT) --eco $(B0_ECO_DIR)/final.def; status=$$?; \
	  echo "== stage"; grep -E '^ECO (netlist|clock|scan|resets|routing|summary|decap|hold:|transition:)' $(B0_FUNCTIONAL_DIR)/eco.log; \
	  awk '/^(max_delay\/setup|min_delay\/hold) group clk$$/ { left = 7 } left-- > 0' $(B0_FUNCTIONAL_DIR)/eco.log; \
	  echo "== closing ECO"; grep '^ECO' $(B0_ECO_DIR)/eco.log; \
	  echo "== scan chains, the UHD level"; python3 scripts/scan_chains.py $(B0_UHD_LAYOUT)/final.v --models $(B0_CHAIN_MODELS) \
	    > $(B0_ECO_DIR)/chains_before.txt || status=1; grep '^chain\|^scan' $(B0_ECO_DIR)/chains_before.txt; \
	  echo "== scan chains, stepping B0"; python3 scripts/scan_chains.py $(B0_ECO_DIR)/final.v --models $(B0_CHAIN_MODELS) \
	    > $(B0_ECO_DIR)/chains_after.txt || status=1; grep '^chain\|^scan' $(B0_ECO_DIR)/chains_after.txt; \
	  exit $$status; } > $(B0_ECO_DIR)/eco_report.txt; status=$$?; cat $(B0_ECO_DIR)/eco_report.txt; exit $$status

# THE STEPPING'S OWN VARIABLES
# 'make uhd-b0-level-TARGET' makes TARGET with the UHD level's variables pointed at the stepping: its
# build folder, layout, design, sign-off configuration and sign-off folder.
B0_OVERRIDES = UHD_DIR=$(B0_DIR) UHD_CLOSING_DIR=$(B0_ECO_DIR) UHD_DESIGN=$(B0_DESIGN) \
  UHD_SYNTH_PREREQUISITES=$(B0_COPY_DIR)/patched UHD_SIGNOFF_CONFIG=$(B0_SIGNOFF_CONFIG)
B0_VARIABLES = $(subst $(SIGNOFF_OUT)/uhd_early,$(SIGNOFF_OUT)/uhd_b0_early,$(subst \
  $(SIGNOFF_OUT)/occ_uhd/,$(SIGNOFF_OUT)/occ_uhd_b0/,$(UHD_VARIABLES))) REFERENCE_DEF=$(B0_UHD_LAYOUT)/final.def \
  CLOSING_DIR=$(B0_UHD_LAYOUT)

b0-level-%: FORCE
	@$(MAKE) --no-print-directory $(B0_OVERRIDES) b0-with-$*

b0-with-%: FORCE
	@$(MAKE) --no-print-directory $(B0_VARIABLES) $*

# SIGN-OFF
# The stepping's layout from the UHD level's closing layout, its feed points, hand-off views and reports,
# the sign-off command on it, the ECO report and the project's own checks. The floorplan check compares
# every macro with the UHD level's closing layout; the stepping has no placement stage of its own.
B0_CHECKS = check-floorplan-routed scan-shift xprop hold-share scan-transition clock-report-final model-check \
  gate-enables

.PHONY: signoff-uhd-b0
signoff-uhd-b0: FORCE
	@status=0; \
	$(MAKE) --no-print-directory uhd-b0-eco || exit 1; \
	$(MAKE) --no-print-directory uhd-b0-power-sources uhd-b0-level-handoff uhd-b0-level-reports || exit 1; \
	$(SIGNOFF) run $(B0_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/occ_uhd_b0 || status=1; \
	$(MAKE) --no-print-directory uhd-b0-eco-report || status=1; \
	for check in $(B0_CHECKS); do \
	  $(MAKE) --no-print-directory uhd-b0-level-$$check || status=1; \
	done; \
	exit $$status

# PICTURE
# The routed layout with the stepping's new nets highlighted: the counters by the output unit, the long
# record bits, and the record and bus registers by the register block.
B0_PICTURE_NETS = b0_net_* b0_clock_leaf_* b0_reset_* b0_scan_enable_* u_occ_count.* u_frame_ctrl.status?7[4-9]?

.PHONY: b0-picture
b0-picture: b0-eco flow/picture_change.tcl
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(B0_ECO_DIR)/final.def IMAGE=$(abspath $(B0_ECO_DIR))/change.png \
	  AREA="0 0 2841.6 2026.08" NETS="$(B0_PICTURE_NETS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/picture_change.tcl > $(B0_ECO_DIR)/picture_change.log 2>&1 \
	  || { tail -20 $(B0_ECO_DIR)/picture_change.log; exit 1; }
