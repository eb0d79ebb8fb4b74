# FABRIC RESET PULSES
# FABRIC_PULSE_REGS names another version of the AHB registers to run the bench on.
FABRIC_PULSE_BUILD ?= build/fabric_pulse
FABRIC_PULSE_REGS ?= rtl/ahb_regs.sv
FABRIC_PULSE_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
FABRIC_PULSE_FILES = $(FABRIC_PULSE_MODELS) rtl/occ_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv \
                     rtl/handshake_sender.sv rtl/handshake_receiver.sv $(FABRIC_PULSE_REGS) scripts/fabric_pulse_tb.sv
FABRIC_PULSE_LOG = $(FABRIC_PULSE_BUILD)/fabric_pulse.log

# A run passes when the simulator ends well within its time, no line says BENCH FAIL and the last line
# says BENCH PASS.
.PHONY: fabric-pulse
fabric-pulse:
	@mkdir -p $(FABRIC_PULSE_BUILD)
	@rm -f $(FABRIC_PULSE_LOG)
	@status=0; \
	BENCH_BUILD=$(abspath $(FABRIC_PULSE_BUILD)) BENCH_TOP=fabric_pulse_tb BENCH_FILES="$(FABRIC_PULSE_FILES)" PLUSARGS= \
	  timeout 60 tools/sim_bench.sh > $(FABRIC_PULSE_LOG) 2>&1 || status=$$?; \
	last=$$(grep -v '^\s*$$' $(FABRIC_PULSE_LOG) 2>/dev/null | tail -1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(FABRIC_PULSE_LOG); then \
	  grep -q '^BENCH' $(FABRIC_PULSE_LOG) 2>/dev/null && grep -h '^BENCH\|trials' $(FABRIC_PULSE_LOG) | head -12 \
	    || tail -20 $(FABRIC_PULSE_LOG) 2>/dev/null; \
	  echo "fabric-pulse: FAIL (exit $$status), see $(FABRIC_PULSE_LOG)"; exit 1; \
	fi
	@grep -h 'trials' $(FABRIC_PULSE_LOG)
	@echo "fabric-pulse: pass, see $(FABRIC_PULSE_LOG)"
