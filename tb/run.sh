#!/bin/sh
# Builds the testbench with Verilator and runs the named cases (default: all of them).
# BENCH_BUILD and BENCH_RTL move the build folder and the RTL folder. The status_poll case is written at
# build time (tests/make_status_poll.py) into BENCH_CASES, by default build/cases, and is run from there.
set -eu
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
rtl=${BENCH_RTL:-rtl}
written_cases=${BENCH_CASES:-build/cases}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

# Build
verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --build-jobs 4 \
  --top-module cbt_tb -Mdir $build/obj -o cbt_tb \
  tb/cbt_tb.sv $rtl/*.sv \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/clock_gate_model.sv > $build/verilator.log 2>&1 || { tail -40 $build/verilator.log; exit 1; }

# The handshake bench looks inside the design, so it is built on its own and is not one of the sign-off runs.
verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --build-jobs 4 \
  --top-module handshake_reset_tb -Mdir $build/handshake_obj -o handshake_reset_tb \
  tb/handshake_reset_tb.sv $rtl/*.sv \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/clock_gate_model.sv > $build/handshake_verilator.log 2>&1 || { tail -40 $build/handshake_verilator.log; exit 1; }

# Runs
tests=${*:-"workload latency stalls core_reset port_reset registers limits tracking broadband collisions result_centre status_poll handshake_reset"}
failed=0
total_start=$(date +%s.%N)
for test in $tests; do
  start=$(date +%s.%N)
  cases=tests/cases
  if [ $test = status_poll ]; then
    cases=$written_cases
    [ -s $cases/status_poll/commands.hex ] || python3 tests/make_status_poll.py --out $cases > /dev/null
  fi
  if [ $test = handshake_reset ]; then
    $build/handshake_obj/handshake_reset_tb > $build/$test.log 2>&1 || true
  else
    $build/obj/cbt_tb +test=$test +period_ns=8.7 +cases=$cases > $build/$test.log 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if grep -q "^BENCH PASS" $build/$test.log && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $build/$test.log; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  figures=$(grep "^FIGURE" $build/$test.log | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-11s %s %6.2f s  %s\n' $test $verdict $seconds "$figures"
  [ $verdict = PASS ] || grep -B2 "BENCH FAIL\|%Error\|Assertion failed" $build/$test.log | head -8
done
printf 'total %.2f s\n' $(echo "$(date +%s.%N) - $total_start" | bc)
exit $failed
