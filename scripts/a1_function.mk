# METAL REVISION: FUNCTION
# The revision's test cases, its testbench on the patched RTL and on the released one, and the
# sign-off's function checks on the patched design. All of them run on the copies that a1-rtl makes.
A1_CASES_DIR = $(A1_COPY_DIR)/cases
A1_BENCH_BUILD = $(abspath $(A1_COPY_DIR))/bench
A1_BENCH_RUNS ?=

.PHONY: a1-cases a1-bench a1-bench-released a1-function

# The patched model writes every case into the copy. The released cases' inputs must come out as they
# are committed, since only their expected outputs are new (NAME.a1.expected.hex). A case without a
# released expected output is the revision's own, and its inputs are copied too.
a1-cases: a1-rtl
	@rm -rf $(A1_CASES_DIR)
	python3 $(A1_COPY_DIR)/model/make_cases.py --out $(A1_CASES_DIR)
	@for cfg in $(A1_CASES_DIR)/*.cfg; do \
	  name=$$(basename $$cfg .cfg); \
	  if [ -f tests/cases/$$name.expected.hex ]; then \
	    for kind in cfg fields.hex; do \
	      [ "$$(sed 1d $(A1_CASES_DIR)/$$name.$$kind | md5sum)" = "$$(sed 1d tests/cases/$$name.$$kind | md5sum)" ] \
	        || { echo "a1-cases: $$name.$$kind differs from the released case"; exit 1; }; \
	    done; \
	  else \
	    cp $(A1_CASES_DIR)/$$name.cfg $(A1_CASES_DIR)/$$name.fields.hex tests/cases/; \
	    echo "a1-cases: inputs of $$name"; \
	  fi; \
	  cp $(A1_CASES_DIR)/$$name.a1.expected.hex tests/cases/; \
	done

# Every run of the revision's design file, or those named in A1_BENCH_RUNS (words of their plusargs).
a1-bench: a1-rtl
	DESIGN_JSON=designs/occ_compact_a1.json TB_BUILD=$(A1_BENCH_BUILD) tb/run.sh verilator $(A1_BENCH_RUNS)

# The patched testbench on the released RTL must fail, and only on the pixels that the new class rule
# changes: each run ends in BENCH FAIL with one error, the beats that showed the old rule's class, and
# those beats held as many pixels as the rule changes in the run.
A1_RELEASED_DIR = $(A1_COPY_DIR)/released
A1_RELEASED_RUNS ?= case workload

a1-bench-released: a1-rtl
	@mkdir -p $(A1_RELEASED_DIR)
	sed 's|"build/rtl_a1/rtl/|"rtl/|' designs/occ_compact_a1.json > $(A1_RELEASED_DIR)/design.json
	@! grep -n 'rtl_a1/rtl/' $(A1_RELEASED_DIR)/design.json
	@rm -rf $(A1_RELEASED_DIR)/bench/verilator/logs
	@if DESIGN_JSON=$(A1_RELEASED_DIR)/design.json TB_BUILD=$(abspath $(A1_RELEASED_DIR))/bench \
	  tb/run.sh verilator $(A1_RELEASED_RUNS); then \
	  echo "a1-bench-released: the patched testbench passed on the released RTL"; exit 1; fi
	@for run in $(A1_RELEASED_RUNS); do \
	  log=$$(ls $(A1_RELEASED_DIR)/bench/verilator/logs/*$$run*.log 2>/dev/null); \
	  [ -n "$$log" ] || { echo "a1-bench-released: no log of $$run"; exit 1; }; \
	  grep -h '^ERROR\|^class rule:\|^BENCH' $$log; \
	  counts=$$(sed -n 's/^class rule: \([0-9]*\) pixels changed against the old rule, \([0-9]*\) of them.*/\1 \2/p' $$log); \
	  set -- $$counts; \
	  if [ $$# -ne 2 ] || [ "$$1" -eq 0 ] || [ "$$1" -ne "$$2" ]; then \
	    echo "a1-bench-released: $$run changed '$$counts' pixels, seen with the old class"; exit 1; fi; \
	  if ! grep -q '^test .*: 1 errors$$' $$log || ! grep -q "^ERROR.*each with its old rule's class" $$log \
	    || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "a1-bench-released: $$run failed otherwise than on the changed pixels"; exit 1; fi; \
	  echo "a1-bench-released: $$run failed on exactly the $$1 pixels that the class rule changes"; \
	done

a1-function: a1-rtl
	$(SIGNOFF) run signoff/occ_compact_a1.toml --only $(FUNCTION_CHECKS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/function_a1
