# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# SYNTHESIS
BUILD_DIR ?= build/occ
SYNTH_NETLIST ?= $(BUILD_DIR)/synth.v
SYNTH_REPORTS ?= $(BUILD_DIR)/synth_reports
SYNTH_STAGES ?= $(BUILD_DIR)/synth_stages
SYNTH_SDC ?= constraints/occ_func.sdc
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/occ_pkg.sv $(filter-out rtl/occ_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# The netlist is rebuilt when the content of its inputs changes, not their dates.
SYNTH_INPUTS = $(RTL_FILES) $(filter-out constraints/occ_eco_% constraints/occ_135_% constraints/occ_compact_%,$(wildcard constraints/*.sdc)) \
               tools/synth.tcl tools/tools.mk $(SYNTH_EXTRA_INPUTS)
# A variant names its own constraints (SYNTH_SDC, SYNTH_EXTRA_INPUTS) and effort; the base leaves the
# effort to the script's default. A variant whose RTL make writes names that step in SYNTH_PREREQUISITES.
SYNTH_EFFORT ?=

$(BUILD_DIR)/synth.md5: $(SYNTH_PREREQUISITES) FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; md5sum $(SYNTH_INPUTS) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.md5
	@rm -rf $(SYNTH_STAGES)
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_REPORTS) SYNTH_STAGES=$(SYNTH_STAGES) \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) TMPDIR=/tmp $(SYNTH) tools/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 \
	    || { tail -40 $(BUILD_DIR)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(BUILD_DIR)/synth.log || true
	@cat $(SYNTH_REPORTS)/counts.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# Any exit code but 0 fails, also 2 (no answer).
PLACED_NETLIST ?= $(BUILD_DIR)/place.v
EQUIV_DIR ?= $(BUILD_DIR)/eqcheck
PROVE = tclsh tools/eqcheck/prove.tcl -synth $(SYNTH) -equiv $(EQUIV) -stages $(SYNTH_STAGES) \
        -sources "$(RTL_FILES)" -libs "$(SLOW_LIBERTY)"

.PHONY: equiv equiv-layout equiv-selftest
equiv: $(SYNTH_NETLIST)
	$(PROVE) -job synth -netlist $(SYNTH_NETLIST) -folder $(EQUIV_DIR)/synth

equiv-layout: $(SYNTH_NETLIST) $(PLACED_NETLIST)
	$(PROVE) -job layout -netlist $(PLACED_NETLIST) -folder $(EQUIV_DIR)/layout

# A copy of the netlist with one gate changed must fail with exit code 1.
equiv-selftest: $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	@$(PROVE) -job synth -netlist $(SYNTH_NETLIST) -folder $(EQUIV_DIR)/selftest -damage 1 > $(EQUIV_DIR)/selftest.log 2>&1; \
	status=$$?; tail -1 $(EQUIV_DIR)/selftest.log; \
	if [ $$status -eq 1 ] && grep -q 'NOT-EQUIVALENT' $(EQUIV_DIR)/selftest.log; then \
	    echo "equiv-selftest: the damaged netlist was refused"; \
	else echo "equiv-selftest: exit $$status, where 1 was expected"; exit 1; fi

.PHONY: FORCE
FORCE:

# PLACE AND ROUTE
# The stock flow's Makefile runs the layout stages, with the router in place of OpenROAD and the
# synthesized netlist in place of its own synthesis.
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(BUILD_DIR)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/occ/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/occ/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/occ/base
PNR_EXE = $(or $(shell command -v $(PNR)),$(error $(PNR) is not on the PATH))
FLOW_CONFIG ?= flow/config.mk
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
       WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(PNR_EXE) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) TMPDIR=/tmp
PNR_RUN = $(PNR_EXE) -no_init -threads 8 -exit

# SETTINGS KEPT IN THE DATABASE
export POST_SYNTH_TCL = $(abspath tools/router_settings.tcl)

# CLOCK TREE
# These arguments replace the flow's own, so the cluster size and buffer distance are taken from
# the flow's configuration (a variant's own setting first, then flow/config.mk). The tree builder would
# spend skew on timing unless bounded. It builds the register
# tree alone, since flow/pre_cts.tcl takes the SRAM clock pins off the tree.
FLOW_SETTING = $(shell sed -n 's/^export $(1) = *//p' $(FLOW_CONFIG) flow/config.mk | head -1)
CTS_MAX_SKEW ?= $(or $(call FLOW_SETTING,CTS_MAX_SKEW),0.15)
export CTS_ARGS := -sink_clustering_size $(call FLOW_SETTING,CTS_CLUSTER_SIZE) \
                   -distance_between_buffers $(call FLOW_SETTING,CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW)

# UNIT SYNTHESIS
# A unit of a level synthesized alone with the level's script and a constraint file of its own, for a
# functional ECO that takes the unit's cells from it (UNIT_TOP, UNIT_SOURCES, UNIT_SDC, UNIT_DIR).
UNIT_DIR ?= $(BUILD_DIR)/unit
UNIT_INPUTS = $(UNIT_SOURCES) $(UNIT_SDC) tools/synth.tcl tools/tools.mk

$(UNIT_DIR)/unit.md5: FORCE
	$(call STAMP,$(UNIT_INPUTS))

$(UNIT_DIR)/unit.v: $(UNIT_DIR)/unit.md5
	@rm -rf $(UNIT_DIR)/stages
	SYNTH_TOP=$(UNIT_TOP) SYNTH_SOURCES="$(UNIT_SOURCES)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(UNIT_DIR)/reports \
	SYNTH_STAGES=$(UNIT_DIR)/stages SYNTH_SDC=$(UNIT_SDC) TMPDIR=/tmp $(SYNTH) tools/synth.tcl > $(UNIT_DIR)/synth.log 2>&1 \
	    || { tail -40 $(UNIT_DIR)/synth.log; exit 1; }
	@cat $(UNIT_DIR)/reports/counts.txt
