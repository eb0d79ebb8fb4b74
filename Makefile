BUILD_DIR ?= build/occ
SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff

include tools/tools.mk
include scripts/checks.mk
include scripts/model_check.mk
include scripts/spare_census.mk
include scripts/layer_compare.mk
include scripts/a1_function.mk
include scripts/estimate_gap.mk
include scripts/uhd_rtl.mk
-include scripts/uhd_function.mk
-include scripts/uhd_flow.mk
include scripts/uhd_b0.mk
include scripts/uhd_formal.mk
include scripts/release.mk
-include scripts/uhd_b0_flow.mk
include scripts/uhd_b0_function.mk
include scripts/fabric_pulse.mk

OPENROAD ?= openroad
FLOW_VALUE = $(shell $(FLOW) print-$(1) | sed 's/^[A-Z_]*: //')
LAYOUT_LEFS = $(call FLOW_VALUE,TECH_LEF) $(call FLOW_VALUE,SC_LEF) $(call FLOW_VALUE,ADDITIONAL_LEFS)

.PHONY: all floorplan place cts grt route final picture picture-route picture-congestion check-floorplan check-floorplan-selftest \
        check-floorplan-macro-selftest \
        check-floorplan-routed check-floorplan-routed-selftest power-sources clean ci model-test function early
all: place

# STAGES
# A stage runs again when the content of its inputs changes: each stamp lists the checksums of its
# inputs and is rewritten only when they differ.
# The base reads the base's constraints alone, so that the ECO revision's, the speed grade's, the compact
# derivative's and the UHD level's files never rebuild it.
BASE_SDC = $(filter-out constraints/occ_eco_% constraints/occ_135_% constraints/occ_compact_% constraints/occ_uhd_%,$(wildcard constraints/*.sdc))
# A level with spare cells names their script in FLOORPLAN_EXTRA_INPUTS.
FLOORPLAN_EXTRA_INPUTS ?=
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(BASE_SDC) tools/tools.mk tools/router_settings.tcl flow/config.mk \
                   $(filter-out flow/config.mk,$(FLOW_CONFIG)) \
                   flow/outline.tcl flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl \
                   flow/scan_swap.tcl flow/pdn.tcl flow/capture.tcl $(FLOORPLAN_EXTRA_INPUTS)
PLACE_INPUTS = $(BUILD_DIR)/floorplan.md5 flow/scan_stitch.tcl flow/release.tcl flow/report_place.tcl

# The checksums go to a temporary file of the writing shell's own, so that levels that share a stage may
# stamp it at once.
define STAMP
	@mkdir -p $(@D)
	@new=$@.new.$$$$; md5sum $(1) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

define RUN_LOGGED
	@echo "$(firstword $(2)) ... $(lastword $(2)) >> $(1)"
	@$(2) >> $(1) 2>&1 || { tail -40 $(1); exit 1; }
endef

# FLOORPLAN
floorplan: $(BUILD_DIR)/floorplan.def

$(BUILD_DIR)/floorplan.md5: $(SYNTH_NETLIST) FORCE
	$(call STAMP,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/floorplan.def: $(BUILD_DIR)/floorplan.md5
	@rm -f $(BUILD_DIR)/floorplan.log
	$(call RUN_LOGGED,$(BUILD_DIR)/floorplan.log,$(FLOW) clean_synth clean_floorplan clean_place)
	$(call RUN_LOGGED,$(BUILD_DIR)/floorplan.log,$(FLOW) do-yosys do-1_synth do-floorplan)
	$(call RUN_LOGGED,$(BUILD_DIR)/floorplan.log,$(FLOW) 2_floorplan.odb.def)
	cp $(FLOW_RESULTS)/2_floorplan.odb $(BUILD_DIR)/floorplan.odb
	cp $(FLOW_RESULTS)/2_floorplan.odb.def $@
	@grep -h '^Outline:\|^Floorplan:\|^Scan swap:\|^Read registers:\|^Spare cells:\|^Power grid:' $(FLOW_LOGS)/2_*.log

# PLACEMENT
place: $(BUILD_DIR)/place.def

$(BUILD_DIR)/place.md5: $(BUILD_DIR)/floorplan.def FORCE
	$(call STAMP,$(PLACE_INPUTS))

$(BUILD_DIR)/place.def: $(BUILD_DIR)/place.md5
	@rm -f $(BUILD_DIR)/place.log
	$(call RUN_LOGGED,$(BUILD_DIR)/place.log,$(FLOW) clean_place)
	$(call RUN_LOGGED,$(BUILD_DIR)/place.log,$(FLOW) do-place)
	$(call RUN_LOGGED,$(BUILD_DIR)/place.log,$(FLOW) 3_place.odb.def 3_place.odb.v)
	cp $(FLOW_RESULTS)/3_place.odb $(BUILD_DIR)/place.odb
	cp $(FLOW_RESULTS)/3_place.odb.v $(BUILD_DIR)/place.v
	cp $(FLOW_RESULTS)/3_place.odb.def $@
	$(call RUN_LOGGED,$(BUILD_DIR)/place.log,$(PLACE_REPORT))
	@cat $(BUILD_DIR)/place.rpt

PLACE_REPORT = env PLACED_DB=$(abspath $(FLOW_RESULTS)/3_place.odb) SDC_FILE=$(call FLOW_VALUE,SDC_FILE) \
  GLOBAL_PLACE_LOG=$(abspath $(FLOW_LOGS)/3_3_place_gp.log) REPORT=$(abspath $(BUILD_DIR)/place.rpt) \
  LIB_FILES="$(call FLOW_VALUE,SLOW_LIB_FILES)" PLATFORM_DIR=$(call FLOW_VALUE,PLATFORM_DIR) \
  MIN_ROUTING_LAYER=$(call FLOW_VALUE,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call FLOW_VALUE,MAX_ROUTING_LAYER) \
  KEEPOUT_SIZE=$(call FLOW_VALUE,KEEPOUT_SIZE) $(PNR_RUN) flow/report_place.tcl

# CLOCK TREE
CTS_INPUTS = $(BUILD_DIR)/place.md5 flow/pre_cts.tcl flow/post_cts.tcl flow/sram_lead.tcl

cts: $(BUILD_DIR)/cts.def

$(BUILD_DIR)/cts.md5: $(BUILD_DIR)/place.def FORCE
	$(call STAMP,$(CTS_INPUTS))

$(BUILD_DIR)/cts.def: $(BUILD_DIR)/cts.md5
	@rm -f $(BUILD_DIR)/cts.log
	$(call RUN_LOGGED,$(BUILD_DIR)/cts.log,$(FLOW) clean_cts clean_route clean_finish)
	$(call RUN_LOGGED,$(BUILD_DIR)/cts.log,$(FLOW) do-cts)
	$(call RUN_LOGGED,$(BUILD_DIR)/cts.log,$(FLOW) 4_cts.odb.def)
	cp $(FLOW_RESULTS)/4_cts.odb $(BUILD_DIR)/cts.odb
	cp $(FLOW_RESULTS)/4_cts.odb.def $@
	@grep -h '^Register tree delay:\|^SRAM clock pins:\|^SRAM clock branch:\|^SRAM trim\|CTS-0901\|RSZ-0032\|^Reset delay:' $(FLOW_LOGS)/4_1_cts.log

# GLOBAL ROUTE
GRT_INPUTS = $(BUILD_DIR)/cts.md5 flow/post_global_route.tcl

grt: $(BUILD_DIR)/grt.def

$(BUILD_DIR)/grt.md5: $(BUILD_DIR)/cts.def FORCE
	$(call STAMP,$(GRT_INPUTS))

$(BUILD_DIR)/grt.def: $(BUILD_DIR)/grt.md5
	@rm -f $(BUILD_DIR)/grt.log
	$(call RUN_LOGGED,$(BUILD_DIR)/grt.log,$(FLOW) clean_route clean_finish)
	$(call RUN_LOGGED,$(BUILD_DIR)/grt.log,$(FLOW) do-grt)
	$(call RUN_LOGGED,$(BUILD_DIR)/grt.log,$(FLOW) 5_1_grt.odb.def)
	cp $(FLOW_RESULTS)/5_1_grt.odb $(BUILD_DIR)/grt.odb
	cp $(FLOW_RESULTS)/5_1_grt.odb.def $@
	@grep -h 'GRT-9010\|GRT-0012\|ANT-0002' $(FLOW_LOGS)/5_1_grt.log | tail -3
	@grep -h '^worst slack\|^tns' $(FLOW_REPORTS)/5_global_route.rpt

# DETAILED ROUTE
ROUTE_INPUTS = $(BUILD_DIR)/grt.md5 flow/pre_detail_route.tcl

route: $(BUILD_DIR)/route.def

$(BUILD_DIR)/route.md5: $(BUILD_DIR)/grt.def FORCE
	$(call STAMP,$(ROUTE_INPUTS))

$(BUILD_DIR)/route.def: $(BUILD_DIR)/route.md5
	@rm -f $(BUILD_DIR)/route.log
	$(call RUN_LOGGED,$(BUILD_DIR)/route.log,$(FLOW) clean_finish)
	$(call RUN_LOGGED,$(BUILD_DIR)/route.log,$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call RUN_LOGGED,$(BUILD_DIR)/route.log,$(FLOW) 5_route.odb.def)
	cp $(FLOW_RESULTS)/5_route.odb $(BUILD_DIR)/route.odb
	cp $(FLOW_RESULTS)/5_route.odb.def $@
	@grep -h 'DRT-0199\|GRT-0012\|ANT-0002' $(FLOW_LOGS)/5_2_route.log | tail -3
	@grep -h '^Decap:' $(FLOW_LOGS)/5_2_route.log

# FINAL
# The final report writes the last database and DEF, and the GDS merges the cells' and macros' layouts.
final: $(BUILD_DIR)/final.def

$(BUILD_DIR)/final.def: $(BUILD_DIR)/route.def
	@rm -f $(BUILD_DIR)/final.log
	$(call RUN_LOGGED,$(BUILD_DIR)/final.log,$(FLOW) clean_finish)
	$(call RUN_LOGGED,$(BUILD_DIR)/final.log,$(FLOW) do-finish do-gds)
	cp $(FLOW_RESULTS)/6_final.odb $(BUILD_DIR)/final.odb
	cp $(FLOW_RESULTS)/6_final.v $(BUILD_DIR)/final.v
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD_DIR)/final.gds
	cp $(FLOW_RESULTS)/6_final.def $@

# HAND-OFF
# The chip's views of the routed block, each made from the final database in a session of its own.
# The Liberty files are those that the layout was closed and signed off with, one corner at a time.
# LAYOUT_DIR names the revision (the base's build folder, or the ECO's), SDC_PREFIX its constraints.
LAYOUT_DIR ?= $(BUILD_DIR)
SDC_PREFIX ?= occ_
REVISION_SDC ?= $(BASE_SDC)
HANDOFF_DIR ?= $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift capture
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/occ_top,.gds .lef .v _power.v .spef) \
                $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/occ_top_%.lib) $(HANDOFF_MODES:%=$(HANDOFF_DIR)/occ_top_%.sdc)
HANDOFF_DB = $(LAYOUT_DIR)/final.odb
HANDOFF_SPEF = $(HANDOFF_DIR)/occ_top.spef
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/model/$(SDC_PREFIX)func.sdc \
  $(filter-out $(HANDOFF_DIR)/model/$(SDC_PREFIX)func.sdc,$(HANDOFF_DIR)/model/occ_func.sdc) $(HANDOFF_DIR)/model/occ_common.sdc
HANDOFF_LIBS_slow_1p08V_125C = SLOW_LIB_FILES
HANDOFF_LIBS_typ_1p20V_25C = TYP_LIB_FILES
HANDOFF_LIBS_fast_1p32V_m40C = FAST_LIB_FILES
handoff_libs = $(call FLOW_VALUE,$(HANDOFF_LIBS_$(1)))
HANDOFF_CHECK = python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/occ_top.v --lef $(HANDOFF_DIR)/occ_top.lef \
  --sdc $(HANDOFF_MODES:%=$(HANDOFF_DIR)/occ_top_%.sdc) --spef $(HANDOFF_SPEF)

# A view is removed again when its session fails or logs an error.
define HANDOFF_RUN
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "$(lastword $(2)) > $(HANDOFF_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then tail -20 $(HANDOFF_DIR)/logs/$(1).log; rm -f $@; exit 1; fi; \
	if grep -n '^\[ERROR\|^Error' $(HANDOFF_DIR)/logs/$(1).log; then rm -f $@; exit 1; fi; \
	echo "$(1): $$(($$(date +%s) - start)) s"
endef

.PHONY: handoff handoff-selftest
handoff: $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) scripts/check_handoff.py
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	@$(HANDOFF_CHECK) --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/occ_top_$(corner).lib) \
	  > $(HANDOFF_DIR)/logs/check.log 2>&1; status=$$?; cat $(HANDOFF_DIR)/logs/check.log; exit $$status
	cd $(HANDOFF_DIR) && md5sum $(notdir $(HANDOFF_VIEWS)) > $(notdir $@)

$(HANDOFF_DIR)/occ_top.gds: $(LAYOUT_DIR)/final.def
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final.gds $@

$(HANDOFF_DIR)/occ_top.lef $(HANDOFF_DIR)/occ_top.v $(HANDOFF_DIR)/occ_top_power.v &: $(LAYOUT_DIR)/final.def \
    flow/handoff_abstract.tcl
	$(call HANDOFF_RUN,abstract,env FINAL_DB=$(HANDOFF_DB) LEF_FILE=$(HANDOFF_DIR)/occ_top.lef FILL_CELLS="$(call FLOW_VALUE,FILL_CELLS)" \
	  NETLIST=$(HANDOFF_DIR)/occ_top.v POWER_NETLIST=$(HANDOFF_DIR)/occ_top_power.v $(PNR_RUN) flow/handoff_abstract.tcl)

$(HANDOFF_SPEF): $(LAYOUT_DIR)/final.def flow/handoff_spef.tcl
	$(call HANDOFF_RUN,spef,env FINAL_DB=$(HANDOFF_DB) TECH_LEF=$(call FLOW_VALUE,TECH_LEF) \
	  RCX_RULES=$(call FLOW_VALUE,RCX_RULES) SPEF_FILE=$@ $(PNR_RUN) flow/handoff_spef.tcl)

# The timing model must leave the ports' drivers and loads to the chip, or they are counted into its
# arcs, so it reads copies of the function constraints without them.
$(HANDOFF_DIR)/model/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d; /^set_load /d' $< > $@
	@! grep -n 'set_driving_cell\|set_load' $@ || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/occ_top_%.lib: $(LAYOUT_DIR)/final.def $(HANDOFF_SPEF) $(HANDOFF_MODEL_SDC) flow/handoff_timing.tcl
	$(call HANDOFF_RUN,timing_$*,env FINAL_DB=$(HANDOFF_DB) SPEF_FILE=$(HANDOFF_SPEF) SDC_FILE=$(firstword $(HANDOFF_MODEL_SDC)) \
	  LIB_FILES="$(call handoff_libs,$*)" LIBRARY_NAME=occ_top_$* LIBERTY_FILE=$@ $(PNR_RUN) flow/handoff_timing.tcl)

# Each mode's constraints are read back with the fast corner alone, which shows that they stand alone.
$(HANDOFF_DIR)/occ_top_%.sdc: $(LAYOUT_DIR)/final.def $(HANDOFF_SPEF) $(REVISION_SDC) \
    flow/handoff_sdc.tcl flow/handoff_readback.tcl
	$(call HANDOFF_RUN,sdc_$*,env FINAL_DB=$(HANDOFF_DB) SPEF_FILE=$(HANDOFF_SPEF) MODE_SDC=constraints/$(SDC_PREFIX)$*.sdc \
	  CORNER_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(call handoff_libs,$(corner))})" SDC_FILE=$@ \
	  $(PNR_RUN) flow/handoff_sdc.tcl)
	$(call HANDOFF_RUN,readback_$*,env FINAL_DB=$(HANDOFF_DB) SPEF_FILE=$(HANDOFF_SPEF) SDC_FILE=$@ \
	  LIB_FILES="$(call handoff_libs,fast_1p32V_m40C)" $(PNR_RUN) flow/handoff_readback.tcl)
	@grep -h '^worst slack' $(HANDOFF_DIR)/logs/readback_$*.log

# Copies with the slow and fast models swapped, and with one output pin renamed, must be refused.
handoff-selftest: $(HANDOFF_DIR)/manifest.txt
	@mkdir -p $(HANDOFF_DIR)/selftest
	@sed 's/pin("occ_data\[0\]")/pin("occ_data_0")/' $(HANDOFF_DIR)/occ_top_typ_1p20V_25C.lib \
	  > $(HANDOFF_DIR)/selftest/renamed.lib
	@if $(HANDOFF_CHECK) --liberty fast_1p32V_m40C=$(HANDOFF_DIR)/occ_top_fast_1p32V_m40C.lib \
	  slow_1p08V_125C=$(HANDOFF_DIR)/occ_top_slow_1p08V_125C.lib \
	  > $(HANDOFF_DIR)/selftest/swapped.log 2>&1; then echo "handoff-selftest: the swapped corners passed"; exit 1; fi
	@grep -m 1 'is not below' $(HANDOFF_DIR)/selftest/swapped.log \
	  || { tail -5 $(HANDOFF_DIR)/selftest/swapped.log; exit 1; }
	@if $(HANDOFF_CHECK) --liberty typ_1p20V_25C=$(HANDOFF_DIR)/selftest/renamed.lib \
	  > $(HANDOFF_DIR)/selftest/renamed.log 2>&1; then echo "handoff-selftest: the renamed pin passed"; exit 1; fi
	@grep 'occ_data' $(HANDOFF_DIR)/selftest/renamed.log \
	  || { tail -5 $(HANDOFF_DIR)/selftest/renamed.log; exit 1; }
	@echo "handoff-selftest: the swapped corners and the renamed pin were refused"

# REPORTS
# Paths, clocks, SRAM timing, the opposite-field nets and congestion of the routed block, one session for
# each mode and corner below, with that corner's libraries alone and the hand-off SPEF. The congestion
# table comes from the global route stage's log, which the slow run reads. The summary is written last,
# so it stands for a complete run.
REPORTS_DIR ?= $(LAYOUT_DIR)/reports
REPORT_RUNS = func_slow_1p08V_125C func_fast_1p32V_m40C shift_fast_1p32V_m40C capture_fast_1p32V_m40C
report_mode = $(firstword $(subst _, ,$*))
report_corner = $(patsubst $(report_mode)_%,%,$*)

.PHONY: reports
reports: $(foreach run,$(REPORT_RUNS),$(REPORTS_DIR)/$(run)_summary.txt)

$(REPORTS_DIR)/%_summary.txt: $(LAYOUT_DIR)/final.def $(HANDOFF_SPEF) flow/report_final.tcl $(REVISION_SDC)
	@mkdir -p $(@D)
	@rm -f $@
	@env MODE=$(report_mode) CORNER=$(report_corner) LIB_FILES="$(call handoff_libs,$(report_corner))" \
	  FINAL_DB=$(LAYOUT_DIR)/final.odb SPEF_FILE=$(HANDOFF_SPEF) SDC_FILE=constraints/$(SDC_PREFIX)$(report_mode).sdc \
	  CONSTRAINTS_DIR=$(abspath constraints) REPORT_DIR=$(@D) \
	  $(if $(filter func_slow_%,$*),$(if $(wildcard $(LAYOUT_DIR)/grt.log),GRT_LOG=$(LAYOUT_DIR)/grt.log)) \
	  $(PNR_RUN) flow/report_final.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@cat $@

# ECO REVISION
# The revision's hold uncertainty and transition limit, by an ECO on the routed base in one session of
# the router. It starts from the base's sign-off parasitics, which the base's sign-off run leaves in
# SIGNOFF_OUT, and writes its database, DEF, netlist and GDS into ECO_DIR.
ECO_DIR ?= $(BUILD_DIR)/eco
ECO_SPEF_DIR ?= $(SIGNOFF_OUT)/occ/parasitics
ECO_MODES = func shift capture
ECO_SDC = $(ECO_MODES:%=constraints/occ_eco_%.sdc)
ECO_REPORT = python3 scripts/eco_report.py --base $(BUILD_DIR)/final.def --lefs $(LAYOUT_LEFS) \
  --fill $(call FLOW_VALUE,FILL_CELLS)

.PHONY: eco eco-report eco-report-selftest
eco: $(ECO_DIR)/final.def

# The stage writes the DEF before the GDS and the extraction, so a failed run removes it again.
$(ECO_DIR)/final.def: $(BUILD_DIR)/final.def flow/eco.tcl $(ECO_SDC) $(BASE_SDC) \
    $(HANDOFF_CORNERS:%=$(ECO_SPEF_DIR)/%.spef)
	@mkdir -p $(@D)
	@rm -f $@
	@env BASE_DB=$(BUILD_DIR)/final.odb BASE_SPEF_DIR=$(ECO_SPEF_DIR) ECO_DIR=$(ECO_DIR) \
	  CORNER_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(call handoff_libs,$(corner))})" \
	  ECO_MODE_SDC="$(foreach mode,$(ECO_MODES),$(mode) constraints/occ_eco_$(mode).sdc)" \
	  SLEW_MARGIN=3 HOLD_MARGIN=0.02 SETUP_MARGIN=0.1 ECO_KEEP_REGISTER_SIZES=1 ECO_DECAP_WIDENING=1 \
	  TECH_LEF=$(call FLOW_VALUE,TECH_LEF) SET_RC_TCL=$(call FLOW_VALUE,PLATFORM_DIR)/setRC.tcl \
	  RCX_RULES=$(call FLOW_VALUE,RCX_RULES) FILL_CELLS="$(call FLOW_VALUE,FILL_CELLS)" ANTENNA_CELL=sg13g2_antennanp \
	  PLATFORM_DIR=$(call FLOW_VALUE,PLATFORM_DIR) UTILS_DIR=$(call FLOW_VALUE,UTILS_DIR) \
	  KLAYOUT_TECH_FILE=$(call FLOW_VALUE,KLAYOUT_TECH_FILE) LEF_FILES="$(LAYOUT_LEFS)" \
	  GDS_FILES="$(call FLOW_VALUE,GDS_FILES)" GDS_ALLOW_EMPTY='$(call FLOW_VALUE,GDS_ALLOW_EMPTY)' \
	  PYTHON_EXE=$(or $(PYTHON_EXE),python3) \
	  $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; rm -f $@; exit 1; }
	@grep '^ECO' $(ECO_DIR)/eco.log

# The report goes to the ECO revision's hand-off views as well.
eco-report: $(ECO_DIR)/final.def
	@mkdir -p $(ECO_DIR)/handoff
	@$(ECO_REPORT) --eco $< > $(ECO_DIR)/eco_report.txt; status=$$?; cat $(ECO_DIR)/eco_report.txt; \
	cp $(ECO_DIR)/eco_report.txt $(ECO_DIR)/handoff/eco_report.txt; exit $$status

# A copy of the ECO layout with one macro moved 4.8 um east must be refused.
eco-report-selftest: $(ECO_DIR)/final.def
	@awk '!moved && /RM_IHPSG13/ && /\+ FIXED \( [0-9]+ [0-9]+ \)/ { match($$0, /\( [0-9]+ /); \
	  x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " x + 4800 " "); moved = 1; \
	  print "moved:", $$2 > "/dev/stderr" } { print }' $< > $(ECO_DIR)/selftest.def
	@if $(ECO_REPORT) --eco $(ECO_DIR)/selftest.def > $(ECO_DIR)/selftest.log 2>&1; then \
	  echo "eco-report-selftest: the moved macro passed"; exit 1; fi
	@grep '^eco report: FAIL' $(ECO_DIR)/selftest.log
	@grep -q '^eco report: FAIL macro .* was changed or moved' $(ECO_DIR)/selftest.log \
	  || { tail -5 $(ECO_DIR)/selftest.log; exit 1; }
	@echo "eco-report-selftest: the moved macro was refused"

# PICTURE
picture: $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.def flow/picture.tcl
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/picture.log; exit 1; }

picture-route: $(BUILD_DIR)/route.png

$(BUILD_DIR)/route.png: $(BUILD_DIR)/final.def flow/picture.tcl
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD_DIR)/picture_route.log 2>&1 || { tail -20 $(BUILD_DIR)/picture_route.log; exit 1; }

# The global route's congestion markers over the routed layout.
picture-congestion: $(BUILD_DIR)/congestion.png

$(BUILD_DIR)/congestion.png: $(BUILD_DIR)/final.def flow/picture_congestion.tcl
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< MARKERS=$(FLOW_REPORTS)/congestion.rpt IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui flow/picture_congestion.tcl > $(BUILD_DIR)/picture_congestion.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/picture_congestion.log; exit 1; }
	@grep '^Congestion picture:' $(BUILD_DIR)/picture_congestion.log

# FLOORPLAN CHECK
# REFERENCE_DEF, where set, names the layout whose macro places a revision must keep.
REFERENCE_DEF ?=
# The check reads the level's own settings (FLOOR_CONFIG, the level's flow configuration unless named).
FLOOR_CONFIG ?= $(FLOW_CONFIG)
CHECK_FLOORPLAN = LEF_FILES="$(LAYOUT_LEFS)" CONFIG=$(FLOOR_CONFIG) NETLIST=$(SYNTH_NETLIST) REFERENCE_DEF=$(REFERENCE_DEF) \
  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/place.def
	DEF_FILE=$< $(CHECK_FLOORPLAN)

# A copy of the placed layout with one macro turned R180 must be refused.
check-floorplan-selftest: $(BUILD_DIR)/place.def
	@awk '!turned && /RM_IHPSG13/ && / (N|FS) ;$$/ { sub(/ (N|FS) ;$$/, " S ;"); turned = 1; print "turned:", $$2 > "/dev/stderr" } { print }' \
	  $< > $(BUILD_DIR)/selftest.def
	@if DEF_FILE=$(BUILD_DIR)/selftest.def $(CHECK_FLOORPLAN) > $(BUILD_DIR)/selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the turned macro passed"; exit 1; fi
	@grep '^FAIL' $(BUILD_DIR)/selftest.log
	@grep -q '^FAIL macros: .*orientation R180' $(BUILD_DIR)/selftest.log || { tail -5 $(BUILD_DIR)/selftest.log; exit 1; }
	@echo "check-floorplan-selftest: the turned macro was refused"

# The routed design is held to the same targets, with its wires in place of the routing blockages.
check-floorplan-routed: $(LAYOUT_DIR)/final.def
	DEF_FILE=$< $(CHECK_FLOORPLAN)

# A copy of the routed layout with one signal wire moved into the keep-out must be refused.
check-floorplan-routed-selftest: $(BUILD_DIR)/final.def
	@awk '!moved && /^ *\+ ROUTED Metal3 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/ { \
	  sub(/\( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/, "( 2100000 1500000 ) ( 2110000 * )"); moved = 1; print "moved:", NR > "/dev/stderr" } { print }' \
	  $< > $(BUILD_DIR)/selftest_routed.def
	@if DEF_FILE=$(BUILD_DIR)/selftest_routed.def $(CHECK_FLOORPLAN) > $(BUILD_DIR)/selftest_routed.log 2>&1; then \
	  echo "check-floorplan-routed-selftest: the moved wire passed"; exit 1; fi
	@grep '^FAIL' $(BUILD_DIR)/selftest_routed.log
	@grep -q '^FAIL keep-out metal: .*routed on Metal3' $(BUILD_DIR)/selftest_routed.log || { tail -5 $(BUILD_DIR)/selftest_routed.log; exit 1; }
	@echo "check-floorplan-routed-selftest: the moved wire was refused"

# A copy of the placed layout with u_bwd_field.u_bank1 10 um west of its place must be refused by the
# comparison with REFERENCE_DEF.
check-floorplan-macro-selftest: $(BUILD_DIR)/place.def
	@test -n "$(REFERENCE_DEF)" || { echo "check-floorplan-macro-selftest: REFERENCE_DEF is not set"; exit 1; }
	@awk '/^ *- u_bwd_field\.u_bank1\.u_macro RM_IHPSG13/ && match($$0, /\( -?[0-9]+ /) { \
	  x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( -?[0-9]+ /, "( " x - 10000 " "); moved = 1; \
	  print "moved:", $$2 > "/dev/stderr" } { print } END { if (!moved) exit 1 }' $< > $(BUILD_DIR)/selftest_macro.def \
	  || { echo "check-floorplan-macro-selftest: no macro to move"; exit 1; }
	@if DEF_FILE=$(BUILD_DIR)/selftest_macro.def $(CHECK_FLOORPLAN) > $(BUILD_DIR)/selftest_macro.log 2>&1; then \
	  echo "check-floorplan-macro-selftest: the moved macro passed"; exit 1; fi
	@grep '^FAIL' $(BUILD_DIR)/selftest_macro.log
	@grep -q '^FAIL macro places: .*u_bwd_field.u_bank1.u_macro stands -10.000 um east' $(BUILD_DIR)/selftest_macro.log \
	  || { tail -5 $(BUILD_DIR)/selftest_macro.log; exit 1; }
	@echo "check-floorplan-macro-selftest: the moved macro was refused"

# POWER FEED POINTS
# The chip's TopMetal2 straps, as the integration notes give them, feed the block where they cross its
# TopMetal1 straps. The sign-off configuration includes the committed list, which must equal this one.
CHIP_STRAP_PITCH = 150
CHIP_VDD_OFFSET = 37.5
CHIP_VSS_OFFSET = 112.5

power-sources: $(BUILD_DIR)/occ_sources.toml

$(BUILD_DIR)/occ_sources.toml: $(BUILD_DIR)/final.def scripts/power_sources.tcl
	tclsh scripts/power_sources.tcl $< $(CHIP_STRAP_PITCH) $(CHIP_VDD_OFFSET) $(CHIP_VSS_OFFSET) $@

# CHECKS

model-test:
	python3 -m pytest -q tests/test_model.py

function:
	$(SIGNOFF) run signoff/occ.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

EARLY_CONFIG ?= signoff/occ.toml
EARLY_OUT ?= $(SIGNOFF_OUT)/early
early: $(BUILD_DIR)/place.def
	$(SIGNOFF) run $(EARLY_CONFIG) --early $< --out $(EARLY_OUT)

# SIGN-OFF
# Every level, each rebuilt where its inputs changed: the base to its GDS with its feed points, hand-off
# views and reports, the ECO revision from the base's routed database, the 135 MHz grade from its own
# synthesis, the compact derivative, its metal revision, the UHD level and its stepping B0. Each gets the
# whole sign-off run and the project's own checks. 'make signoff SIGNOFF_JOBS=N' runs up to N levels side
# by side, each once the levels that it reads have finished (scripts/release.mk). Each level's output
# goes to build/release/LEVEL.log, and at SIGNOFF_JOBS=1 to the terminal as well. The verdicts and exit
# codes come last, in the order above, and the target fails if any level fails.
SIGNOFF_CONFIG ?= signoff/occ.toml
ECO_SIGNOFF_CONFIG ?= signoff/occ_eco.toml
SIGNOFF_FLAGS ?=
BASE_CHECKS = check-floorplan check-floorplan-routed scan-shift xprop hold-share scan-transition clock-report-final \
  model-check model-check-selftest
ECO_VARIABLES = LAYOUT_DIR=$(ECO_DIR) SDC_PREFIX=occ_eco_ REVISION_SDC="$(BASE_SDC) $(ECO_SDC)" \
  SCAN_NETLIST=$(ECO_DIR)/final.v XPROP_NETLISTS=$(ECO_DIR)/final.v CHECKS_DIR=$(ECO_DIR)/checks \
  HOLD_DEF=$(ECO_DIR)/final.def HOLD_LOGS="$(HOLD_LOGS) $(ECO_DIR)/eco.log" \
  SCAN_TRANSITION_LIMIT=0.8 SCAN_TRANSITION_LAYOUT=$(SIGNOFF_OUT)/occ_eco/layout/final.def \
  SCAN_TRANSITION_SPEF_DIR=$(SIGNOFF_OUT)/occ_eco/parasitics SCAN_TRANSITION_SDC=constraints/occ_eco_func.sdc \
  CLOCK_REPORT_DB=$(ECO_DIR)/final.odb CLOCK_REPORT_SPEF_DIR=$(SIGNOFF_OUT)/occ_eco/parasitics \
  CLOCK_REPORT_DIR=$(ECO_DIR)/clock_report
ECO_CHECKS = check-floorplan-routed scan-shift xprop hold-share scan-transition clock-report model-check

.PHONY: signoff signoff-base signoff-eco
signoff:
	@rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) release-levels; \
	$(RELEASE_SUMMARY)

signoff-base: final power-sources handoff reports
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/occ || status=1; \
	for check in $(BASE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-eco: eco
	@status=0; \
	$(MAKE) --no-print-directory eco-report || status=1; \
	$(MAKE) --no-print-directory $(ECO_VARIABLES) handoff reports || status=1; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/occ_eco || status=1; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO_VARIABLES) $$check || status=1; \
	done; \
	exit $$status

# SPEED GRADE AT 135 MHz
# The grade is a variant of the flow in a build folder of its own, with its own constraints
# (constraints/occ_135_*.sdc) and settings (flow/config_135.mk, and the synthesis effort here), made
# from the same floorplan script, outline, pins and macro places. Its RTL is the released RTL with the
# patch patches/occ_135_power.patch, applied to a copy that designs/occ_135.json names.
# 'make grade-TARGET' makes any target of this file for the grade, such as grade-final.
GRADE_DIR ?= build/occ_135
GRADE_RTL_DIR = build/rtl_135
GRADE_RTL_PATCH = patches/occ_135_power.patch
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/occ_135.json"))["files"]))')
GRADE_MODES = func shift capture atspeed
GRADE_SDC = $(GRADE_MODES:%=constraints/occ_135_%.sdc) constraints/occ_common.sdc constraints/occ_test.sdc \
  constraints/occ_shift.sdc constraints/occ_capture.sdc
GRADE_VARIABLES = BUILD_DIR=$(GRADE_DIR) FLOW_CONFIG=flow/config_135.mk SYNTH_SDC=constraints/occ_135_func.sdc \
  RTL_FILES="$(GRADE_RTL_FILES)" SYNTH_PREREQUISITES=$(GRADE_RTL_DIR)/patched SYNTH_EFFORT=high SYNTH_EXTRA_INPUTS="$(GRADE_SDC)" BASE_SDC="$(GRADE_SDC)" \
  REFERENCE_DEF=$(GRADE_REFERENCE_DEF) SDC_PREFIX=occ_135_ REVISION_SDC="$(GRADE_SDC)" HANDOFF_MODES="$(GRADE_MODES)" \
  REPORT_RUNS="$(GRADE_REPORT_RUNS)" CENSUS_SDC=constraints/occ_135_func.sdc \
  CENSUS_SPEF=$(SIGNOFF_OUT)/occ_135/parasitics/slow_1p08V_125C.spef \
  SCAN_TRANSITION_LIMIT=0.8 SCAN_TRANSITION_LAYOUT=$(SIGNOFF_OUT)/occ_135/layout/final.def \
  SCAN_TRANSITION_SPEF_DIR=$(SIGNOFF_OUT)/occ_135/parasitics SCAN_TRANSITION_SDC=constraints/occ_135_func.sdc \
  CLOCK_REPORT_SDC=constraints/occ_135_func.sdc CLOCK_REPORT_FINAL_SPEF_DIR=$(SIGNOFF_OUT)/occ_135/parasitics \
  MODEL_CHECK_PERIODS="clk 7.407 hclk 20" ENABLE_CENSUS_DESIGN=designs/occ_135.json \
  GATE_ENABLE_SPEF_DIR=$(SIGNOFF_OUT)/occ_135/parasitics GATE_ENABLE_SDC=constraints/occ_135_func.sdc
GRADE_REPORT_RUNS = func_slow_1p08V_125C func_fast_1p32V_m40C atspeed_slow_1p08V_125C atspeed_fast_1p32V_m40C \
  shift_fast_1p32V_m40C capture_fast_1p32V_m40C
# The grade keeps the base's macro places: the floorplan check compares them with the base's routed
# layout, or with its placed one where that is all there is (continuous integration).
GRADE_REFERENCE_DEF ?= $(BUILD_DIR)/final.def

grade-%: FORCE
	@$(MAKE) --no-print-directory $(GRADE_VARIABLES) $*

# The copy is written again when the released RTL or the patch changes, and a patch that does not apply
# cleanly stops the build.
$(GRADE_RTL_DIR)/sources.md5: FORCE
	$(call STAMP,$(sort $(wildcard rtl/*.sv)) $(GRADE_RTL_PATCH))

$(GRADE_RTL_DIR)/patched: $(GRADE_RTL_DIR)/sources.md5
	@rm -rf $(GRADE_RTL_DIR)/rtl $@
	@cp -r rtl $(GRADE_RTL_DIR)/rtl
	patch -p1 -d $(GRADE_RTL_DIR) --no-backup-if-mismatch --reject-file=- --forward < $(GRADE_RTL_PATCH)
	@touch $@

.PHONY: grade-rtl grade-bench grade-function
grade-rtl: $(GRADE_RTL_DIR)/patched

# The sign-off's function checks on the grade's RTL, and the locked testbench on it, every run of its
# design file.
grade-function: $(GRADE_RTL_DIR)/patched
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_135

# The locked testbench on the grade's RTL, every run of its design file.
grade-bench: $(GRADE_RTL_DIR)/patched
	DESIGN_JSON=designs/occ_135.json TB_BUILD=$(abspath $(GRADE_RTL_DIR))/tb tb/run.sh verilator

# ENDPOINT CENSUS
# Setup endpoints under CENSUS_SLACK by unit and path kind, at the slow corner, on a routed database
# with the sign-off command's parasitics. The trial times the released base at the grade's period.
CENSUS_DB ?= $(LAYOUT_DIR)/final.odb
CENSUS_SPEF ?= $(SIGNOFF_OUT)/occ/parasitics/slow_1p08V_125C.spef
CENSUS_SDC ?= constraints/occ_func.sdc
CENSUS_SLACK ?= 0
CENSUS_REPORT ?= $(LAYOUT_DIR)/census/census_$(CENSUS_SLACK).rpt

.PHONY: census trial
census:
	@mkdir -p $(dir $(CENSUS_REPORT))
	@env DB=$(CENSUS_DB) LIB_FILES="$(call handoff_libs,slow_1p08V_125C)" SPEF=$(CENSUS_SPEF) SDC=$(CENSUS_SDC) \
	  SLACK_MAX=$(CENSUS_SLACK) REPORT=$(CENSUS_REPORT) $(PNR_RUN) scripts/endpoint_census.tcl \
	  > $(CENSUS_REPORT:.rpt=.log) 2>&1 || { tail -5 $(CENSUS_REPORT:.rpt=.log); exit 1; }
	@sed -n '/^kind/,/^total/p' $(CENSUS_REPORT)

trial:
	@$(MAKE) --no-print-directory census CENSUS_DB=$(BUILD_DIR)/final.odb CENSUS_SDC=constraints/occ_135_func.sdc \
	  CENSUS_REPORT=$(GRADE_DIR)/trial/census_$(CENSUS_SLACK).rpt

# ENABLE CENSUS
# Load enables and memory accesses, counted in an RTL run of the workload (scripts/enable_census.sh).
ENABLE_CENSUS_DESIGN ?= design.json

.PHONY: enable-census
enable-census: $(SYNTH_PREREQUISITES)
	CENSUS_DESIGN=$(ENABLE_CENSUS_DESIGN) CENSUS_BUILD=$(BUILD_DIR)/census scripts/enable_census.sh

# CLOCK GATE ENABLES
# Setup and hold slack of every clock gate's enable, at the slow and fast corners, on the routed database
# with the sign-off command's parasitics (scripts/gate_enables.tcl).
GATE_ENABLE_SPEF_DIR ?= $(SIGNOFF_OUT)/occ/parasitics
GATE_ENABLE_SDC ?= constraints/occ_func.sdc
GATE_ENABLE_CORNERS = slow_1p08V_125C fast_1p32V_m40C

.PHONY: gate-enables
gate-enables: $(GATE_ENABLE_CORNERS:%=$(LAYOUT_DIR)/gate_enables/%.rpt)

$(LAYOUT_DIR)/gate_enables/%.rpt: scripts/gate_enables.tcl FORCE
	@mkdir -p $(@D)
	@env DB=$(LAYOUT_DIR)/final.odb LIB_FILES="$(call handoff_libs,$*)" SPEF=$(GATE_ENABLE_SPEF_DIR)/$*.spef \
	  SDC=$(GATE_ENABLE_SDC) CORNER=$* REPORT=$@ $(PNR_RUN) scripts/gate_enables.tcl > $(@:.rpt=.log) 2>&1 \
	  || { tail -5 $(@:.rpt=.log); exit 1; }
	@tail -1 $(@:.rpt=.log)

# POWER BREAKDOWN
# A sign-off run's power by group, unit, clock level, register group and SRAM bank, with each cell's setup
# slack from its routed database at the slow corner (scripts/power_breakdown.tcl and .py).
BREAKDOWN_SIGNOFF ?= $(SIGNOFF_OUT)/occ_135
BREAKDOWN_DB ?= $(LAYOUT_DIR)/final.odb
BREAKDOWN_SDC ?= constraints/occ_135_func.sdc
BREAKDOWN_REPORT ?= $(LAYOUT_DIR)/power_breakdown.txt

.PHONY: power-breakdown
power-breakdown:
	@env DB=$(BREAKDOWN_DB) LIB_FILES="$(call handoff_libs,slow_1p08V_125C)" SDC=$(BREAKDOWN_SDC) \
	  SPEF=$(BREAKDOWN_SIGNOFF)/parasitics/slow_1p08V_125C.spef CLOCK_PORTS="clk hclk" \
	  TABLE=$(BREAKDOWN_REPORT:.txt=_cells.tsv) $(PNR_RUN) scripts/power_breakdown.tcl \
	  > $(BREAKDOWN_REPORT:.txt=.log) 2>&1 || { tail -5 $(BREAKDOWN_REPORT:.txt=.log); exit 1; }
	python3 scripts/power_breakdown.py $(BREAKDOWN_SIGNOFF) $(BREAKDOWN_REPORT:.txt=_cells.tsv) > $(BREAKDOWN_REPORT) \
	  || { cat $(BREAKDOWN_REPORT); exit 1; }
	@sed -n '1,8p' $(BREAKDOWN_REPORT)

# The grade's sign-off: its GDS with feed points, hand-off views and reports, the whole sign-off run
# and the project's own checks, the macro places against the base's routed layout among them.
GRADE_SIGNOFF_CONFIG ?= signoff/occ_135.toml
GRADE_CHECKS = check-floorplan check-floorplan-routed scan-shift xprop hold-share scan-transition clock-report-final \
  model-check gate-enables

.PHONY: signoff-grade
signoff-grade: FORCE
	@status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	$(MAKE) --no-print-directory $(GRADE_VARIABLES) final power-sources handoff reports || exit 1; \
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/occ_135 || status=1; \
	for check in $(GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory $(GRADE_VARIABLES) $$check || status=1; \
	done; \
	exit $$status

# COMPACT DERIVATIVE
# The derivative is a variant of the flow in a build folder of its own, from the released RTL without a
# patch, with its own constraints (constraints/occ_compact_*.sdc, the production limits) and settings
# (flow/config_compact.mk): its own outline, band and channels, power grid and spare cells, and the
# base's pins, pin order, macro rows, scan and SRAM clock branch. 'make compact-TARGET' makes any target
# of this file for it, such as compact-final.
COMPACT_DIR ?= build/occ_compact
COMPACT_MODES = func shift capture
COMPACT_SDC = $(COMPACT_MODES:%=constraints/occ_compact_%.sdc) constraints/occ_func.sdc constraints/occ_shift.sdc \
  constraints/occ_capture.sdc constraints/occ_common.sdc constraints/occ_test.sdc
COMPACT_CLOSING_DIR = $(COMPACT_DIR)/closing
COMPACT_VARIABLES = BUILD_DIR=$(COMPACT_DIR) FLOW_CONFIG=flow/config_compact.mk SYNTH_SDC=constraints/occ_compact_func.sdc \
  SYNTH_EXTRA_INPUTS="$(COMPACT_SDC)" BASE_SDC="$(COMPACT_SDC)" FLOORPLAN_EXTRA_INPUTS=flow/spare_cells.tcl \
  LAYOUT_DIR=$(COMPACT_CLOSING_DIR) CLOSING_DIR=$(COMPACT_CLOSING_DIR) CLOSING_MODES="$(COMPACT_MODES)" \
  CLOSING_SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) SCAN_NETLIST=$(COMPACT_CLOSING_DIR)/final.v \
  HOLD_DEF=$(COMPACT_CLOSING_DIR)/final.def HOLD_LOGS="$(wildcard $(addprefix $(COMPACT_DIR)/,cts.log grt.log route.log final.log)) $(COMPACT_CLOSING_DIR)/eco.log" \
  SDC_PREFIX=occ_compact_ REVISION_SDC="$(COMPACT_SDC)" HANDOFF_MODES="$(COMPACT_MODES)" \
  CENSUS_SDC=constraints/occ_compact_func.sdc CENSUS_SPEF=$(SIGNOFF_OUT)/occ_compact/parasitics/slow_1p08V_125C.spef \
  SCAN_TRANSITION_LIMIT=0.8 SCAN_TRANSITION_LAYOUT=$(SIGNOFF_OUT)/occ_compact/layout/final.def \
  SCAN_TRANSITION_SPEF_DIR=$(SIGNOFF_OUT)/occ_compact/parasitics SCAN_TRANSITION_SDC=constraints/occ_compact_func.sdc \
  CLOCK_REPORT_SDC=constraints/occ_compact_func.sdc CLOCK_REPORT_FINAL_SPEF_DIR=$(SIGNOFF_OUT)/occ_compact/parasitics \
  GATE_ENABLE_SPEF_DIR=$(SIGNOFF_OUT)/occ_compact/parasitics GATE_ENABLE_SDC=constraints/occ_compact_func.sdc \
  BREAKDOWN_SIGNOFF=$(SIGNOFF_OUT)/occ_compact BREAKDOWN_SDC=constraints/occ_compact_func.sdc

compact-%: FORCE
	@$(MAKE) --no-print-directory $(COMPACT_VARIABLES) $*

# CLOSING ECO
# Extraction reads some nets in the derivative's fuller rows far above the router's estimate (an
# o21ai_1 on 187 um at 0.87 ns, estimated at 0.57 ns, run 22), which no repair margin before routing
# covers. The routed layout therefore gets a closing ECO on its own sign-off parasitics, with the ECO
# revision's script (flow/eco.tcl): transitions are mended within 5% of the limit, hold with 0.02 ns in
# hand, and setup keeps 0.1 ns. The parasitics come from a sign-off run of the parasitics check alone on
# the layout before the ECO, and the ECO writes its database, DEF, netlist and GDS into CLOSING_DIR.
CLOSING_DIR ?= $(BUILD_DIR)/closing
CLOSING_MODES ?= func shift capture
CLOSING_SIGNOFF_CONFIG ?=
CLOSING_PARASITICS = $(SIGNOFF_OUT)/$(notdir $(BUILD_DIR))_before_closing
# A level whose settings give an SRAM lead window has its lead checked, and its trim resized, by the ECO.
CLOSING_LEAD_WINDOW ?= $(call FLOW_SETTING,SRAM_LEAD_WINDOW)
CLOSING_TRIM_CELLS ?= $(call FLOW_SETTING,SRAM_CLOCK_TRIM_CELLS)

.PHONY: closing
closing: $(CLOSING_DIR)/final.def

# $(1) sign-off configuration, $(2) the routed layout's folder, $(3) the parasitics run's folder; the
# recipe's target is the checksum file of its SPEF.
define CLOSING_PARASITICS_RUN
	@test -n "$(1)" || { echo "closing: no sign-off configuration is set"; exit 1; }
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $@
	$(SIGNOFF) run $(1) -D layout=$(2) --only parasitics --out $(3) \
	  > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	@grep -q '^PASS  parasitics' $(3).log || { tail -20 $(3).log; exit 1; }
	cd $(3)/parasitics && md5sum $(HANDOFF_CORNERS:%=%.spef) > $(abspath $@)
endef

# $(1) the routed layout's folder, $(2) the parasitics run's folder, $(3) the ECO's folder; the recipe's
# target is the ECO's DEF.
define CLOSING_ECO_RUN
	@mkdir -p $(3)
	@rm -f $@
	@env BASE_DB=$(1)/final.odb BASE_SPEF_DIR=$(2)/parasitics ECO_DIR=$(3) \
	  CORNER_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(call handoff_libs,$(corner))})" \
	  ECO_MODE_SDC="$(foreach mode,$(CLOSING_MODES),$(mode) constraints/$(SDC_PREFIX)$(mode).sdc)" \
	  SLEW_MARGIN=5 HOLD_MARGIN=0.02 SETUP_MARGIN=0.1 \
	  SRAM_LEAD_WINDOW="$(CLOSING_LEAD_WINDOW)" SRAM_CLOCK_TRIM_CELLS="$(CLOSING_TRIM_CELLS)" \
	  TECH_LEF=$(call FLOW_VALUE,TECH_LEF) SET_RC_TCL=$(call FLOW_VALUE,PLATFORM_DIR)/setRC.tcl \
	  RCX_RULES=$(call FLOW_VALUE,RCX_RULES) FILL_CELLS="$(call FLOW_VALUE,FILL_CELLS)" ANTENNA_CELL=sg13g2_antennanp \
	  PLATFORM_DIR=$(call FLOW_VALUE,PLATFORM_DIR) UTILS_DIR=$(call FLOW_VALUE,UTILS_DIR) \
	  KLAYOUT_TECH_FILE=$(call FLOW_VALUE,KLAYOUT_TECH_FILE) LEF_FILES="$(LAYOUT_LEFS)" \
	  GDS_FILES="$(call FLOW_VALUE,GDS_FILES)" GDS_ALLOW_EMPTY='$(call FLOW_VALUE,GDS_ALLOW_EMPTY)' \
	  PYTHON_EXE=$(or $(PYTHON_EXE),python3) \
	  $(PNR_RUN) flow/eco.tcl > $(3)/eco.log 2>&1 || { tail -30 $(3)/eco.log; rm -f $@; exit 1; }
	@grep '^ECO' $(3)/eco.log
endef

$(CLOSING_PARASITICS)/parasitics.md5: $(BUILD_DIR)/final.def $(CLOSING_SIGNOFF_CONFIG)
	$(call CLOSING_PARASITICS_RUN,$(CLOSING_SIGNOFF_CONFIG),$(BUILD_DIR),$(CLOSING_PARASITICS))

$(CLOSING_DIR)/final.def: $(BUILD_DIR)/final.def $(CLOSING_PARASITICS)/parasitics.md5 flow/eco.tcl flow/sram_lead.tcl \
    $(REVISION_SDC)
	$(call CLOSING_ECO_RUN,$(BUILD_DIR),$(CLOSING_PARASITICS),$(CLOSING_DIR))

# REGION CENSUS
# Cell area by unit and region, and routed wires across each region, of a layout (scripts/region_census.py):
# the figures from which the derivative's band and channels are sized.
REGION_DEF ?= $(LAYOUT_DIR)/final.def

.PHONY: region-census
region-census:
	@mkdir -p $(LAYOUT_DIR)/census
	python3 scripts/region_census.py $(REGION_DEF) --lefs $(LAYOUT_LEFS) > $(LAYOUT_DIR)/census/regions.txt \
	  || { cat $(LAYOUT_DIR)/census/regions.txt; exit 1; }
	@cat $(LAYOUT_DIR)/census/regions.txt

# The floorplan check reads each level's targets from that level's settings, so the base's placed layout
# must fail under the derivative's settings and the derivative's under the base's.
.PHONY: check-floorplan-level-selftest
check-floorplan-level-selftest:
	@mkdir -p $(COMPACT_DIR)/checks
	@if $(MAKE) --no-print-directory check-floorplan FLOOR_CONFIG=flow/config_compact.mk \
	  > $(COMPACT_DIR)/checks/level_base.log 2>&1; then \
	  echo "check-floorplan-level-selftest: the base passed the derivative's targets"; exit 1; fi
	@grep '^FAIL utilization\|^FAIL fixed outline' $(COMPACT_DIR)/checks/level_base.log \
	  || { tail -5 $(COMPACT_DIR)/checks/level_base.log; exit 1; }
	@if $(MAKE) --no-print-directory $(COMPACT_VARIABLES) check-floorplan FLOOR_CONFIG=flow/config.mk \
	  > $(COMPACT_DIR)/checks/level_compact.log 2>&1; then \
	  echo "check-floorplan-level-selftest: the derivative passed the base's targets"; exit 1; fi
	@grep '^FAIL utilization\|^FAIL fixed outline' $(COMPACT_DIR)/checks/level_compact.log \
	  || { tail -5 $(COMPACT_DIR)/checks/level_compact.log; exit 1; }
	@echo "check-floorplan-level-selftest: each level's layout was refused under the other level's targets"

# The spare census and its self-test on the placed database, which continuous integration builds.
.PHONY: spare-census-placed
spare-census-placed:
	@$(MAKE) --no-print-directory spare-census spare-census-selftest SPARE_CENSUS_DB=$(BUILD_DIR)/place.odb

# A copy of the placed layout with haddr[0] under the west south hit-map bank must be refused.
.PHONY: check-floorplan-pin-selftest
check-floorplan-pin-selftest: $(BUILD_DIR)/place.def
	@awk '/^ *- haddr\[0\] \+ NET/ { pin = 1 } pin && /\+ (FIXED|PLACED) \( [0-9]+ [0-9]+ \)/ { \
	  sub(/\( [0-9]+ /, "( 600000 "); pin = 0; moved = 1; print "moved: haddr[0]" > "/dev/stderr" } { print } \
	  END { if (!moved) exit 1 }' $< > $(BUILD_DIR)/selftest_pin.def || { echo "check-floorplan-pin-selftest: no haddr[0]"; exit 1; }
	@if DEF_FILE=$(BUILD_DIR)/selftest_pin.def $(CHECK_FLOORPLAN) > $(BUILD_DIR)/selftest_pin.log 2>&1; then \
	  echo "check-floorplan-pin-selftest: the moved pin passed"; exit 1; fi
	@grep '^FAIL' $(BUILD_DIR)/selftest_pin.log
	@grep -q '^FAIL pin sides: .*haddr\[0\] under u_bwd_hitmap.u_bank0.u_macro or its halo' $(BUILD_DIR)/selftest_pin.log \
	  || { tail -5 $(BUILD_DIR)/selftest_pin.log; exit 1; }
	@echo "check-floorplan-pin-selftest: the pin under the hit-map bank was refused"

# The derivative's sign-off: its GDS with feed points, hand-off views and reports, the whole sign-off run
# and the project's own checks, the spare-cell census among them.
COMPACT_SIGNOFF_CONFIG ?= signoff/occ_compact.toml
COMPACT_CHECKS = check-floorplan check-floorplan-routed scan-shift xprop hold-share scan-transition clock-report-final \
  model-check spare-census

.PHONY: signoff-compact
signoff-compact: FORCE
	@status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) final closing power-sources handoff reports || exit 1; \
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/occ_compact || status=1; \
	for check in $(COMPACT_CHECKS); do \
	  $(MAKE) --no-print-directory $(COMPACT_VARIABLES) $$check || status=1; \
	done; \
	exit $$status

# METAL REVISION OF THE COMPACT DERIVATIVE
# The revision's RTL, model and testbench are the released ones with the patches in eco/, applied to
# copies that designs/occ_compact_a1.json names; rtl/, tb/ and model/ stay as released. A patch that
# does not apply cleanly stops the build.
A1_COPY_DIR = build/rtl_a1
A1_PATCHES = $(sort $(wildcard eco/occ_compact_a1_*.patch))

$(A1_COPY_DIR)/sources.md5: FORCE
	$(call STAMP,$(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) $(A1_PATCHES))

$(A1_COPY_DIR)/patched: $(A1_COPY_DIR)/sources.md5
	@rm -rf $(A1_COPY_DIR)/rtl $(A1_COPY_DIR)/tb $(A1_COPY_DIR)/model $@
	@cp -r rtl tb model $(A1_COPY_DIR)/
	@for patch in $(A1_PATCHES); do \
	  patch -p1 -d $(A1_COPY_DIR) --no-backup-if-mismatch --reject-file=- --forward < $$patch || exit 1; \
	done
	@touch $@

# The revision's own build folder holds the patched RTL's netlist, the reference of the equivalence
# check, and the ECO stage's layout. 'make a1-TARGET' makes a target of this file for it.
A1_DIR ?= build/occ_compact_a1
A1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/occ_compact_a1.json"))["files"]))')
A1_ECO_DIR = $(A1_DIR)/metal
A1_SIGNOFF = $(SIGNOFF_OUT)/occ_compact_a1
A1_VARIABLES = $(COMPACT_VARIABLES) BUILD_DIR=$(A1_DIR) RTL_FILES="$(A1_RTL_FILES)" \
  SYNTH_PREREQUISITES=$(A1_COPY_DIR)/patched LAYOUT_DIR=$(A1_ECO_DIR) CHECKS_DIR=$(A1_ECO_DIR)/checks \
  CLOSING_DIR=$(A1_DIR)/closing \
  SCAN_NETLIST=$(A1_ECO_DIR)/final.v HOLD_DEF=$(A1_ECO_DIR)/final.def \
  HOLD_LOGS="$(wildcard $(addprefix $(COMPACT_DIR)/,cts.log grt.log route.log final.log)) $(COMPACT_CLOSING_DIR)/eco.log $(A1_ECO_DIR)/eco.log" \
  CENSUS_SPEF=$(A1_SIGNOFF)/parasitics/slow_1p08V_125C.spef SCAN_TRANSITION_LAYOUT=$(A1_SIGNOFF)/layout/final.def \
  SCAN_TRANSITION_SPEF_DIR=$(A1_SIGNOFF)/parasitics CLOCK_REPORT_FINAL_SPEF_DIR=$(A1_SIGNOFF)/parasitics \
  GATE_ENABLE_SPEF_DIR=$(A1_SIGNOFF)/parasitics BREAKDOWN_SIGNOFF=$(A1_SIGNOFF) SPARE_USED="$(A1_SPARES)" \
  LAYER_GDS=$(A1_ECO_DIR)/final.gds LAYER_REFERENCE_GDS=$(COMPACT_CLOSING_DIR)/final.gds \
  LAYER_ALLOWED="$(A1_CHANGED_LAYERS)"

.PHONY: a1-rtl
a1-rtl: $(A1_COPY_DIR)/patched

a1-%: FORCE
	@$(MAKE) --no-print-directory $(A1_VARIABLES) $*

# METAL ECO
# The change is made on the derivative's routed database (its closing ECO's) by flow/metal_eco.tcl,
# which uses spare cells in place and routes only the touched nets. The layer comparison with the
# derivative's GDS then stops the stage where a layer outside A1_CHANGED_LAYERS changed: the change
# keeps the grid's layers, TopVia1 upward (specification, Metal revision).
A1_CHANGED_LAYERS = Metal1 Via1 Metal2 Via2 Metal3
A1_SPARES = spare_24_inv_1_0 spare_24_inv_1_1 spare_24_nand2_1_2 spare_24_nor2_1_3 spare_24_a21o_1_4 \
  spare_24_mux2_1_5 spare_24_buf_8_6 spare_25_inv_1_0 spare_25_a21o_1_4 spare_25_mux2_1_5

.PHONY: metal-eco
metal-eco: $(A1_ECO_DIR)/final.def

# The taps are automatic net names of the derivative's netlist, so random simulation of the class
# registers' input cones (scripts/find_taps.py) confirms each before the change is made.
A1_EXPECTED_TAPS = $(shell sed -n 's/^  \([0-9]\) {class {.*} fwd_failed \([^ ]*\) bwd_ok \([^ }]*\)}$$/--expect \1 fwd_failed \2 --expect \1 bwd_ok \3/p' flow/metal_eco.tcl)

$(A1_ECO_DIR)/final.def: $(COMPACT_CLOSING_DIR)/final.def flow/metal_eco.tcl flow/metal_splice.py flow/metal_eco_route.tcl \
    flow/metal_eco_finish.tcl scripts/find_taps.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 scripts/find_taps.py --netlist $(COMPACT_CLOSING_DIR)/final.v --liberty $(call handoff_libs,slow_1p08V_125C) \
	  --lane 0 --lane 1 $(A1_EXPECTED_TAPS) > $(A1_ECO_DIR)/taps.log || { cat $(A1_ECO_DIR)/taps.log; exit 1; }
	@cat $(A1_ECO_DIR)/taps.log
	@env BASE_DB=$(COMPACT_CLOSING_DIR)/final.odb ECO_DIR=$(A1_ECO_DIR) $(PNR_RUN) flow/metal_eco.tcl > $(A1_ECO_DIR)/eco.log 2>&1 || { tail -30 $(A1_ECO_DIR)/eco.log; exit 1; }
	python3 flow/metal_splice.py prepare --edited $(A1_ECO_DIR)/edited.def --plan $(A1_ECO_DIR)/plan.json \
	  --lef $(call FLOW_VALUE,TECH_LEF) --routing $(A1_ECO_DIR)/routing.def --state $(A1_ECO_DIR)/splice.json \
	  | tee $(A1_ECO_DIR)/splice.log
	@env LEF_FILES="$(LAYOUT_LEFS)" ROUTING_DEF=$(A1_ECO_DIR)/routing.def ROUTED_DEF=$(A1_ECO_DIR)/routed.def \
	  ECO_DIR=$(A1_ECO_DIR) $(PNR_RUN) flow/metal_eco_route.tcl > $(A1_ECO_DIR)/route.log 2>&1 \
	  || { tail -30 $(A1_ECO_DIR)/route.log; exit 1; }
	python3 flow/metal_splice.py merge --edited $(A1_ECO_DIR)/edited.def --routed $(A1_ECO_DIR)/routed.def \
	  --state $(A1_ECO_DIR)/splice.json --final $(A1_ECO_DIR)/merged.def | tee -a $(A1_ECO_DIR)/splice.log
	@env LEF_FILES="$(LAYOUT_LEFS)" MERGED_DEF=$(A1_ECO_DIR)/merged.def ECO_DIR=$(A1_ECO_DIR) \
	  PLATFORM_DIR=$(call FLOW_VALUE,PLATFORM_DIR) UTILS_DIR=$(call FLOW_VALUE,UTILS_DIR) \
	  KLAYOUT_TECH_FILE=$(call FLOW_VALUE,KLAYOUT_TECH_FILE) \
	  GDS_FILES="$(call FLOW_VALUE,GDS_FILES)" GDS_ALLOW_EMPTY='$(call FLOW_VALUE,GDS_ALLOW_EMPTY)' \
	  PYTHON_EXE=$(or $(PYTHON_EXE),python3) \
	  $(PNR_RUN) flow/metal_eco_finish.tcl > $(A1_ECO_DIR)/finish.log 2>&1 || { tail -30 $(A1_ECO_DIR)/finish.log; rm -f $@; exit 1; }
	@grep -h '^ECO' $(A1_ECO_DIR)/eco.log $(A1_ECO_DIR)/route.log $(A1_ECO_DIR)/finish.log
	@$(MAKE) --no-print-directory $(A1_VARIABLES) layer-compare || { rm -f $@; exit 1; }

# ECO REPORT
# Cells added, removed, resized and moved against the derivative (all must be none), the spares used,
# the nets made, cut and rerouted, the changed layers, and the class registers' slack and the changed
# nets' transitions on both layouts with their sign-off parasitics (scripts/changed_paths.tcl).
A1_ENDPOINTS = u_classifier.pix_data[0]$$_DFF_P_/D u_classifier.pix_data[1]$$_DFF_P_/D \
  u_classifier.pix_data[8]$$_DFF_P_/D u_classifier.pix_data[9]$$_DFF_P_/D
A1_REPORT_DIR = $(A1_ECO_DIR)/report

.PHONY: a1-eco-report
a1-eco-report: $(A1_ECO_DIR)/final.def
	@mkdir -p $(A1_REPORT_DIR)
	@nets="$$(sed -n 's/^ECO nets touched: [0-9]* (\(.*\))$$/\1/p' $(A1_ECO_DIR)/eco.log | tr -d ',')"; \
	test -n "$$nets" || { echo "a1-eco-report: no touched nets in the ECO log"; exit 1; }; \
	for side in before after; do \
	  if [ $$side = before ]; then db=$(COMPACT_CLOSING_DIR)/final.odb; spef=$(SIGNOFF_OUT)/occ_compact/parasitics; \
	  else db=$(A1_ECO_DIR)/final.odb; spef=$(A1_SIGNOFF)/parasitics; fi; \
	  for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    if [ $$corner = slow_1p08V_125C ]; then libs="$(call handoff_libs,slow_1p08V_125C)"; \
	    else libs="$(call handoff_libs,fast_1p32V_m40C)"; fi; \
	    env DB=$$db SPEF=$$spef/$$corner.spef LIB_FILES="$$libs" SDC=constraints/occ_compact_func.sdc \
	      ENDPOINTS='$(A1_ENDPOINTS)' NETS="$$nets" REPORT=$(A1_REPORT_DIR)/$${side}_$$corner.txt \
	      $(PNR_RUN) scripts/changed_paths.tcl > $(A1_REPORT_DIR)/$${side}_$$corner.log 2>&1 \
	      || { tail -5 $(A1_REPORT_DIR)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	@python3 scripts/metal_eco_report.py --base $(COMPACT_CLOSING_DIR)/final.def --eco $< \
	  --layers $(A1_ECO_DIR)/layer_compare.txt \
	  --before $(A1_REPORT_DIR)/before_slow_1p08V_125C.txt $(A1_REPORT_DIR)/before_fast_1p32V_m40C.txt \
	  --after $(A1_REPORT_DIR)/after_slow_1p08V_125C.txt $(A1_REPORT_DIR)/after_fast_1p32V_m40C.txt \
	  > $(A1_REPORT_DIR)/eco_report.txt; status=$$?; \
	cat $(A1_REPORT_DIR)/eco_report.txt; exit $$status

# Each driver of a tapped or reused net: its room for added wire from its own slow-corner table, less the
# net's extraction in the derivative, at 1.5 times the router's estimate, against the wire the change
# added (scripts/tap_bounds.py). Lane 1's old class bits are driven by their spares after the change.
A1_TAPS = _02499_ sg13g2_o21ai_1 Y _02366_ sg13g2_nor2_1 Y _02651_ sg13g2_o21ai_1 Y _02630_ sg13g2_nor2_1 Y \
  _02571_ sg13g2_a21o_1 X _02573_ sg13g2_nand2_1 Y _02658_ sg13g2_nand3_1 Y _02660_ sg13g2_nand2_1 Y

A1_TAP_FACTOR ?= 1.5

.PHONY: a1-tap-bounds
a1-tap-bounds: $(A1_ECO_DIR)/final.def
	python3 scripts/tap_bounds.py --liberty $(firstword $(call handoff_libs,slow_1p08V_125C)) \
	  --spef $(SIGNOFF_OUT)/occ_compact/parasitics/slow_1p08V_125C.spef --before $(COMPACT_CLOSING_DIR)/final.def \
	  --after $< --factor $(A1_TAP_FACTOR) \
	  $(foreach tap,$(shell seq 1 3 $(words $(A1_TAPS))),--tap $(wordlist $(tap),$(shell expr $(tap) + 2),$(A1_TAPS)))

# At ten times the router's estimate per micron every tap must be refused.
.PHONY: a1-tap-bounds-selftest
a1-tap-bounds-selftest: $(A1_ECO_DIR)/final.def
	@if $(MAKE) --no-print-directory a1-tap-bounds A1_TAP_FACTOR=15 > $(A1_ECO_DIR)/tap_bounds_selftest.log 2>&1; then \
	  echo "a1-tap-bounds-selftest: the taps passed at 15 times the estimate"; exit 1; fi
	@grep '^tap bounds:' $(A1_ECO_DIR)/tap_bounds_selftest.log
	@grep -q '^tap bounds: 8 taps, [1-8] over their bound' $(A1_ECO_DIR)/tap_bounds_selftest.log \
	  || { tail -5 $(A1_ECO_DIR)/tap_bounds_selftest.log; exit 1; }
	@echo "a1-tap-bounds-selftest: the taps were refused at 15 times the estimate"

# The change's window of the layout with the touched nets highlighted (flow/picture_change.tcl).
A1_PICTURE_AREA ?= 1095 560 1375 670

.PHONY: a1-picture
a1-picture: $(A1_ECO_DIR)/final.def flow/picture_change.tcl
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< IMAGE=$(abspath $(A1_ECO_DIR))/change.png AREA="$(A1_PICTURE_AREA)" \
	  NETS="$$(sed -n 's/^ECO nets touched: [0-9]* (\(.*\))$$/\1/p' $(A1_ECO_DIR)/eco.log | tr -d ',')" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/picture_change.tcl > $(A1_ECO_DIR)/picture_change.log 2>&1 \
	  || { tail -20 $(A1_ECO_DIR)/picture_change.log; exit 1; }

# The revision's sign-off: the derivative's routed layout and the patched RTL's netlist, the ECO stage
# with its layer comparison and report, hand-off views and reports, the whole sign-off run and the
# project's own checks, the spare census with the used spares among them.
A1_SIGNOFF_CONFIG ?= signoff/occ_compact_a1.toml
A1_CHECKS = check-floorplan-routed scan-shift xprop hold-share scan-transition clock-report-final model-check \
  spare-census layer-compare layer-compare-selftest a1-tap-bounds a1-tap-bounds-selftest

.PHONY: signoff-a1
signoff-a1: FORCE
	@status=0; \
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) final closing || exit 1; \
	$(MAKE) --no-print-directory $(A1_VARIABLES) synth || exit 1; \
	$(MAKE) --no-print-directory metal-eco || exit 1; \
	$(MAKE) --no-print-directory $(A1_VARIABLES) handoff reports || exit 1; \
	$(SIGNOFF) run $(A1_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(A1_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory a1-eco-report || status=1; \
	for check in $(A1_CHECKS); do \
	  $(MAKE) --no-print-directory $(A1_VARIABLES) $$check || status=1; \
	done; \
	exit $$status

# CHECKSUMS
# Each level's final DEF (the five revisions, the UHD level and its stepping B0), and its GDS with the
# date stamps of the library and cell headers left out, so that a rebuild can be compared with a release.
REVISION_DIRS = $(BUILD_DIR) $(ECO_DIR) $(GRADE_DIR) $(COMPACT_CLOSING_DIR) $(A1_ECO_DIR) $(UHD_CLOSING_DIR) $(B0_ECO_DIR)
GDS_CHECKSUM = python3 scripts/gds_checksum.py

.PHONY: checksums gds-checksum-selftest
checksums:
	@for dir in $(REVISION_DIRS); do md5sum $$dir/final.def || exit 1; done
	@$(GDS_CHECKSUM) $(REVISION_DIRS:%=%/final.gds)

# A copy of the base's GDS with other date stamps must give the same sum, one with a byte of a shape
# changed another, and one cut short must fail.
gds-checksum-selftest:
	@mkdir -p $(CHECKS_DIR)/gds_checksum
	@python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); \
	  stamp = data.find(bytes([0, 28, 0x01, 0x02])) + 4; data[stamp:stamp + 24] = bytes(range(24)); \
	  open(sys.argv[2], "wb").write(data); offset = 0; \
	  exec("while data[offset + 2:offset + 4] != bytes([0x10, 0x03]): offset += data[offset] * 256 + data[offset + 1]"); \
	  data[offset + 7] ^= 1; open(sys.argv[3], "wb").write(data); \
	  open(sys.argv[4], "wb").write(data[:len(data) // 2])' $(BUILD_DIR)/final.gds \
	  $(CHECKS_DIR)/gds_checksum/restamped.gds $(CHECKS_DIR)/gds_checksum/changed.gds $(CHECKS_DIR)/gds_checksum/cut.gds
	@$(GDS_CHECKSUM) $(BUILD_DIR)/final.gds $(CHECKS_DIR)/gds_checksum/restamped.gds $(CHECKS_DIR)/gds_checksum/changed.gds \
	  > $(CHECKS_DIR)/gds_checksum/sums.txt; cat $(CHECKS_DIR)/gds_checksum/sums.txt
	@test $$(awk '{ print $$1 }' $(CHECKS_DIR)/gds_checksum/sums.txt | sort -u | wc -l) -eq 2 \
	  && [ "$$(sed -n 1p $(CHECKS_DIR)/gds_checksum/sums.txt | cut -d' ' -f1)" = "$$(sed -n 2p $(CHECKS_DIR)/gds_checksum/sums.txt | cut -d' ' -f1)" ] \
	  || { echo "gds-checksum-selftest: the restamped copy differs or the changed one does not"; exit 1; }
	@if $(GDS_CHECKSUM) $(CHECKS_DIR)/gds_checksum/cut.gds; then echo "gds-checksum-selftest: the cut copy passed"; exit 1; fi
	@echo "gds-checksum-selftest: the restamped copy kept its sum, the changed one did not, and the cut one was refused"

# CONTINUOUS INTEGRATION
# Each step stops the run on failure, so reaching the last line means that all passed. The grade's
# macro places are compared with the base's placed layout, which is the only one built here.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS = model-test function fabric-pulse grade-function formal-handshake place equiv-layout equiv-selftest early check-floorplan check-floorplan-selftest \
  grade-place grade-equiv-layout grade-check-floorplan grade-check-floorplan-macro-selftest \
  compact-place compact-equiv-layout compact-check-floorplan check-floorplan-level-selftest compact-check-floorplan-pin-selftest \
  compact-spare-census-placed a1-function a1-bench-released \
  uhd-function uhd-formal-fetch uhd-place uhd-equiv-layout uhd-early uhd-check-floorplan uhd-check-floorplan-outline-selftest \
  uhd-check-floorplan-config-selftest uhd-formal-idle b0-bench-released uhd-b0-level-equiv b0-function

ci:
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory GRADE_REFERENCE_DEF=$(BUILD_DIR)/place.def $$step \
	    || { echo "ci: $$step failed"; echo "0 passed, 1 failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf $(BUILD_DIR)

.PHONY: FORCE
FORCE:
