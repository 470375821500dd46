#!/usr/bin/env bash
# Request engine testbench at the listed seeds
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh

out=${ENGINE_OUT:-build/ethernet_engine}/seeds
here=tests/unit/ethernet_engine
list=${SEED_LIST:-tests/cases/ethernet_engine_seeds.txt}
jobs=${ENGINE_JOBS:-2}
mkdir -p $out/logs

# Read the list, which must hold 100 seeds and nothing else
if [ ! -f "$list" ] || grep -qvE '^(#.*|[0-9]+)$' "$list"; then
  echo "seeds: FAIL $list is missing or has a line that is not a seed"
  exit 1
fi
seeds=$(grep -E '^[0-9]+$' "$list")
count=$(echo $seeds | wc -w)
if [ "$count" -ne 100 ] || [ "$(echo "$seeds" | sort -u | wc -l)" -ne 100 ]; then
  echo "seeds: FAIL $list holds $count seeds, expected 100 different ones"
  exit 1
fi

echo "seeds: building the engine testbench in $out"
if ! verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I$here \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --top-module tb_ethernet_engine -Mdir $out/tb -o tb \
    rtl/sl_bus_bridge.sv rtl/sl_request_engine.sv $here/tb_ethernet_engine.sv > $out/logs/build.log 2>&1; then
  echo "seeds: FAIL build, see $out/logs/build.log"
  exit 1
fi

# Run every seed, at most $jobs at a time
results=$out/logs/results.txt
: > $results
start=$SECONDS
echo "seeds: running $count seeds of $list, $jobs at a time"
for seed in $seeds; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_bench seed$seed timeout 120 $out/tb/tb +seed=$seed >> $results &
done
wait
grep '^FAIL' $results
count_results $results

echo "seeds: $passed passed, $failed failed of $count seeds in $((SECONDS - start)) s with $jobs jobs"
[ $failed -eq 0 ] && [ $passed -eq $count ]
