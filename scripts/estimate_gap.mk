# ESTIMATE AGAINST EXTRACTION
# The router's wire estimate of a routed layout against the sign-off's extraction of the same layout, per
# layer and on the nets with the worst extracted slews (scripts/estimate_gap.tcl and .py). The router
# gives its estimates and slews on its own database; the extraction is made again with the sign-off's
# engine and rules on the layout that the sign-off exported, so that each segment keeps its layer. By
# default it compares the derivative's routed layout before the closing ECO with that layout's own
# sign-off parasitics (run 25).
GAP_DB ?= $(COMPACT_DIR)/final.odb
GAP_SIGNOFF ?= $(SIGNOFF_OUT)/occ_compact_before_closing
GAP_SDC ?= constraints/occ_compact_func.sdc
GAP_SET_RC ?= $(call FLOW_VALUE,PLATFORM_DIR)/setRC.tcl
GAP_RULES ?= $(call FLOW_VALUE,RCX_RULES)
GAP_DIR ?= build/r3/compact
GAP_WORST ?= 6
GAP_NETS ?=
GAP_SEGMENT_NETS ?= _11594_

.PHONY: estimate-gap
estimate-gap:
	@mkdir -p $(GAP_DIR)
	@env PART=estimate DB=$(GAP_DB) LIB_FILES="$(call handoff_libs,slow_1p08V_125C)" SDC=$(GAP_SDC) \
	  SET_RC_TCL="$(GAP_SET_RC)" SPEF=$(GAP_SIGNOFF)/parasitics/slow_1p08V_125C.spef OUT=$(GAP_DIR) \
	  $(PNR_RUN) scripts/estimate_gap.tcl > $(GAP_DIR)/estimate.log 2>&1 || { tail -5 $(GAP_DIR)/estimate.log; exit 1; }
	@env PART=extraction LAYOUT=$(GAP_SIGNOFF)/layout/final.odb RULES=$(GAP_RULES) OUT=$(GAP_DIR) SEGMENT_NETS="$(GAP_SEGMENT_NETS)" \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/estimate_gap.tcl > $(GAP_DIR)/extraction.log 2>&1 \
	  || { tail -5 $(GAP_DIR)/extraction.log; exit 1; }
	python3 scripts/estimate_gap.py $(GAP_DIR) $(GAP_SIGNOFF)/parasitics/slow_1p08V_125C.spef "$(GAP_SET_RC)" $(GAP_RULES) \
	  --worst $(GAP_WORST) --nets "$(GAP_NETS)" > $(GAP_DIR)/estimate_gap.txt || { cat $(GAP_DIR)/estimate_gap.txt; exit 1; }
	@sed -n '/^PER NET/,/^  total/p' $(GAP_DIR)/estimate_gap.txt
