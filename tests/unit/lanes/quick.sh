#!/usr/bin/env bash
# Lane block check of the planted faults: one build and ten cases at seed 1
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh
# pgrep finds the time limit process of a scenario that the first failure stops
command -v pgrep > /dev/null || { echo "lanes_quick: FAIL pgrep (procps) not found"; exit 1; }

out=${LANES_OUT:-build/lanes_quick}
mkdir -p $out/logs
here=tests/unit/lanes
jobs=${JOBS:-7}
# Each case takes well under a minute, and a planted fault that keeps the lanes down must fail within the
# time limit of the planted-fault check
bench_limit=${BENCH_TIME_LIMIT:-150}
lanes_rtl="rtl/sl_reset_tree.sv rtl/sl_dpram.sv rtl/sl_lane_rx.sv rtl/sl_deskew.sv rtl/sl_lane_side.sv rtl/sl_lanes.sv rtl/sl_output_serializer.sv"

# Build the block testbench
echo "lanes_quick: building tb_lanes in $out"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Itests/unit --top-module tb_lanes -Mdir $out/lanes \
     -o tb $here/lanes_tb_pkg.sv sim/ecp5_io.sv $lanes_rtl $here/tb_lanes.sv > $out/logs/build_lanes.log 2>&1; then
  echo "lanes_quick: FAIL build, see $out/logs/build_lanes.log"
  exit 1
fi

# Run the cases that touch training, alignment, presets, commands, resets, the reserved count, a clock switch
# and writes of R
results=$out/logs/results.txt
: > $results
scenarios="skew preset commands restart hold alignment return command_switch moves wrap"
# A planted fault is caught by its first failing scenario, so the script stops the others then, and a fault that
# keeps the lanes down does not wait for the time limit of every scenario. A clean copy runs all ten.
stopped=""
for scenario in $scenarios; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  grep -q '^FAIL' $results && break
  echo "lanes_quick: running $scenario"
  run_bench lanes_$scenario $out/lanes/tb +seed=1 +scenario=$scenario >> $results &
done
while [ -n "$(jobs -rp)" ] && ! grep -q '^FAIL' $results; do wait -n; done
if grep -q '^FAIL' $results; then
  # Stop each running scenario's shell before its time limit process, so that neither writes a result
  for pid in $(jobs -rp); do
    children=$(pgrep -P $pid)
    kill $pid 2>/dev/null
    # shellcheck disable=SC2086
    [ -n "$children" ] && kill $children 2>/dev/null
  done
  wait
  for scenario in $scenarios; do
    grep -q " lanes_$scenario: " $results || stopped="$stopped $scenario"
  done
fi
wait
sort $results
count_results $results
[ -n "$stopped" ] && echo "lanes_quick: not run or stopped after the first failure:$stopped"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 10 ]
