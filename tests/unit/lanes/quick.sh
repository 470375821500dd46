#!/usr/bin/env bash
# Lane block check of the planted faults: one build and nine cases at seed 1
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh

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
for scenario in skew preset commands restart hold alignment return command_switch moves; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  echo "lanes_quick: running $scenario"
  run_bench lanes_$scenario $out/lanes/tb +seed=1 +scenario=$scenario >> $results &
done
wait
sort $results
count_results $results
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 9 ]
