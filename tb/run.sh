#!/bin/bash
# Usage: tb/run.sh [verilator|simulator|both] [RUN...]
# Builds the bench and runs every plusargs entry of design.json, or the runs
# whose plusargs contain one of the given words, from the repository root.
set -u

cd "$(dirname "$0")/.."
which_sim=${1:-both}
shift || true
filters=("$@")
build=${TB_BUILD:-/var/cache/crenel-occ/tb}
runner=${SIM_RUNNER:-tools/sim_bench.sh}
design=${DESIGN_JSON:-design.json}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# DESIGN DESCRIPTION
read_design() {
  python3 -c "import json; d = json.load(open('$design')); print($1)"
}
top=$(read_design 'd["bench"]["top"]')
rtl_files=$(read_design '" ".join(d["files"])')
bench_files=$(read_design '" ".join(d["bench"]["files"])')
period=$(read_design 'd["clocks"][0]["period_ns"]')
mapfile -t plusargs < <(read_design '"\n".join(d["bench"]["plusargs"])')
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
files="$(echo $models) $rtl_files $bench_files"

selected() {
  [ ${#filters[@]} -eq 0 ] && return 0
  for word in "${filters[@]}"; do
    [[ "$1" == *"$word"* ]] && return 0
  done
  return 1
}

# A run passes when its last line, after the simulator's own closing report,
# is BENCH PASS and no line says BENCH FAIL.
verdict() {
  local log=$1 status=$2 last
  last=$(grep -v '^- \|^\s*$' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo pass
  else
    echo FAIL
  fi
}

failures=0
summary=()

run_all() {
  local sim=$1 name log start status seconds result
  for args in "${plusargs[@]}"; do
    selected "$args" || continue
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log=$build/$sim/logs/$name.log
    start=$(date +%s.%N)
    if [ "$sim" = verilator ]; then
      # shellcheck disable=SC2086
      "$build/verilator/$top" $args +period_ns=$period > "$log" 2>&1
    else
      BENCH_TOP=$top BENCH_FILES="$files" BENCH_BUILD=$build/simulator PLUSARGS="$args +period_ns=$period" \
        "$runner" > "$log" 2>&1
    fi
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    result=$(verdict "$log" $status)
    [ "$result" = pass ] || failures=$((failures + 1))
    summary+=("$(printf '%-10s %-26s %-5s %6.1f s' "$sim" "$name" "$result" "$seconds")")
    echo "${summary[-1]}"
  done
}

# VERILATOR
if [ "$which_sim" = verilator ] || [ "$which_sim" = both ]; then
  mkdir -p "$build/verilator/logs"
  echo "building the bench in Verilator (about a minute)"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --top-module "$top" \
       -Mdir "$build/verilator" -o "$top" -j "$(nproc)" $files > "$build/verilator/build.log" 2>&1; then
    grep -A3 '%Error' "$build/verilator/build.log" | head -40
    echo "FAIL: Verilator build, see $build/verilator/build.log"
    exit 1
  fi
  run_all verilator
fi

# SIMULATOR
if [ "$which_sim" = simulator ] || [ "$which_sim" = both ]; then
  if [ ! -x "$runner" ]; then
    echo "FAIL: no simulator runner at $runner"
    exit 1
  fi
  mkdir -p "$build/simulator/logs"
  run_all simulator
fi

echo
printf '%s\n' "${summary[@]}"
echo "$failures failing runs"
[ "$failures" -eq 0 ]
