#!/bin/bash
# Builds the top-level testbench once and runs each case (all of them, or those named on the command line).
set -u
cd "$(dirname "$0")/.."

build=build/tb
runs=(workload stalls directed settings core_reset fabric_reset bist bist_fault early_sof from_reset gauss virus)
if [ $# -gt 0 ]; then
    runs=("$@")
fi
mkdir -p $build/logs

# BUILD
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
        --top-module tb_delphos_tmo -Mdir $build/obj -o tb_delphos_tmo \
        tb/sram_fault_pkg.sv rtl/lib/*.sv rtl/lane/*.sv rtl/top/*.sv models/sram/*.sv models/cells/*.sv \
        tb/tb_delphos_tmo.sv > $build/build.log 2>&1; then
    grep -m 20 '%Error' $build/build.log
    echo "testbench build failed, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# RUNS
# A run passes when it exits cleanly and its last line, the simulator's own report lines aside, is BENCH PASS.
passed=0
failed=0
for run in "${runs[@]}"; do
    log=$build/logs/$run.log
    start=$(date +%s%N)
    timeout 300 $build/obj/tb_delphos_tmo +test=$run +period_ns=1.0 > $log 2>&1
    status=$?
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    last=$(grep -v '^- ' $log | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $log; then
        passed=$((passed + 1))
        printf 'PASS  %-14s %7d ms\n' "$run" "$milliseconds"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-14s %7d ms  exit %d\n' "$run" "$milliseconds" "$status"
        grep -v '^- ' $log | sed '/^BENCH FAIL$/q' | tail -n 10 | sed 's/^/      /'
    fi
    grep '^FIGURE' $log | sed 's/^/      /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
