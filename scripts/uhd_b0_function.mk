# STEPPING B0 OF THE UHD PART: FUNCTION
# The stepping's case counts, its testbench on the patched RTL and on the UHD level's, and the
# sign-off's function checks. All of them run on the copies that b0-rtl makes.
B0_BENCH_BUILD = $(abspath $(B0_COPY_DIR))/bench
B0_CASES_DIR = $(B0_BENCH_BUILD)/cases
B0_BENCH_RUNS ?=

.PHONY: b0-cases b0-bench b0-bench-released b0-function

# The patched model writes every case into the build folder. Its inputs, registers and the UHD level's
# expected output must come out as committed, since only the counts (NAME.b0.expected.hex) are new.
b0-cases: b0-rtl
	@rm -rf $(B0_CASES_DIR)
	python3 $(B0_COPY_DIR)/model/make_cases.py --out $(B0_CASES_DIR)
	@for cfg in $(B0_CASES_DIR)/*.cfg; do \
	  name=$$(basename $$cfg .cfg); \
	  cmp -s $(B0_CASES_DIR)/$$name.uhd.expected.hex tests/cases/$$name.uhd.expected.hex \
	    || { echo "b0-cases: $$name.uhd.expected.hex differs from the UHD level's"; exit 1; }; \
	  [ "$$(sed 1d $(B0_CASES_DIR)/$$name.fields.hex | md5sum)" = "$$(sed 1d tests/cases/$$name.fields.hex | md5sum)" ] \
	    || { echo "b0-cases: $$name.fields.hex differs from the committed case"; exit 1; }; \
	  [ "$$(sed -n 2,8p $$cfg | md5sum)" = "$$(sed -n 2,8p tests/cases/$$name.cfg | md5sum)" ] \
	    || { echo "b0-cases: the registers of $$name.cfg differ from the committed case"; exit 1; }; \
	  cp $(B0_CASES_DIR)/$$name.b0.expected.hex tests/cases/; \
	done

# Every run of the stepping's design file, or those named in B0_BENCH_RUNS (words of their plusargs).
b0-bench: b0-rtl
	BENCH_ROOT=$(CURDIR) DESIGN_JSON=$(B0_DESIGN) TB_BUILD=$(B0_BENCH_BUILD) \
	  bash $(B0_COPY_DIR)/tb/run.sh verilator $(B0_BENCH_RUNS)

# The patched testbench on the UHD level's RTL, which has no counting unit, must fail, and only on the
# new registers: each run ends in BENCH FAIL, its errors are all wrong reads of OCCLUDED or UNRELIABLE,
# and each of those read 0 where the model counts pixels.
B0_RELEASED_DIR = $(B0_COPY_DIR)/released
B0_RELEASED_RUNS ?= registers case

b0-bench-released: b0-rtl uhd-rtl
	@mkdir -p $(B0_RELEASED_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [name.replace(sys.argv[3], sys.argv[4]) for name in design["files"] \
	                     if not name.endswith("/occ_count.sv")]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  $(B0_DESIGN) $(B0_RELEASED_DIR)/design.json $(B0_COPY_DIR)/rtl/ $(UHD_COPY_DIR)/rtl/
	@! grep -n '$(B0_COPY_DIR)/rtl/' $(B0_RELEASED_DIR)/design.json
	@rm -rf $(B0_RELEASED_DIR)/bench/verilator/logs
	@if BENCH_ROOT=$(CURDIR) DESIGN_JSON=$(B0_RELEASED_DIR)/design.json TB_BUILD=$(abspath $(B0_RELEASED_DIR))/bench \
	  bash $(B0_COPY_DIR)/tb/run.sh verilator $(B0_RELEASED_RUNS); then \
	  echo "b0-bench-released: the patched testbench passed on the UHD level's RTL"; exit 1; fi
	@for run in $(B0_RELEASED_RUNS); do \
	  log=$$(ls $(B0_RELEASED_DIR)/bench/verilator/logs/*$$run*.log 2>/dev/null); \
	  [ -n "$$log" ] || { echo "b0-bench-released: no log of $$run"; exit 1; }; \
	  grep -h '^pixel count registers:\|^test .*: [0-9]* errors$$\|^BENCH' $$log; \
	  counts=$$(sed -n 's/^pixel count registers: [0-9]* reads checked, \([0-9]*\) wrong, \([0-9]*\) of them.*/\1 \2/p' $$log); \
	  errors=$$(sed -n 's/^test .*: \([0-9]*\) errors$$/\1/p' $$log); \
	  set -- $$counts; \
	  if [ $$# -ne 2 ] || [ "$$1" -eq 0 ] || [ "$$1" -ne "$$2" ] || [ "$$errors" != "$$1" ] \
	    || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "b0-bench-released: $$run failed otherwise than on counts read as 0"; exit 1; fi; \
	  echo "b0-bench-released: $$run failed on $$1 reads of OCCLUDED or UNRELIABLE, each 0 against a nonzero count"; \
	done

b0-function: b0-rtl
	$(SIGNOFF) run signoff/occ_uhd_b0.toml --only $(FUNCTION_CHECKS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/function_b0
