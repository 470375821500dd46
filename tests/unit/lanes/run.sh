#!/usr/bin/env bash
# Lane unit tests: build the Verilator testbenches and run every case
#
# Usage: tests/unit/lanes/run.sh [PATTERN...]
# With patterns only the segment lane cases that match run, for example 'segments_*' (see segments.sh).
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh

if [ $# -gt 0 ]; then
  exec tests/unit/lanes/segments.sh "$@"
fi

out=${LANES_OUT:-build/lanes}
mkdir -p $out/logs
here=tests/unit/lanes
seeds=${SEEDS:-"1 2"}
# JOBS runs at once, each with a limit of BENCH_TIMEOUT seconds, and a run that times out fails
jobs=${JOBS:-4}
limit=${BENCH_TIMEOUT:-5400}
verilate="verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Itests/unit"

# Wait until fewer than JOBS background jobs run
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

lanes_rtl="rtl/sl_reset_tree.sv rtl/sl_dpram.sv rtl/sl_lane_rx.sv rtl/sl_deskew.sv rtl/sl_lane_side.sv rtl/sl_segment_lane.sv rtl/sl_lanes.sv rtl/sl_output_serializer.sv"

echo "lanes: building testbenches in $out"
$verilate --top-module tb_lane_rx -Mdir $out/lane_rx -o tb \
  $here/lanes_tb_pkg.sv sim/ecp5_io.sv rtl/sl_dpram.sv rtl/sl_lane_rx.sv $here/tb_lane_rx.sv > $out/logs/build_lane_rx.log 2>&1 &
throttle
$verilate --top-module tb_lane_rx -Mdir $out/lane_rx_no_rule -o tb -DNO_EARLIER_RULE \
  $here/lanes_tb_pkg.sv sim/ecp5_io.sv rtl/sl_dpram.sv rtl/sl_lane_rx.sv $here/tb_lane_rx.sv > $out/logs/build_lane_rx_no_rule.log 2>&1 &
throttle
$verilate --top-module tb_lanes -Mdir $out/lanes -o tb \
  $here/lanes_tb_pkg.sv sim/ecp5_io.sv $lanes_rtl $here/tb_lanes.sv > $out/logs/build_lanes.log 2>&1 &

# Build tb_lanes with one RTL file replaced by a copy that carries a sed edit
build_planted() {
  local name=$1 file=$2 edit=$3
  mkdir -p $out/$name
  sed "$edit" rtl/$file > $out/$name/$file
  if cmp -s rtl/$file $out/$name/$file; then
    echo "lanes: FAIL, the ${name//_/-} copy of $file is unchanged"
    rm -f $out/$name/$file
  fi
  $verilate --top-module tb_lanes -Mdir $out/$name -o tb $here/lanes_tb_pkg.sv sim/ecp5_io.sv \
    ${lanes_rtl/rtl\/$file/$out/$name/$file} $here/tb_lanes.sv > $out/logs/build_$name.log 2>&1
}

# A copy of the side that presets from the command lane only, which the fallback case must catch
throttle
build_planted command_only sl_lane_side.sv \
  "s/record_valid_step <= record_valid_found;/record_valid_step <= record_valid_found \&\& WITH_COMMAND \&\& scan_lane[SCAN_STAGES-1] == 5'(COMMAND);/" &
# A copy of the side that passes every check of the measure, which the spread case must catch
throttle
build_planted no_check sl_lane_side.sv 's/check_ok <= all_precede;/check_ok <= 1'"'"'b1;/' &
# A copy of the block that counts every discarded command frame twice, which the commands case must catch
throttle
build_planted count_twice sl_lanes.sv "s/command_errors <= command_errors + 16'd1;/command_errors <= command_errors + 16'd2;/" &
# Copies of the block that leave the retrain to the error check, or count the reserved frames at once,
# which the return case must catch
throttle
build_planted no_return_retrain sl_lanes.sv "s/assign lanes_retrain = retrain || preset;/assign lanes_retrain = retrain;/" &
throttle
build_planted no_hold_back sl_lanes.sv \
  "s/ \&\& !preset_recent;\$/;/; s/held\[HELD_CYCLES-1\] \&\& !preset_recent \&\&/activity \&\&/" &
# A copy of the side that takes a preset pick from the write in the cycle of a clear, which the return case
# must catch with seed 2
throttle
build_planted stale_pick sl_lane_side.sv \
  "s/pick_hit <= |write_scanned && record_valid_step && !side_clear_measured;/pick_hit <= |write_scanned \&\& record_valid_step;/" &

# A copy of the side that takes its first read after a reset from the count alone, so that it keeps the hits
# of the last read before the reset, which the restart case must catch
throttle
build_planted stale_hits sl_lane_side.sv "s/read_strobe <= 1'b1;/read_strobe <= read_next;/" &
# Copies of the block that count a reserved frame 26 cycles after delivery, or count the frames of the
# last cycle of the preset window, which the hold case must catch
throttle
build_planted hold_late sl_lanes.sv "s/localparam int HELD_CYCLES = 22;/localparam int HELD_CYCLES = 23;/" &
throttle
build_planted hold_open sl_lanes.sv "s/ \&\& !preset_recent;\$/;/" &

# Copies that pass a command offset on parity and marker alone, or decode the command lane from a
# preset on, which the alignment and cut cases must catch
throttle
build_planted no_code_check sl_lane_rx.sv "s/failed_next = failed || !parity_good\[r\] || !code_good\[r\]/failed_next = failed || !parity_good[r]/" &
throttle
build_planted no_command_hold sl_lanes.sv \
  "s/assign word_arrives = command_word_valid \&\& command_word_up \&\& !command_hold/assign word_arrives = command_word_valid \&\& command_word_up/" &

# A copy of the block that steps the preset division by 11, which the division check must catch in the
# preset case
throttle
build_planted division_step sl_lanes.sv "s/preset_rest <= preset_rest - 9'd12;/preset_rest <= preset_rest - 9'd11;/" &

# Copies that decode commands through the hold of a clock switch, keep the hold after its preset, or end it
# at the first core edge, which the command_switch case must catch
throttle
build_planted no_switch_hold sl_lanes.sv "s/assign word_arrives = \(.*\) \&\& !switch_hold;/assign word_arrives = \1;/" &
throttle
build_planted switch_hold_kept sl_lanes.sv "s/else if (centre_reset || preset)\$/else if (centre_reset)/" &
throttle
build_planted switch_hold_short sl_lanes.sv "s/else if (centre_reset || preset)\$/else/" &

# A copy that times commands 12 bit periods too early, which the timing check must catch in the reference
# case
throttle
build_planted command_early sl_lanes.sv "s/localparam int COMMAND_OFFSET = 22;/localparam int COMMAND_OFFSET = 10;/" &

throttle
$verilate --top-module tb_output_serializer -Mdir $out/serializer -o tb \
  $here/lanes_tb_pkg.sv sim/ecp5_io.sv rtl/sl_output_serializer.sv $here/tb_output_serializer.sv \
  > $out/logs/build_serializer.log 2>&1 &
throttle
$verilate --top-module tb_output_serializer -Mdir $out/serializer_27 -o tb -DMIDDLE=27 \
  $here/lanes_tb_pkg.sv sim/ecp5_io.sv rtl/sl_output_serializer.sv $here/tb_output_serializer.sv \
  > $out/logs/build_serializer_27.log 2>&1 &
wait

for binary in lane_rx lane_rx_no_rule lanes serializer serializer_27 command_only no_check count_twice \
              no_return_retrain no_hold_back stale_pick stale_hits hold_late hold_open no_code_check \
              no_command_hold division_step no_switch_hold switch_hold_kept switch_hold_short command_early; do
  if [ ! -x $out/$binary/tb ]; then
    echo "lanes: FAIL build of $binary, see $out/logs/build_$binary.log"
    failed=$((failed + 1))
  fi
done

jobs_list=()
for seed in $seeds; do
  jobs_list+=("lane_rx_seed$seed $out/lane_rx/tb +seed=$seed")
  for scenario in skew groups late preset fallback spread wrap commands reference return restart hold alignment cut \
                  command_switch moves; do
    jobs_list+=("lanes_${scenario}_seed$seed $out/lanes/tb +seed=$seed +scenario=$scenario")
  done
done
# Right edge clock skews inside the window of the gearing transfer, near both ends
for skew in -90 1000 1970; do
  jobs_list+=("lanes_right_skew$skew $out/lanes/tb +seed=3 +scenario=skew +right_skew=$skew")
done
jobs_list+=("serializer $out/serializer/tb +seed=1")
jobs_list+=("serializer_middle27 $out/serializer_27/tb +seed=1")

echo "lanes: running ${#jobs_list[@]} testbench runs"
results=$out/logs/results.txt
: > $results
for job in "${jobs_list[@]}"; do
  throttle
  read -r name command <<< "$job"
  # shellcheck disable=SC2086
  run_bench $name timeout $limit $command >> $results &
done
wait
sort $results
count_results $results

# Run a copy or a setting that a case must catch, and look for the failure that it reports
caught() {
  local name=$1 pattern=$2 success=$3 miss=$4; shift 4
  local log=$out/logs/$name.log
  timeout $limit "$@" > $log 2>&1
  if grep -q "$pattern" $log; then
    pass "$name: $success"
  else
    fail "$name: $miss (log $log)"
  fi
}

# Without the earlier-of-two rule a constant hit must align one bit late for some phase
caught lane_rx_no_rule 'FAIL  phase .*words read h5 only' \
  "the constant-hit case fails without the rule, as it must" \
  "the constant-hit case passed without the rule" \
  $out/lane_rx_no_rule/tb +seed=1

# Without the fallback to a hit lane the preset must fail while the command lane is away
caught lanes_fallback_command_only 'FAIL  absent, after a relock: lanes back' \
  "the preset fails without the hit-lane fallback, as it must" \
  "the fallback case passed without the fallback" \
  $out/command_only/tb +seed=1 +scenario=fallback

# Without the check of the measure, lanes with no latest one must set R
caught lanes_spread_no_check 'FAIL  no latest lane' \
  "R is set without the check of the measure, as it must be" \
  "the spread case passed without the check" \
  $out/no_check/tb +seed=1 +scenario=spread

# Counting a discarded command frame twice must show in the commands case
caught lanes_commands_count_twice 'FAIL  command_errors rose by 20 for 10 discarded frames' \
  "a frame counted twice fails the commands case, as it must" \
  "the commands case passed with every frame counted twice" \
  $out/count_twice/tb +seed=1 +scenario=commands

# Without the retrain at the return the receivers stay up and the idle reserved lanes count frames
caught lanes_return_no_retrain 'FAIL  every receiver retrained at the preset' \
  "the return case fails without the retrain at the preset, as it must" \
  "the return case passed without the retrain at the preset" \
  $out/no_return_retrain/tb +seed=1 +scenario=return

# Counting the reserved frames at once lets the frames cut before the preset through
caught lanes_return_no_hold_back 'FAIL  idle reserved lanes counted [1-9]' \
  "the return case fails when the reserved frames are counted at once, as it must" \
  "the return case passed with the reserved frames counted at once" \
  $out/no_hold_back/tb +seed=1 +scenario=return

# A pick from before the clear of the return presets from the holdover arrivals
caught lanes_return_stale_pick 'FAIL  after the return' \
  "the return case fails with a pick from before the clear, as it must" \
  "the return case passed with a pick from before the clear" \
  $out/stale_pick/tb +seed=2 +scenario=return

# A first read after a reset that keeps the old hits must show in the restart case
caught lanes_restart_stale_hits 'FAIL  first crossing after the core reset' \
  "the restart case fails when the side keeps the hits read before the reset, as it must" \
  "the restart case passed with the hits read before the reset" \
  $out/stale_hits/tb +seed=1 +scenario=restart

# A reserved frame counted 26 cycles after delivery, or in the last cycle of the preset window, must show
caught lanes_hold_late 'FAIL  no preset: counted 26 cycles' \
  "the hold case fails when a frame is counted 26 cycles after delivery, as it must" \
  "the hold case passed with frames counted 26 cycles after delivery" \
  $out/hold_late/tb +seed=1 +scenario=hold
caught lanes_hold_open 'FAIL  frame at P + 7: not counted (1 and 1)' \
  "the hold case fails when a frame in P + 7 is counted, as it must" \
  "the hold case passed with a frame in P + 7 counted" \
  $out/hold_open/tb +seed=1 +scenario=hold

# Without the codeword check accepts 12 crossings apart pass a second offset of the command lane
caught lanes_alignment_no_code_check 'FAIL  accepts 12 crossings apart: exactly one offset passed' \
  "the alignment case fails without the codeword check, as it must" \
  "the alignment case passed without the codeword check" \
  $out/no_code_check/tb +seed=1 +scenario=alignment

# Without the hold a frame cut at the old boundary after the preset is decoded
caught lanes_cut_no_command_hold 'FAIL  no command frame decoded from the cycle after the preset' \
  "the cut case fails when commands are decoded from the preset on, as it must" \
  "the cut case passed with commands decoded from the preset on" \
  $out/no_command_hold/tb +seed=1 +scenario=cut

# Timed 12 bit periods too early, every command word comes a crossing after the one its arrival gives
caught lanes_reference_command_early 'Assertion failed in tb_lanes.dut: command word of index' \
  "the reference case fails when commands are timed a crossing early, as it must" \
  "the reference case passed with commands timed a crossing early" \
  $out/command_early/tb +seed=1 +scenario=reference

# The division check must see a preset division that differs from the one the decisions take
caught lanes_preset_division_step 'preset_rest .* where the decisions give' \
  "the division check fails on a division stepped by 11, as it must" \
  "the division check passed a division stepped by 11" \
  $out/division_step/tb +seed=1 +scenario=preset
# Without the set from the divider reset, or with a copy that loses the hold, the switch case must read an
# accept from a cut frame or keep the command lane down
caught lanes_command_switch_no_set 'FAIL  no accept decoded from a cut frame from the second core edge' \
  "the switch case decodes an accept without clock_switching, as it must" \
  "the switch case passed without clock_switching" \
  $out/lanes/tb +seed=1 +scenario=command_switch +no_switch_set
caught lanes_command_switch_no_switch_hold 'FAIL  no accept decoded from a cut frame from the second core edge' \
  "the switch case fails when the decode ignores the hold, as it must" \
  "the switch case passed with the decode ignoring the hold" \
  $out/no_switch_hold/tb +seed=1 +scenario=command_switch
caught lanes_command_switch_hold_kept 'FAIL  command lane up -1 crossings after the restart' \
  "the switch case fails when the preset leaves the hold set, as it must" \
  "the switch case passed with the hold kept after the preset" \
  $out/switch_hold_kept/tb +seed=1 +scenario=command_switch
caught lanes_command_switch_hold_short 'FAIL  no accept decoded from a cut frame from the second core edge' \
  "the switch case fails when the hold ends at the first core edge, as it must" \
  "the switch case passed with the hold ending at the first core edge" \
  $out/switch_hold_short/tb +seed=1 +scenario=command_switch

# Beyond the gearing window R must be off when a right lane is the reference
log=$out/logs/lanes_reference_right_skew1990.log
timeout $limit $out/lanes/tb +seed=1 +scenario=reference +right_skew=1990 > $log 2>&1
if awk '/^reference: lane [0-9]+ latest/ { lane = $3 + 0 }
        /^  FAIL  R = / { if (lane >= 16) right++ }
        END { exit !(right >= 6) }' $log; then
  pass "lanes_reference_right_skew1990: R is off for the right reference lanes beyond the window, as it must be"
else
  fail "lanes_reference_right_skew1990: a right reference lane beyond the window went unnoticed (log $log)"
fi

# Beyond the window the right lanes take their bits one edge-clock edge off and R is one bit off
for skew in -110 1990; do
  log=$out/logs/lanes_right_skew$skew.log
  timeout $limit $out/lanes/tb +seed=3 +scenario=skew +right_skew=$skew > $log 2>&1
  if grep -q 'pass  every left lane arrival within' $log && grep -q 'FAIL  every right lane arrival within' $log; then
    pass "lanes_right_skew$skew: the right lanes' arrivals are off by a bit beyond the window, as they must be"
  else
    fail "lanes_right_skew$skew: skew $skew ps went unnoticed (log $log)"
  fi
done

# No false offset of the command lane may pass on any stream of codewords, and on parity and marker
# alone offset 4 must pass
log=$out/logs/command_offsets.log
if python3 $here/command_offsets.py > $log 2>&1; then
  pass "command_offsets: only the true offset of the command lane passes, on every stream of codewords"
else
  fail "command_offsets: a false offset of the command lane passes (log $log)"
fi
log=$out/logs/command_offsets_parity_only.log
if ! python3 $here/command_offsets.py --parity-only > $log 2>&1 && grep -q 'FAIL offset 4,' $log; then
  pass "command_offsets_parity_only: offset 4 passes on parity and marker alone, as it must"
else
  fail "command_offsets_parity_only: offset 4 went unnoticed on parity and marker alone (log $log)"
fi

# Segment lane cases of the field image
log=$out/logs/segments.log
JOBS=$jobs tests/unit/lanes/segments.sh > $log 2>&1
grep -E '^(PASS|FAIL) ' $log
count_results $log

echo "lanes: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
