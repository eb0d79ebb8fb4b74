#!/bin/sh
# Runs one bench run in the simulator; tb/run.sh sets the variables.
mkdir -p "$BENCH_BUILD"
exec ${SIM:-poppy} sim -DFUNCTIONAL --timescale 1ns/1ps --top "$BENCH_TOP" --cache "$BENCH_BUILD/cache" $BENCH_FILES $PLUSARGS
