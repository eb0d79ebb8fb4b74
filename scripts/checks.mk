# GATE-LEVEL AND LAYOUT CHECKS
# The netlists and DEF are taken as they stand and never rebuilt from here, so that a check judges
# exactly the file that it names.
CHECKS_DIR ?= $(BUILD_DIR)/checks
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/final.v) $(BUILD_DIR)/place.v)
XPROP_NETLISTS ?= $(SYNTH_NETLIST) $(SCAN_NETLIST)
HOLD_DEF ?= $(BUILD_DIR)/final.def
HOLD_LOGS ?= $(wildcard $(addprefix $(BUILD_DIR)/,cts.log grt.log route.log final.log))
HOLD_LEFS ?= $(LAYOUT_LEFS)
HOLD_SHARE_LIMIT ?= 8
# The gate-level simulations take the kit's models of the macros that SRAMS names, the 512-deep ones
# unless set, and the four-state run takes a level's own register reset values in XPROP_PLUSARGS.
export SRAMS
export XPROP_PLUSARGS
KIT_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

.PHONY: scan-shift scan-shift-selftest xprop xprop-selftest hold-share hold-share-selftest scan-transition \
        scan-transition-selftest

# SCAN SHIFT
scan-shift:
	scripts/gate_sim.sh scan-shift $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift

# A copy of the netlist with one chain cut in its middle must be refused twice: by the trace, and by
# the simulation with the intact chains' lengths, where only the cut chain may miss. A copy with an
# inverter ahead of one scan input must be refused by the trace.
scan-shift-selftest:
	@mkdir -p $(CHECKS_DIR)/scan_selftest
	python3 scripts/netlist_mutant.py break-link $(SCAN_NETLIST) $(CHECKS_DIR)/scan_selftest/broken.v \
	  --chain 2 --models $(KIT_MODELS)
	@if scripts/gate_sim.sh scan-shift $(SCAN_NETLIST) $(CHECKS_DIR)/scan_selftest/intact \
	  > $(CHECKS_DIR)/scan_selftest/intact.log 2>&1; then echo "intact netlist passed"; \
	  else tail -5 $(CHECKS_DIR)/scan_selftest/intact.log; echo "scan-shift-selftest: the intact netlist failed"; exit 1; fi
	@if scripts/gate_sim.sh scan-shift $(CHECKS_DIR)/scan_selftest/broken.v $(CHECKS_DIR)/scan_selftest/traced \
	  > $(CHECKS_DIR)/scan_selftest/traced.log 2>&1; then \
	  echo "scan-shift-selftest: the broken chain passed the trace"; exit 1; fi
	@grep -q 'chain 2: link broken' $(CHECKS_DIR)/scan_selftest/traced.log \
	  || { tail -5 $(CHECKS_DIR)/scan_selftest/traced.log; echo "scan-shift-selftest: the trace failed for another reason"; exit 1; }
	@grep 'chain 2: link broken' $(CHECKS_DIR)/scan_selftest/traced.log
	@if scripts/gate_sim.sh scan-shift $(CHECKS_DIR)/scan_selftest/broken.v $(CHECKS_DIR)/scan_selftest/simulated \
	  $(CHECKS_DIR)/scan_selftest/intact/chains.txt > $(CHECKS_DIR)/scan_selftest/simulated.log 2>&1; then \
	  echo "scan-shift-selftest: the broken chain passed the simulation"; exit 1; fi
	@grep 'bits wrong' $(CHECKS_DIR)/scan_selftest/simulated/scan_shift_tb.log
	@grep -q 'chain 2 (.*bits wrong' $(CHECKS_DIR)/scan_selftest/simulated/scan_shift_tb.log \
	  && [ $$(grep -c 'bits wrong' $(CHECKS_DIR)/scan_selftest/simulated/scan_shift_tb.log) -eq 1 ] \
	  || { echo "scan-shift-selftest: the simulation did not fail on chain 2 alone"; exit 1; }
	python3 scripts/netlist_mutant.py invert-link $(SCAN_NETLIST) $(CHECKS_DIR)/scan_selftest/inverted.v \
	  --chain 2 --models $(KIT_MODELS)
	@if scripts/gate_sim.sh scan-shift $(CHECKS_DIR)/scan_selftest/inverted.v $(CHECKS_DIR)/scan_selftest/inverted \
	  > $(CHECKS_DIR)/scan_selftest/inverted.log 2>&1; then echo "scan-shift-selftest: the inverted link passed"; exit 1; fi
	@grep 'chain 2: .* inverted$$' $(CHECKS_DIR)/scan_selftest/inverted.log \
	  || { tail -5 $(CHECKS_DIR)/scan_selftest/inverted.log; echo "scan-shift-selftest: the inverted link failed for another reason"; exit 1; }
	@echo "scan-shift-selftest: the broken chain was refused by the trace and by the simulation, and the inverted link by the trace"

# FOUR-STATE SIMULATION
xprop:
	@status=0; \
	for netlist in $(XPROP_NETLISTS); do \
	  scripts/gate_sim.sh xprop $$netlist $(CHECKS_DIR)/xprop/$$(basename $$netlist .v) || status=1; \
	done; \
	exit $$status

# A copy of the synthesized netlist whose occ_valid flop never sees a reset must fail.
xprop-selftest:
	@mkdir -p $(CHECKS_DIR)/xprop_selftest
	python3 scripts/netlist_mutant.py untie-reset $(SYNTH_NETLIST) $(CHECKS_DIR)/xprop_selftest/untied.v \
	  --port occ_valid --models $(KIT_MODELS)
	@if scripts/gate_sim.sh xprop $(CHECKS_DIR)/xprop_selftest/untied.v $(CHECKS_DIR)/xprop_selftest \
	  > $(CHECKS_DIR)/xprop_selftest/run.log 2>&1; then \
	  echo "xprop-selftest: the untied reset passed"; exit 1; fi
	@grep '^xprop: [0-9]' $(CHECKS_DIR)/xprop_selftest/xprop_tb.log
	@grep -q 'occ_valid is .*X' $(CHECKS_DIR)/xprop_selftest/run.log \
	  || { tail -5 $(CHECKS_DIR)/xprop_selftest/run.log; echo "xprop-selftest: it failed for another reason"; exit 1; }
	@echo "xprop-selftest: the untied reset was refused"

# HOLD BUFFER SHARE
HOLD_SHARE = python3 scripts/hold_share.py $(HOLD_DEF) --lefs $(HOLD_LEFS) --logs $(HOLD_LOGS)

hold-share:
	$(HOLD_SHARE) --limit $(HOLD_SHARE_LIMIT)

hold-share-selftest:
	@mkdir -p $(CHECKS_DIR)
	@if $(HOLD_SHARE) --limit 0.01 > $(CHECKS_DIR)/hold_selftest.log 2>&1; then \
	  echo "hold-share-selftest: a limit of 0.01% passed"; exit 1; fi
	@tail -1 $(CHECKS_DIR)/hold_selftest.log
	@grep -q '^hold share: FAIL [0-9.]*% (limit 0.01%)' $(CHECKS_DIR)/hold_selftest.log \
	  || { echo "hold-share-selftest: it failed for another reason"; exit 1; }
	@echo "hold-share-selftest: a limit of 0.01% was refused"

# SCAN ENABLE AND TEST MODE TRANSITION
# Every mode holds scan_en and test_mode constant, so no timing check sees the transition on their trees.
# The check frees both ports and holds every pin of both trees to the limit at each corner, on the
# sign-off's layout and parasitics. The router cannot read the sign-off's database, so its DEF is read.
SCAN_TRANSITION_LIMIT ?= 1.2
SCAN_TRANSITION_LAYOUT ?= $(SIGNOFF_OUT)/occ/layout/final.def
SCAN_TRANSITION_SPEF_DIR ?= $(SIGNOFF_OUT)/occ/parasitics
SCAN_TRANSITION_SDC ?= constraints/occ_func.sdc
SCAN_TRANSITION_DIR ?= $(CHECKS_DIR)/scan_transition
SCAN_TRANSITION_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SCAN_TRANSITION_SELFTEST = $(SCAN_TRANSITION_DIR)/selftest

# Runs one corner, with $(1) the corner, $(2) its SPEF and $(3) the output folder. The LEF files come
# from the recipe's lefs, so that the flow is asked for them once.
SCAN_TRANSITION_RUN = env CORNER=$(1) SPEF_FILE=$(2) LIB_FILES="$(call handoff_libs,$(1))" REPORT_DIR=$(3) \
  $(if $(filter %.odb,$(SCAN_TRANSITION_LAYOUT)),FINAL_DB,DEF_FILE)=$(SCAN_TRANSITION_LAYOUT) LEF_FILES="$$lefs" \
  SDC_FILE=$(SCAN_TRANSITION_SDC) MAX_TRANSITION=$(SCAN_TRANSITION_LIMIT) \
  $(PNR_RUN) scripts/scan_transition.tcl > $(3)/$(1).log 2>&1

scan-transition:
	@mkdir -p $(SCAN_TRANSITION_DIR)
	@lefs="$(LAYOUT_LEFS)"; status=0; \
	$(foreach corner,$(SCAN_TRANSITION_CORNERS),\
	$(call SCAN_TRANSITION_RUN,$(corner),$(SCAN_TRANSITION_SPEF_DIR)/$(corner).spef,$(SCAN_TRANSITION_DIR)) || status=1; \
	grep '^PASS\|^FAIL' $(SCAN_TRANSITION_DIR)/$(corner).log || { tail -5 $(SCAN_TRANSITION_DIR)/$(corner).log; status=1; };) \
	if [ $$status -ne 0 ]; then echo "scan-transition: FAIL at $(SCAN_TRANSITION_LIMIT) ns"; exit 1; fi
	@echo "scan-transition: both trees meet $(SCAN_TRANSITION_LIMIT) ns at every corner"

# A copy of the slow SPEF in which every net of the scan_en tree carries ten times its capacitance must
# fail on that tree's limit alone. The run on the intact SPEF must pass, and its report lists the nets.
scan-transition-selftest:
	@mkdir -p $(SCAN_TRANSITION_SELFTEST)/intact $(SCAN_TRANSITION_SELFTEST)/heavy
	@lefs="$(LAYOUT_LEFS)"; \
	if ! $(call SCAN_TRANSITION_RUN,slow_1p08V_125C,$(SCAN_TRANSITION_SPEF_DIR)/slow_1p08V_125C.spef,$(SCAN_TRANSITION_SELFTEST)/intact); then \
	  tail -5 $(SCAN_TRANSITION_SELFTEST)/intact/slow_1p08V_125C.log; echo "scan-transition-selftest: the intact SPEF failed"; exit 1; fi; \
	echo "intact SPEF passed"
	@awk 'FNR == NR { if (listed) tree[$$1] = 1; if ($$1 == "net") listed = 1; next } \
	  /^\*NAME_MAP/ { mapping = 1 } /^\*(PORTS|D_NET)/ { mapping = 0 } \
	  mapping && NF == 2 { name = $$2; gsub(/\\/, "", name); if (name in tree) scaled[$$1] = 1 } \
	  $$1 == "*D_NET" { inside = ($$2 in scaled) || ($$2 in tree); if (inside) { $$3 *= 10; nets++ } } \
	  inside && /^\*CAP/ { caps = 1 } /^\*(RES|END)/ { caps = 0 } \
	  inside && caps && $$1 ~ /^[0-9]+$$/ { $$NF *= 10 } \
	  { print } \
	  END { print "heavy.spef: " nets + 0 " nets of the scan_en tree at ten times their capacitance" > "/dev/stderr"; exit !nets }' \
	  $(SCAN_TRANSITION_SELFTEST)/intact/slow_1p08V_125C_scan_en.rpt $(SCAN_TRANSITION_SPEF_DIR)/slow_1p08V_125C.spef \
	  > $(SCAN_TRANSITION_SELFTEST)/heavy.spef
	@lefs="$(LAYOUT_LEFS)"; \
	if $(call SCAN_TRANSITION_RUN,slow_1p08V_125C,$(SCAN_TRANSITION_SELFTEST)/heavy.spef,$(SCAN_TRANSITION_SELFTEST)/heavy); then \
	  echo "scan-transition-selftest: the heavy scan_en tree passed"; exit 1; fi
	@grep '^PASS\|^FAIL' $(SCAN_TRANSITION_SELFTEST)/heavy/slow_1p08V_125C.log
	@grep -q '^FAIL scan_en at slow_1p08V_125C: .* loads, worst transition .* ns, over the limit$$' \
	  $(SCAN_TRANSITION_SELFTEST)/heavy/slow_1p08V_125C.log \
	  && grep -q '^PASS test_mode at slow_1p08V_125C: ' $(SCAN_TRANSITION_SELFTEST)/heavy/slow_1p08V_125C.log \
	  || { tail -5 $(SCAN_TRANSITION_SELFTEST)/heavy/slow_1p08V_125C.log; echo "scan-transition-selftest: it failed for another reason"; exit 1; }
	@echo "scan-transition-selftest: the heavy scan_en tree was refused"

# CLOCK TREE REPORT
# Latency, levels, tree cells and clock power of the built tree, with the kit's Liberty one corner a
# session: slow and fast for the tree, typical for power. The database is taken as it stands. Set
# CLOCK_REPORT_DB and CLOCK_REPORT_SPEF_DIR (holding CORNER.spef) to report a routed database.
CLOCK_REPORT_DIR ?= $(BUILD_DIR)/clock_report
CLOCK_REPORT_DB ?= $(BUILD_DIR)/cts.odb
CLOCK_REPORT_SPEF_DIR ?=
CLOCK_REPORT_SDC ?= constraints/occ_func.sdc
CLOCK_REPORT_FINAL_SPEF_DIR ?= $(SIGNOFF_OUT)/occ/parasitics
CLOCK_REPORT_CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C
SRAM_CORNER_typ_1p20V_25C = typ_1p20V_25C
# A level with other macros names them in CLOCK_REPORT_SRAMS.
CLOCK_REPORT_SRAMS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
clock_report_libs = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
  $(foreach sram,$(CLOCK_REPORT_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_$(SRAM_CORNER_$(1)).lib)
CLOCK_REPORT = env DB=$(CLOCK_REPORT_DB) CONSTRAINTS_DIR=$(abspath constraints) \
  SET_RC_TCL=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

.PHONY: clock-report clock-report-final clock-report-selftest
clock-report: $(CLOCK_REPORT_CORNERS:%=$(CLOCK_REPORT_DIR)/%.rpt)

# The routed tree, with the sign-off command's parasitics of each corner.
clock-report-final:
	@$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DB=$(LAYOUT_DIR)/final.odb \
	  CLOCK_REPORT_SPEF_DIR=$(CLOCK_REPORT_FINAL_SPEF_DIR) CLOCK_REPORT_DIR=$(LAYOUT_DIR)/clock_report_final

$(CLOCK_REPORT_DIR)/%.rpt: scripts/clock_tree_report.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@$(CLOCK_REPORT) SDC=$(CLOCK_REPORT_SDC) CORNER=$* LIB_FILES="$(call clock_report_libs,$*)" \
	  $(if $(CLOCK_REPORT_SPEF_DIR),SPEF=$(CLOCK_REPORT_SPEF_DIR)/$*.spef) REPORT=$@ \
	  $(PNR_RUN) scripts/clock_tree_report.tcl > $(@D)/$*.log 2>&1 \
	  || { grep '^FAIL' $(@D)/$*.log || tail -20 $(@D)/$*.log; rm -f $@; exit 1; }
	@grep -E '^figure \S+ (clk_registers_(min|mean|max|levels_max)|sram_lead_mean|clock_power_mw)' $@

# Constraints without the bus clock must be refused: its registers are then reached by no clock, and
# their group is empty.
clock-report-selftest: scripts/clock_tree_report.tcl
	@mkdir -p $(CLOCK_REPORT_DIR)/selftest
	@printf 'create_clock -name clk -period 8.695 [get_ports clk]\nset_propagated_clock [all_clocks]\n' \
	  > $(CLOCK_REPORT_DIR)/selftest/clk_only.sdc
	@if $(CLOCK_REPORT) SDC=$(CLOCK_REPORT_DIR)/selftest/clk_only.sdc CORNER=slow_1p08V_125C \
	  LIB_FILES="$(call clock_report_libs,slow_1p08V_125C)" REPORT=$(CLOCK_REPORT_DIR)/selftest/clk_only.rpt \
	  $(PNR_RUN) scripts/clock_tree_report.tcl > $(CLOCK_REPORT_DIR)/selftest/clk_only.log 2>&1; then \
	  echo "clock-report-selftest: constraints without hclk passed"; exit 1; fi
	@grep '^FAIL' $(CLOCK_REPORT_DIR)/selftest/clk_only.log
	@grep -q '^FAIL sinks: [0-9]* register clock pins are reached by no clock' $(CLOCK_REPORT_DIR)/selftest/clk_only.log \
	  && grep -q '^FAIL groups: hclk registers is empty' $(CLOCK_REPORT_DIR)/selftest/clk_only.log \
	  || { echo "clock-report-selftest: it failed for another reason"; exit 1; }
	@echo "clock-report-selftest: constraints without hclk were refused"

# DECAP CAPACITANCE
# The supply capacitance of the decap and fill cells at each corner, from the kit's cell netlists.
DECAP_CELLS ?= sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1

.PHONY: decap-capacitance
decap-capacitance:
	scripts/decap_capacitance.sh $(CHECKS_DIR)/decap_capacitance $(DECAP_CELLS)

# HANDSHAKE PROOF
# Proves the crossing handshake pair and reaches its covers. The mutant task passes only when the
# properties fail on a receiver without its acknowledge term.
FORMAL_DIR ?= $(BUILD_DIR)/formal

.PHONY: formal-handshake
formal-handshake:
	@mkdir -p $(FORMAL_DIR)
	sby -f --prefix $(FORMAL_DIR)/handshake tb/formal/handshake.sby prove cover mutant
