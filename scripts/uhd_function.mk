# UHD DERIVATIVE: FUNCTION
# The level's test cases, its testbench and the sign-off's function checks. All of them run on the
# copies that uhd-rtl makes.
UHD_CASES_DIR = $(UHD_COPY_DIR)/cases
UHD_BENCH_BUILD = $(abspath $(UHD_COPY_DIR))/bench
UHD_BENCH_RUNS ?=

.PHONY: uhd-cases uhd-bench uhd-function

# The patched model writes every case into the copy. A released case, one with an expected output of an
# earlier level, keeps its inputs: its field beats and the seven register values of its configuration
# must come out as committed. Its figures at four lanes differ from the base's, so they travel in the
# first line of NAME.uhd.expected.hex and its configuration file is not copied. A case without such an
# output is the level's own, and its inputs are copied too.
uhd-cases: uhd-rtl
	@rm -rf $(UHD_CASES_DIR)
	python3 $(UHD_COPY_DIR)/model/make_cases.py --out $(UHD_CASES_DIR)
	@for cfg in $(UHD_CASES_DIR)/*.cfg; do \
	  name=$$(basename $$cfg .cfg); \
	  if [ -f tests/cases/$$name.expected.hex ] || [ -f tests/cases/$$name.a1.expected.hex ]; then \
	    [ "$$(sed 1d $(UHD_CASES_DIR)/$$name.fields.hex | md5sum)" = "$$(sed 1d tests/cases/$$name.fields.hex | md5sum)" ] \
	      || { echo "uhd-cases: $$name.fields.hex differs from the released case"; exit 1; }; \
	    [ "$$(sed -n 2,8p $$cfg | md5sum)" = "$$(sed -n 2,8p tests/cases/$$name.cfg | md5sum)" ] \
	      || { echo "uhd-cases: the registers of $$name.cfg differ from the released case"; exit 1; }; \
	  else \
	    cp $$cfg $(UHD_CASES_DIR)/$$name.fields.hex tests/cases/; \
	    echo "uhd-cases: inputs of $$name"; \
	  fi; \
	  cp $(UHD_CASES_DIR)/$$name.uhd.expected.hex tests/cases/; \
	done

# Every run of the level's design file, or those named in UHD_BENCH_RUNS (words of their plusargs). The
# patched run script takes the SRAM models from the design file, so it runs from the copy, with the
# repository as its root.
uhd-bench: uhd-rtl
	BENCH_ROOT=$(CURDIR) DESIGN_JSON=designs/occ_uhd.json TB_BUILD=$(UHD_BENCH_BUILD) \
	  bash $(UHD_COPY_DIR)/tb/run.sh verilator $(UHD_BENCH_RUNS)

uhd-function: uhd-rtl
	$(SIGNOFF) run signoff/occ_uhd.toml --only $(FUNCTION_CHECKS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/function_uhd

# The sign-off's mutant check leaves one mutant of the classifier's hit-word fetch alive (its address
# register loaded on every cycle but the fetch's). This proof shows that the mutant issues the same
# hit-map reads as the level's RTL in every reachable state, and must reject two control changes of
# the same register (a fetch one group late and a read one row off).
.PHONY: uhd-formal-fetch
uhd-formal-fetch: uhd-rtl
	@rm -rf build/occ_uhd/formal_fetch
	bash $(UHD_COPY_DIR)/tb/formal/fetch_prepare.sh $(UHD_COPY_DIR)/rtl build/occ_uhd/formal_fetch
	cd build/occ_uhd/formal_fetch && sby -f fetch.sby prove cover late row
