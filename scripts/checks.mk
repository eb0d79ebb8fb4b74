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
KIT_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

.PHONY: scan-shift scan-shift-selftest xprop xprop-selftest hold-share hold-share-selftest

# SCAN SHIFT
scan-shift:
	scripts/gate_sim.sh scan-shift $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift

# A copy of the netlist with one chain cut in its middle must be refused twice: by the trace, and by
# the simulation with the intact chains' lengths, where only the cut chain may miss.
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
	@echo "scan-shift-selftest: the broken chain was refused by the trace and by the simulation"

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
