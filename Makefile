BUILD_DIR ?= build/occ

include tools/tools.mk

OPENROAD ?= openroad
FLOW_VALUE = $(shell $(FLOW) print-$(1) | sed 's/^[A-Z_]*: //')
LAYOUT_LEFS = $(call FLOW_VALUE,TECH_LEF) $(call FLOW_VALUE,SC_LEF) $(call FLOW_VALUE,ADDITIONAL_LEFS)

.PHONY: all floorplan place picture check-floorplan check-floorplan-selftest clean ci model-test function early
all: place

# STAGES
# A stage runs again when the content of its inputs changes: each stamp lists the checksums of its
# inputs and is rewritten only when they differ.
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(wildcard constraints/*.sdc) tools/tools.mk flow/config.mk \
                   flow/outline.tcl flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl \
                   flow/scan_swap.tcl flow/pdn.tcl flow/capture.tcl
PLACE_INPUTS = $(BUILD_DIR)/floorplan.md5 flow/scan_stitch.tcl flow/release.tcl flow/report_place.tcl

define STAMP
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
	@grep -h '^Outline:\|^Floorplan:\|^Scan swap:\|^Read registers:' $(FLOW_LOGS)/2_*.log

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

# PICTURE
picture: $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.def flow/picture.tcl
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/picture.log; exit 1; }

# FLOORPLAN CHECK
CHECK_FLOORPLAN = LEF_FILES="$(LAYOUT_LEFS)" CONFIG=flow/config.mk NETLIST=$(SYNTH_NETLIST) \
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

# CHECKS
SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff

model-test:
	python3 -m pytest -q tests/test_model.py

function:
	$(SIGNOFF) run signoff/occ.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

early: $(BUILD_DIR)/place.def
	$(SIGNOFF) run signoff/occ.toml --early $< --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
# Each step stops the run on failure, so reaching the last line means that all passed.
FUNCTION_CHECKS ?= lock,design,bench,mutants
CI_STEPS = model-test function place eqcheck-layout eqcheck-selftest early check-floorplan check-floorplan-selftest

ci:
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; echo "0 passed, 1 failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf $(BUILD_DIR)

.PHONY: FORCE
FORCE:
