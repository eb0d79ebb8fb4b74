#!/bin/bash
# Usage: scripts/gate_sim.sh scan-shift|xprop NETLIST FOLDER [CHAIN_FILE]
# Simulates a gate-level netlist of occ_top with the kit's cell and SRAM models. scan-shift traces the
# chains first, unless CHAIN_FILE gives their lengths and clocks.
set -u

cd "$(dirname "$0")/.."
check=$1
netlist=$2
folder=$3
chain_file=${4:-}
runner=${SIM_RUNNER:-tools/sim_bench.sh}
cpus=${SIM_CPUS:-0-3}
time_limit=${SIM_TIME_LIMIT:-600}

fail() {
  echo "$check: FAIL $*"
  exit 1
}

# MODELS
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# A level with other macros names them in SRAMS.
srams=${SRAMS:-RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
macros=""
for sram in $srams; do
  macros="$macros $kit/sg13g2_sram/verilog/$sram.v"
done
models="$cells $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $macros
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in $models "$netlist"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$folder" || fail "cannot make $folder"

# BENCH
case $check in
  scan-shift)
    top=scan_shift_tb
    verdict="SCAN SHIFT"
    if [ -z "$chain_file" ]; then
      chain_file=$folder/chains.txt
      rm -f "$chain_file"
      python3 scripts/scan_chains.py "$netlist" --models $cells $macros --plusargs "$chain_file" \
        || fail "the chains of $netlist cannot be traced"
    fi
    [ -s "$chain_file" ] || fail "no chain lengths in $chain_file"
    plusargs=$(cat "$chain_file")
    ;;
  xprop)
    top=xprop_tb
    verdict="XPROP"
    plusargs=$XPROP_PLUSARGS
    ;;
  *)
    fail "unknown check"
    ;;
esac

# RUN
# The simulator starts a thread for each CPU that it may use, so it is held to SIM_CPUS.
log=$folder/$top.log
echo "$check: $netlist, log in $log"
BENCH_BUILD=$folder BENCH_TOP=$top BENCH_FILES="$(echo $models) $netlist scripts/$top.sv" PLUSARGS="$plusargs" \
  timeout "$time_limit" taskset -c "$cpus" "$runner" > "$log" 2>&1
status=$?
grep -E "^(ERROR|FATAL)|^$check:|^scan shift:|^xprop:" "$log" | head -30
[ $status -eq 124 ] && fail "the simulation took longer than $time_limit s"
last=$(grep -E "^$verdict (PASS|FAIL)$" "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "$verdict PASS" ]; then
  tail -5 "$log"
  fail "exit status $status, verdict '${last:-none}'"
fi
echo "$check: PASS $netlist"
