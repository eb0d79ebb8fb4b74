# LAYER COMPARISON
# A revision's GDS against a reference GDS, layer by layer (scripts/layer_compare.py). Every layer that
# differs is listed, and one outside LAYER_ALLOWED fails the comparison.
LAYER_REFERENCE_GDS ?= build/occ_compact/closing/final.gds
LAYER_GDS ?=
LAYER_ALLOWED ?= Metal1 Via1 Metal2 Via2 Metal3
LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
LAYER_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYER_COMPARE = $(LAYER_PYTHON) scripts/layer_compare.py --layers $(LAYER_PROPERTIES)

.PHONY: layer-compare layer-compare-selftest
layer-compare:
	@test -n "$(LAYER_GDS)" || { echo "layer-compare: LAYER_GDS is not set"; exit 1; }
	@test "$(abspath $(LAYER_GDS))" != "$(abspath $(LAYER_REFERENCE_GDS))" \
	  || { echo "layer-compare: LAYER_GDS is the reference itself"; exit 1; }
	$(LAYER_COMPARE) $(LAYER_REFERENCE_GDS) $(LAYER_GDS) --allowed $(LAYER_ALLOWED) --report $(dir $(LAYER_GDS))layer_compare.txt

# Copies of the reference with one standard cell moved by a site, one Metal4 shape moved and one Metal2
# shape moved, and the reference cut short. The reference must pass against itself and the Metal2 copy
# under the default list, the moved cell must fail on the base layers, the Metal4 copy on Metal4 alone,
# and the cut copy and a missing file with an error (exit 2, where a difference gives 1).
LAYER_SELFTEST_DIR ?= $(dir $(LAYER_REFERENCE_GDS))layer_compare_selftest
LAYER_SELFTEST_CELL ?= sg13g2_nand2_1
LAYER_SELFTEST_SITE ?= 0.48

define LAYER_BREAK_SCRIPT
import os
import sys

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["GDS"])
top = layout.top_cell()
step = round(float(os.environ["STEP"]) / layout.dbu)
if os.environ["BREAK"] == "cell":
    chosen = None
    for inst in top.each_inst():
        if inst.cell.name == os.environ["CELL"] and not inst.is_regular_array():
            place = (inst.trans.disp.y, inst.trans.disp.x)
            if chosen is None or place < chosen[0]:
                chosen = (place, inst)
    if chosen is None:
        sys.exit(f"no instance of {os.environ['CELL']} in {top.name}")
    place, inst = chosen
    inst.transform(db.Trans(step, 0))
    print(f"Moved the {os.environ['CELL']} at ({place[1] * layout.dbu:.3f}, {place[0] * layout.dbu:.3f}) um by {step * layout.dbu:.3f} um")
else:
    number, datatype = (int(part) for part in os.environ["LAYER"].split("/"))
    index = layout.find_layer(number, datatype)
    shapes = [] if index is None else sorted(top.shapes(index).each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
    if not shapes:
        sys.exit(f"no shape on {os.environ['LAYER']} in {top.name}")
    box = shapes[0].bbox()
    shapes[0].transform(db.Trans(0, step))
    print(f"Moved the {os.environ['LAYER']} shape at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um by {step * layout.dbu:.3f} um")
layout.write(os.environ["OUT"])
endef

# $(1) copy, $(2) expected exit code; the output goes to the copy's name with .log.
define LAYER_SELFTEST_RUN
$(LAYER_COMPARE) $(LAYER_REFERENCE_GDS) $(1) --allowed $(LAYER_ALLOWED) > $(basename $(1)).log 2>&1; status=$$?; \
  tail -1 $(basename $(1)).log; \
  test $$status -eq $(2) || { echo "layer-compare-selftest: $(notdir $(1)) gave exit $$status, where $(2) was expected"; exit 1; }
endef

layer-compare-selftest: export LAYER_BREAK_SCRIPT_TEXT = $(LAYER_BREAK_SCRIPT)
layer-compare-selftest:
	@rm -rf $(LAYER_SELFTEST_DIR)
	@mkdir -p $(LAYER_SELFTEST_DIR)
	@printf '%s\n' "$$LAYER_BREAK_SCRIPT_TEXT" > $(LAYER_SELFTEST_DIR)/break.py
	@GDS=$(LAYER_REFERENCE_GDS) BREAK=cell CELL=$(LAYER_SELFTEST_CELL) STEP=$(LAYER_SELFTEST_SITE) OUT=$(LAYER_SELFTEST_DIR)/moved_cell.gds \
	  $(LAYER_PYTHON) $(LAYER_SELFTEST_DIR)/break.py
	@GDS=$(LAYER_REFERENCE_GDS) BREAK=shape LAYER=50/0 STEP=1 OUT=$(LAYER_SELFTEST_DIR)/metal4.gds $(LAYER_PYTHON) $(LAYER_SELFTEST_DIR)/break.py
	@GDS=$(LAYER_REFERENCE_GDS) BREAK=shape LAYER=10/0 STEP=1 OUT=$(LAYER_SELFTEST_DIR)/metal2.gds $(LAYER_PYTHON) $(LAYER_SELFTEST_DIR)/break.py
	@head -c 3000000 $(LAYER_REFERENCE_GDS) > $(LAYER_SELFTEST_DIR)/cut.gds
	@cp $(LAYER_REFERENCE_GDS) $(LAYER_SELFTEST_DIR)/reference.gds
	@$(call LAYER_SELFTEST_RUN,$(LAYER_SELFTEST_DIR)/reference.gds,0)
	@grep -q '^layer compare: PASS 0 layers differ' $(LAYER_SELFTEST_DIR)/reference.log \
	  || { echo "layer-compare-selftest: the reference differs from itself"; exit 1; }
	@$(call LAYER_SELFTEST_RUN,$(LAYER_SELFTEST_DIR)/moved_cell.gds,1)
	@for layer in Activ.drawing GatPoly.drawing Cont.drawing; do \
	  grep -q "^layer compare: FAIL .*$$layer" $(LAYER_SELFTEST_DIR)/moved_cell.log \
	    || { echo "layer-compare-selftest: the moved cell did not fail on $$layer"; exit 1; }; \
	done
	@$(call LAYER_SELFTEST_RUN,$(LAYER_SELFTEST_DIR)/metal4.gds,1)
	@grep -q '^layer compare: FAIL 1 layer differs outside the allowed list: Metal4.drawing ' $(LAYER_SELFTEST_DIR)/metal4.log \
	  || { echo "layer-compare-selftest: the moved Metal4 shape failed for another reason"; exit 1; }
	@$(call LAYER_SELFTEST_RUN,$(LAYER_SELFTEST_DIR)/metal2.gds,0)
	@grep -q '^layer compare: PASS 1 layer differs, allowed: Metal2.drawing ' $(LAYER_SELFTEST_DIR)/metal2.log \
	  || { echo "layer-compare-selftest: the moved Metal2 shape was not listed as an allowed difference"; exit 1; }
	@$(call LAYER_SELFTEST_RUN,$(LAYER_SELFTEST_DIR)/cut.gds,2)
	@$(call LAYER_SELFTEST_RUN,$(LAYER_SELFTEST_DIR)/missing.gds,2)
	@echo "layer-compare-selftest: the reference and the Metal2 change passed, the moved cell, the Metal4 change, the cut copy and the missing file were refused"
