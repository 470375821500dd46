#!/usr/bin/env bash
# Segment lane cases of the lane block
#
# Usage: tests/unit/lanes/segments.sh [PATTERN...]
# PATTERN selects cases by name, for example 'segments_window' or 'segments_planted_*' (all by default).
# The planted copies follow lines of rtl/sl_segment_lane.sv and rtl/sl_lanes.sv, and an edit that no longer
# matches its line fails.
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh

out=${LANES_OUT:-build/lanes}
mkdir -p $out/logs
here=tests/unit/lanes
jobs=${JOBS:-3}
limit=${BENCH_TIMEOUT:-1800}
# An elaboration $fatal is a USERFATAL warning in Verilator, which must stop the build
verilate="verilator --binary --timing -j 1 -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -Itests/unit"
lanes_rtl="rtl/sl_reset_tree.sv rtl/sl_dpram.sv rtl/sl_lane_rx.sv rtl/sl_deskew.sv rtl/sl_lane_side.sv rtl/sl_segment_lane.sv rtl/sl_lanes.sv"
patterns=("$@")
[ ${#patterns[@]} -gt 0 ] || patterns=('segments_*')

throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

selected() {
  local pattern
  for pattern in "${patterns[@]}"; do
    # shellcheck disable=SC2053
    [[ $1 == $pattern ]] && return 0
  done
  return 1
}

# Cases: name, binary, arguments and, for a planted copy, the failure it must show
cases=(
  "segments_window|segments|+seed=1 +scenario=window|"
  "segments_window_seed2|segments|+seed=2 +scenario=window|"
  "segments_compare|segments|+seed=1 +scenario=compare|"
  "segments_parity|segments|+seed=1 +scenario=parity|"
  "segments_force|segments|+seed=1 +scenario=force|"
  "segments_preset|segments|+seed=1 +scenario=preset|"
  "segments_golden|segments_golden|+seed=1 +scenario=golden|"
  "segments_delay8|segments_delay8|+seed=1 +scenario=window|"
  "segments_delay7|segments_delay7||"
  "segments_planted_no_compare|no_compare|+seed=1 +scenario=compare|FAIL  lane 1: compare failed"
  "segments_planted_previous_word|previous_word|+seed=1 +scenario=window|FAIL  d = .*: lane 0 words and masks"
  "segments_planted_failed_frames_compared|failed_frames_compared|+seed=1 +scenario=parity|FAIL  three single failed frames: lane 0 words and masks"
  "segments_planted_no_force|no_force|+seed=1 +scenario=force|FAIL  forced crossings: lane 0 words and masks"
  "segments_planted_late_edge|late_edge|+seed=1 +scenario=window|FAIL  lane 0 at d = 119"
  "segments_planted_strobe_early|strobe_early|+seed=1 +scenario=window|FAIL  d = .*segment_strobe exactly 27 cycles"
  "segments_planted_lag_unmapped|lag_unmapped|+seed=1 +scenario=window|segment buffer read .* where the read at the side's address gives"
)

# Planted copies: binary, file and sed edit
planted=(
  "no_compare|sl_segment_lane.sv|s/assign mismatch = compared \&\& !(low_equal \&\& high_equal);/assign mismatch = 1'b0;/"
  "previous_word|sl_segment_lane.sv|s/word_written\[next_out\] ? word_entry\[next_out\]\[9:0\]/word_written[next_out - 4'd1] ? word_entry[next_out - 4'd1][9:0]/; s/!word_written\[next_out\] || word_entry\[next_out\]\[10\]/!word_written[next_out - 4'd1] || word_entry[next_out - 4'd1][10]/"
  "failed_frames_compared|sl_segment_lane.sv|s/entry\[11\] \&\& !entry\[10\] \&\& !entry\[9\];/entry[11] \&\& !entry[9];/"
  "no_force|sl_segment_lane.sv|s/force_copy <= force_mask;/force_copy <= 1'b0;/"
  "late_edge|sl_segment_lane.sv|s/distance <= 8'd119;/distance <= 8'd118;/"
  "strobe_early|sl_lanes.sv|s/segment_strobe <= strobe_line\[DELAY_CYCLES-2\];/segment_strobe <= strobe_line[DELAY_CYCLES-3];/"
  "lag_unmapped|sl_segment_lane.sv|s/lag_address <= lag_map\[read_address\];/lag_address <= read_address;/"
)

needed=()
for entry in "${cases[@]}"; do
  IFS='|' read -r name binary _ _ <<< "$entry"
  selected $name && needed+=("$binary")
done
if [ ${#needed[@]} -eq 0 ]; then
  echo "segments: FAIL, no case matches ${patterns[*]}"
  exit 1
fi
wanted() { printf '%s\n' "${needed[@]}" | grep -qx "$1"; }

# Build the testbench on the RTL, the golden image, a segment delay of 8 and the planted copies
echo "segments: building testbenches in $out"
build() {
  local binary=$1; shift
  rm -f $out/$binary/tb
  $verilate --top-module tb_segments -Mdir $out/$binary -o tb "$@" > $out/logs/build_$binary.log 2>&1
}
sources="$here/lanes_tb_pkg.sv sim/ecp5_io.sv"
wanted segments && { throttle; build segments $sources $lanes_rtl $here/tb_segments.sv & }
wanted segments_golden && { throttle; build segments_golden -DGOLDEN $sources $lanes_rtl $here/tb_segments.sv & }
wanted segments_delay8 && { throttle; build segments_delay8 -DSEGMENT_DELAY_VALUE=8 $sources $lanes_rtl $here/tb_segments.sv & }
if wanted segments_delay7; then
  throttle
  build segments_delay7 -DSEGMENT_DELAY_VALUE=7 $sources $lanes_rtl $here/tb_segments.sv &
fi
for entry in "${planted[@]}"; do
  IFS='|' read -r binary file edit <<< "$entry"
  wanted $binary || continue
  mkdir -p $out/$binary
  sed "$edit" rtl/$file > $out/$binary/$file
  if cmp -s rtl/$file $out/$binary/$file; then
    fail "segments_planted_$binary: the edit leaves $file unchanged, so nothing is planted"
    rm -f $out/$binary/$file
    continue
  fi
  throttle
  build $binary $sources ${lanes_rtl/rtl\/$file/$out/$binary/$file} $here/tb_segments.sv &
done
wait

# Run every selected case, a planted one judged by the failure it must show
results=$out/logs/segments_results.txt
: > $results
for entry in "${cases[@]}"; do
  IFS='|' read -r name binary arguments pattern <<< "$entry"
  selected $name && [ $name != segments_delay7 ] || continue
  if [ ! -x $out/$binary/tb ]; then
    echo "FAIL $name: no build of $binary (log $out/logs/build_$binary.log)" >> $results
    continue
  fi
  throttle
  if [ -z "$pattern" ]; then
    # shellcheck disable=SC2086
    run_bench $name timeout $limit $out/$binary/tb $arguments >> $results &
  else
    {
      # shellcheck disable=SC2086
      timeout $limit $out/$binary/tb $arguments > $out/logs/$name.log 2>&1
      if grep -q "$pattern" $out/logs/$name.log; then
        echo "PASS $name: caught ($(grep -m 1 "$pattern" $out/logs/$name.log | sed 's/^ *//'))"
      else
        echo "FAIL $name: not caught, no line '$pattern' (log $out/logs/$name.log)"
      fi
    } >> $results &
  fi
done
wait

# A segment delay of 7 crossings must stop at elaboration
if selected segments_delay7; then
  log=$out/logs/segments_delay7.log
  if [ -x $out/segments_delay7/tb ]; then
    timeout $limit $out/segments_delay7/tb +scenario=window > $log 2>&1
    status=$?
  else
    cp $out/logs/build_segments_delay7.log $log
    status=1
  fi
  if [ $status -ne 0 ] && grep -q 'SEGMENT_DELAY 7' $log && ! grep -q 'passed, ' $log; then
    echo "PASS segments_delay7: a segment delay of 7 stops at elaboration" >> $results
  else
    echo "FAIL segments_delay7: a segment delay of 7 did not stop at elaboration (log $log)" >> $results
  fi
fi

sort $results
count_results $results
echo "segments: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
