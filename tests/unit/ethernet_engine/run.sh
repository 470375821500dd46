#!/usr/bin/env bash
# Request engine and bus bridge tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh

out=${ENGINE_OUT:-build/ethernet_engine}
here=tests/unit/ethernet_engine
mkdir -p $out/logs
# Build without C++ optimization, since compiling takes far longer than the runs
verilate="verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I$here
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"
sources="rtl/sl_bus_bridge.sv rtl/sl_request_engine.sv $here/tb_ethernet_engine.sv"

pin_sources="sim/ecp5_gpio.sv rtl/sl_crc32.sv rtl/sl_ethernet_receive.sv rtl/sl_ethernet_transmit.sv rtl/sl_mdio.sv
  rtl/sl_bus_bridge.sv rtl/sl_request_engine.sv rtl/sl_ethernet.sv $here/tb_ethernet_pins.sv"

echo "engine: building the engine and pin testbenches in $out"
$verilate --top-module tb_ethernet_engine -Mdir $out/tb -o tb $sources > $out/logs/build.log 2>&1 &
# shellcheck disable=SC2086
$verilate --top-module tb_ethernet_pins -Mdir $out/pins -o tb $pin_sources > $out/logs/build_pins.log 2>&1 &
wait
for binary in tb pins; do
  if [ ! -x $out/$binary/tb ] || [ $out/$binary/tb -ot rtl/sl_request_engine.sv ]; then
    echo "engine: FAIL build of $binary, see $out/logs/build*.log"
    exit 1
  fi
done

# Run a subset of tests/cases/ethernet_engine_seeds.txt here, because make unit-ethernet-seeds runs all of it
seeds=${SEEDS:-1 2 3 4 8 12 16 18 19 24 26 29}
jobs=${ENGINE_JOBS:-4}
results=$out/logs/results.txt
: > $results
echo "engine: running seeds $seeds, $jobs at a time"
for seed in $seeds; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_bench seed$seed timeout 120 $out/tb/tb +seed=$seed >> $results &
done
run_bench pins timeout 120 $out/pins/tb >> $results &
wait
sort $results
count_results $results
total=$(grep -E '^[0-9]+ passed' $out/logs/seed1.log | cut -d' ' -f1)

# Alter every observation once, so that every check must fail
$out/tb/tb +seed=1 +corrupt > $out/logs/corrupt.log 2>&1
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $out/logs/corrupt.log | tail -1)
if [ "$summary" = "0 passed, $total failed" ]; then
  pass "corrupt: every one of the $total checks fails on an altered observation"
else
  fail "corrupt: expected 0 passed, $total failed, got '${summary:-no summary}' (log $out/logs/corrupt.log)"
fi

pin_total=$(grep -E '^[0-9]+ passed' $out/logs/pins.log | cut -d' ' -f1)
$out/pins/tb +corrupt > $out/logs/pins_corrupt.log 2>&1
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $out/logs/pins_corrupt.log | tail -1)
if [ -n "$pin_total" ] && [ "$summary" = "0 passed, $pin_total failed" ]; then
  pass "pins_corrupt: every one of the $pin_total pin checks fails on an altered observation"
else
  fail "pins_corrupt: expected 0 passed, ${pin_total:-?} failed, got '${summary:-no summary}'"
fi

# Plant one fault per copy of the RTL, all in one binary, and expect the named case to fail
if ! python3 $here/mutants.py rtl $out/mutants > $out/logs/mutant_list.txt; then
  echo "engine: FAIL planting the faults"
  exit 1
fi
echo "engine: building $(wc -l < $out/logs/mutant_list.txt) planted faults"
if ! $verilate --top-module tb_ethernet_engine -Mdir $out/mutants/obj -o tb $out/mutants/sl_bus_bridge.sv \
    $out/mutants/sl_request_engine.sv $here/tb_ethernet_engine.sv > $out/logs/build_mutants.log 2>&1; then
  echo "engine: FAIL build of the planted faults, see $out/logs/build_mutants.log"
  exit 1
fi
while read -r name expected; do
  ( timeout 60 $out/mutants/obj/tb +seed=1 +mutant=$name > $out/logs/mutant_$name.log 2>&1
    if grep -q "^FAIL  $expected:" $out/logs/mutant_$name.log; then
      echo "PASS mutant $name: caught by $expected"
    else
      echo "FAIL mutant $name: $expected did not fail ($out/logs/mutant_$name.log)"
    fi ) > $out/logs/mutant_$name.result &
done < $out/logs/mutant_list.txt
wait
while read -r name expected; do
  cat $out/logs/mutant_$name.result
done < $out/logs/mutant_list.txt | tee $out/logs/mutant_results.txt
count_results $out/logs/mutant_results.txt

# The copy without a fault passes inside the same binary
run_bench mutant_original timeout 120 $out/mutants/obj/tb +seed=1 +mutant=original

echo "engine: $passed passed, $failed failed"
[ $failed -eq 0 ]
