# MODEL CHECK
# Each corner's timing model is timed on its own and compared, port by port, with flat timing of the
# routed database and the hand-off SPEF at that corner. The views are taken as they stand and never
# rebuilt from here. A revision at other clock periods sets MODEL_CHECK_PERIODS.
MODEL_CHECK_PERIODS ?= clk 8.695 hclk 20
MODEL_CHECK_DIR ?= $(LAYOUT_DIR)/model_check
MODEL_CHECK_SELFTEST ?= $(HANDOFF_DIR)/model_check_selftest

# $(1) corner, $(2) model, $(3) report without its extension; the log goes beside the report.
define MODEL_CHECK_RUN
rm -f $(3).rpt; \
env CORNER=$(1) MODEL_LIB=$(2) REPORT=$(3).rpt FINAL_DB=$(HANDOFF_DB) SPEF_FILE=$(HANDOFF_SPEF) \
  LIB_FILES="$(call handoff_libs,$(1))" MODEL_SDC="$(HANDOFF_MODEL_SDC)" CLOCK_PERIODS="$(MODEL_CHECK_PERIODS)" \
  $(PNR_RUN) scripts/model_check.tcl > $(3).log 2>&1
endef

.PHONY: model-check model-check-selftest
model-check:
	@mkdir -p $(MODEL_CHECK_DIR)
	@status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),\
	$(call MODEL_CHECK_RUN,$(corner),$(HANDOFF_DIR)/occ_top_$(corner).lib,$(MODEL_CHECK_DIR)/$(corner)) || status=1; \
	grep '^PASS model check $(corner): ' $(MODEL_CHECK_DIR)/$(corner).log || { status=1; \
	  grep '^FAIL' $(MODEL_CHECK_DIR)/$(corner).log | head -20; tail -1 $(MODEL_CHECK_DIR)/$(corner).log; };) \
	exit $$status

# Three copies must be refused, each for its own reason: the slow model given as the fast corner's, whose
# clock-to-output times are far too late there; the typical model with the rising arc of occ_valid 0.2 ns
# faster, on that output alone; and the typical model with the pin irq renamed.
model-check-selftest:
	@mkdir -p $(MODEL_CHECK_SELFTEST)
	@awk '/^    pin\("/ { inside = ($$0 ~ /pin\("occ_valid"\)/) } \
	  inside && /cell_rise\(/ { table = 1 } \
	  table && /"/ { line = ""; rest = $$0; \
	    while (match(rest, /-?[0-9]+\.[0-9]+/)) { line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) - 0.2); \
	      rest = substr(rest, RSTART + RLENGTH) } $$0 = line rest; changed++ } \
	  table && /}/ { table = 0 } { print } \
	  END { print "faster.lib: " changed " table rows of the occ_valid rise arc 0.2 ns faster" > "/dev/stderr"; exit !changed }' \
	  $(HANDOFF_DIR)/occ_top_typ_1p20V_25C.lib > $(MODEL_CHECK_SELFTEST)/faster.lib
	@sed 's/pin("irq")/pin("irq_out")/' $(HANDOFF_DIR)/occ_top_typ_1p20V_25C.lib > $(MODEL_CHECK_SELFTEST)/renamed.lib
	@if $(call MODEL_CHECK_RUN,fast_1p32V_m40C,$(HANDOFF_DIR)/occ_top_slow_1p08V_125C.lib,$(MODEL_CHECK_SELFTEST)/swapped); then \
	  echo "model-check-selftest: the slow model passed as the fast one"; exit 1; fi
	@grep '^FAIL model check fast_1p32V_m40C: occ_valid min clock-to-output' $(MODEL_CHECK_SELFTEST)/swapped.log \
	  || { tail -5 $(MODEL_CHECK_SELFTEST)/swapped.log; echo "model-check-selftest: the swap failed for another reason"; exit 1; }
	@if $(call MODEL_CHECK_RUN,typ_1p20V_25C,$(MODEL_CHECK_SELFTEST)/faster.lib,$(MODEL_CHECK_SELFTEST)/faster); then \
	  echo "model-check-selftest: the faster arc passed"; exit 1; fi
	@grep '^FAIL model check typ_1p20V_25C: ' $(MODEL_CHECK_SELFTEST)/faster.log | grep -v ' checks failed at ' \
	  > $(MODEL_CHECK_SELFTEST)/faster.fail; cat $(MODEL_CHECK_SELFTEST)/faster.fail
	@grep -q '^FAIL model check typ_1p20V_25C: occ_valid max clock-to-output (clk) rise: .* 0\.2[0-9]* ns apart$$' \
	  $(MODEL_CHECK_SELFTEST)/faster.fail && ! grep -v ': occ_valid ' $(MODEL_CHECK_SELFTEST)/faster.fail \
	  || { echo "model-check-selftest: the faster arc failed for another reason"; exit 1; }
	@if $(call MODEL_CHECK_RUN,typ_1p20V_25C,$(MODEL_CHECK_SELFTEST)/renamed.lib,$(MODEL_CHECK_SELFTEST)/renamed); then \
	  echo "model-check-selftest: the renamed pin passed"; exit 1; fi
	@grep '^FAIL model check typ_1p20V_25C: irq is missing in the model' $(MODEL_CHECK_SELFTEST)/renamed.log \
	  || { tail -5 $(MODEL_CHECK_SELFTEST)/renamed.log; echo "model-check-selftest: the renamed pin failed for another reason"; exit 1; }
	@echo "model-check-selftest: the swapped corner, the faster arc and the renamed pin were refused"
