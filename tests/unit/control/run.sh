#!/usr/bin/env bash
# Control, bus bridge, flash controller and flash image tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh

# "benches" builds and runs the five testbenches alone, without the lint, the planted copies, the bad inputs and
# the flash image: the check of the planted-fault rows in sl_control.sv and sl_flash.sv
mode=${1:-all}
case $mode in
  all|benches) ;;
  *) echo "control: FAIL unknown mode $mode (all or benches)"; exit 2 ;;
esac
out=${CONTROL_OUT:-build/control}
here=tests/unit/control
rm -rf $out/logs $out/image
mkdir -p $out/logs $out/image
verilate="verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests/unit -I$here"
flash_files="sim/ecp5_clocks.sv sim/flash_model.sv"

if [ $mode = all ]; then
  echo "control: lint"
  if verilator --lint-only -Wall rtl/lint.vlt sim/ecp5_clocks.sv rtl/sl_flash.sv --top-module sl_flash \
       > $out/logs/lint_flash.log 2>&1 \
     && verilator --lint-only -Wall rtl/lint.vlt rtl/sl_pkg.sv rtl/sl_control.sv --top-module sl_control \
       > $out/logs/lint_control.log 2>&1; then
    pass "lint of sl_flash and sl_control"
  else
    fail "lint, see $out/logs/lint_*.log"
  fi

  echo "control: planting faults in copies under $out/planted"
  python3 $here/plant.py $out/planted || fail "planting the faults"
fi

# Build the testbenches, with the planted copies and the two flash images in the full run, side by side. Each
# build is named by its folder; a folder ending in _planted takes the planted copies.
# The field build reaches the check counters for their wrap through this path
counters=+define+COUNTERS=control.check_registers
build() {
  local name=$1 top=$2 control=rtl/sl_control.sv flash=rtl/sl_flash.sv bridge=rtl/sl_bus_bridge.sv; shift 2
  if [[ $name == *_planted ]]; then
    control=$out/planted/sl_control.sv flash=$out/planted/sl_flash.sv bridge=$out/planted/sl_bus_bridge.sv
  fi
  local files
  case $top in
    tb_flash) files="$flash_files $flash" ;;
    tb_bridge) files="rtl/sl_pkg.sv $control $bridge" ;;
    *) files="rtl/sl_pkg.sv $control" ;;
  esac
  # shellcheck disable=SC2086
  $verilate --top-module $top -Mdir $out/$name -o tb "$@" $files $here/$top.sv > $out/logs/build_$name.log 2>&1
}
binaries="flash control control_field control_golden bridge"
[ $mode = all ] && binaries="$binaries flash_planted control_planted control_field_planted control_golden_planted \
  bridge_planted"
echo "control: building $binaries"
for binary in $binaries; do
  case $binary in
    flash*) build $binary tb_flash & ;;
    control_field*) build $binary tb_control_field $counters & ;;
    control_golden*) build $binary tb_control_field -GFIELD_IMAGE=0 & ;;
    control*) build $binary tb_control & ;;
    bridge*) build $binary tb_bridge & ;;
  esac
done
if [ $mode = all ]; then
  (
    yosys -q -p "synth_ecp5 -top flash_blank -json $out/image/blank.json" tests/cases/flash_blank.v \
    && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/image/blank.json \
         --lpf tests/cases/flash_blank.lpf --textcfg $out/image/blank.config --quiet --log $out/image/nextpnr.log \
    && ecppack --usercode 1 $out/image/blank.config $out/image/golden.bit \
    && ecppack --usercode 2 $out/image/blank.config $out/image/field.bit
  ) > $out/logs/build_images.log 2>&1 &
fi
wait

for binary in $binaries; do
  [ -x $out/$binary/tb ] || fail "build of $binary, see $out/logs/build_$binary.log"
done

# Run a testbench on a bad input, which must fail the named check
run_bad() {
  local name=$1 expected=$2; shift 2
  local log=$out/logs/bad_$name.log
  timeout 120 "$@" > $log 2>&1
  if grep -qF "FAIL  $expected" $log; then
    pass "$name fails as it must: $expected"
  else
    fail "$name did not fail \"$expected\" (log $log)"
  fi
}

echo "control: testbenches"
run_bench tb_flash timeout 120 $out/flash/tb
run_bench tb_control timeout 120 $out/control/tb
run_bench tb_control_field timeout 120 $out/control_field/tb
run_bench tb_control_field_golden timeout 120 $out/control_golden/tb
run_bench tb_bridge timeout 120 $out/bridge/tb
if [ $mode = benches ]; then
  echo "control: $passed passed, $failed failed (testbenches alone)"
  [ $failed -eq 0 ] && [ $passed -eq 5 ]
  exit
fi

echo "control: bad inputs and planted faults, each must fail its check"
bad_runs=(
  "field_early_request|INNER_CONTROL read in the first cycle after the reset keeps 0x1F1|$out/control_field/tb +bad=early"
  "field_status|SEGMENT_STATUS with lane 1 masked and late, lane 0 up|$out/control_field/tb +bad=status"
  "field_kept|CHECK_KEPT after 300 crossings|$out/control_field/tb +bad=kept"
  "field_count_cycle|CHECK_KEPT read 0 cycles after a count contains the count|$out/control_field/tb +bad=count_cycle"
  "field_boundary|INNER_CONTROL write at phase 0: old value at the boundaries|$out/control_field/tb +bad=boundary"
  "field_firmware|FIRMWARE reads 0x0201 with the field bit|$out/control_field_planted/tb +mutant=field_firmware"
  "field_survive|INNER_CONTROL read in the first cycle after the reset keeps 0x1F1|$out/control_field_planted/tb +mutant=field_survive"
  "field_in_reset|check outputs kept during the reset|$out/control_field_planted/tb +mutant=field_in_reset"
  "field_slow_read|SEGMENT_ARRIVAL of lane 0, measured, lag 1, arrival 17|$out/control_field_planted/tb +mutant=field_slow_read"
  "field_status_bits|SEGMENT_STATUS with lane 0 masked and late, lane 1 up|$out/control_field_planted/tb +mutant=field_status"
  "field_bank|segment word to unit 0: one write of kind 3|$out/control_field_planted/tb +mutant=field_bank"
  "field_lost|CHECK_KEPT after 300 crossings|$out/control_field_planted/tb +mutant=field_lost"
  "field_segment_mask|SEGMENT_COUNT of lane 0 after 300 crossings|$out/control_field_planted/tb +mutant=field_segment_mask"
  "field_wrap|CHECK_KEPT after wrapping|$out/control_field_planted/tb +mutant=field_wrap"
  "field_clear|SEGMENT_COUNT of lane 0 cleared by the reset|$out/control_field_planted/tb +mutant=field_clear"
  "field_late|INNER_CONTROL write at phase 0: one change, seen in the cycle of done|$out/control_field_planted/tb +mutant=field_late"
  "field_index|segment word to index 4: no write that a merge unit or another table takes|$out/control_field_planted/tb +mutant=field_index"
  "golden_known|read of 0x0090 refused|$out/control_golden_planted/tb +mutant=golden_known"
  "flash_corrupt|page 0x010100 holds the buffer|$out/flash/tb +bad=corrupt"
  "flash_early_request|command in the first cycle after the reset gets busy|$out/flash/tb +bad=early"
  "model_unprotected|model: erase of the golden slot ignored and flagged|$out/flash/tb +probe_status1=00"
  "flash_golden|erase at 0xC00000 refused|$out/flash_planted/tb +mutant=golden"
  "flash_unaligned|program at unaligned 0x010180 refused|$out/flash_planted/tb +mutant=unaligned"
  "flash_busy|FLASH_COMMAND during the erase gets busy|$out/flash_planted/tb +mutant=busy"
  "flash_no_poll|FLASH_STATUS busy while the erase finishes|$out/flash_planted/tb +mutant=no_poll"
  "flash_reboot_delay|reconfigure_n pulled low|$out/flash_planted/tb +mutant=reboot_delay"
  "flash_reboot_key|REBOOT with a wrong key refused|$out/flash_planted/tb +mutant=reboot_key"
  "flash_nibble|page 0x010100 reads back through FLASH_BUFFER|$out/flash_planted/tb +mutant=nibble"
  "flash_contention|no cycle with both sides driving a pin|$out/flash_planted/tb +mutant=contention"
  "flash_opcode|no protocol error in the model|$out/flash_planted/tb +mutant=opcode"
  "flash_clock_mode|flash clock at half the monitor clock|$out/flash_planted/tb +mutant=clock_mode"
  "flash_late_reset|command in the first cycle after the reset gets busy|$out/flash_planted/tb +mutant=late_reset"
  "control_early_request|BOARD_ID read in the first cycle after the reset|$out/control/tb +bad=early"
  "control_range|ACCEPT_LATENCY 401 refused|$out/control_planted/tb +mutant=range"
  "control_survive|ACCEPT_LATENCY read in the first cycle after the reset keeps 300|$out/control_planted/tb +mutant=survive"
  "control_zero_latency|READOUT_CONTROL write of 1 refused while the latency is 0|$out/control_planted/tb +mutant=zero_latency"
  "control_counters|ACCEPTS_LOST (|$out/control_planted/tb +mutant=counters"
  "control_synchronized|STATUS with the counter synchronized|$out/control_planted/tb +mutant=synchronized"
  "control_late_reset|BOARD_ID read in the first cycle after the reset|$out/control_planted/tb +mutant=late_reset"
  "control_lane_early|LANE_ERRORS of lane 5|$out/control_planted/tb +mutant=lane_early"
  "control_decode_kept|BOARD_ID read after a withdrawn write|$out/control_planted/tb +mutant=decode_kept"
  "control_golden_segment|read of 0x0090 refused|$out/control_planted/tb +mutant=golden_segment"
  "bridge_no_cancel|stop 0 edges after the offer, not yet at the control unit: cancelled|$out/bridge_planted/tb +mutant=no_cancel"
)
results=$out/logs/bad_results.txt
: > $results
for entry in "${bad_runs[@]}"; do
  IFS='|' read -r name expected command <<< "$entry"
  # shellcheck disable=SC2086
  run_bad "$name" "$expected" $command >> $results &
done
# A planted fault must leave the testbench clean when it is off
run_bench tb_flash_planted_off timeout 120 $out/flash_planted/tb
run_bench tb_control_planted_off timeout 120 $out/control_planted/tb
run_bench tb_control_field_planted_off timeout 120 $out/control_field_planted/tb
run_bench tb_control_field_golden_planted_off timeout 120 $out/control_golden_planted/tb
run_bench tb_bridge_planted_off timeout 120 $out/bridge_planted/tb
wait
sort $results
count_results $results

echo "control: flash image"
image=$out/image
if [ -f $image/field.bit ] && [ -f $image/golden.bit ]; then
  if python3 scripts/flash_image.py assemble --field $image/field.bit --golden $image/golden.bit \
       -o $image/flash.bin > $image/assemble.log 2>&1; then
    pass "flash_image.py assemble"
  else
    fail "flash_image.py assemble (log $image/assemble.log)"
  fi
  # Compare the jump page with the one that ecpmulti writes for a golden image at 0xC00000
  ecpmulti --input $image/field.bit --input $image/field.bit --address 0xE00000 --golden $image/golden.bit \
    --goldenaddr 0xC00000 --flashsize 128 $image/ecpmulti.bin > $image/ecpmulti.log 2>&1
  jump_bytes=$(( $(stat -c %s $image/ecpmulti.bin 2>/dev/null || echo 0) - 0xFFFF00 ))
  if [ $jump_bytes -gt 32 ] \
     && cmp -s -n $jump_bytes <(tail -c +$((0xFFFF00 + 1)) $image/ecpmulti.bin) \
          <(tail -c +$((0xFFFF00 + 1)) $image/flash.bin); then
    pass "jump page equals the $jump_bytes bytes that ecpmulti --golden writes at 0xFFFF00"
  else
    fail "jump page differs from ecpmulti's (log $image/ecpmulti.log)"
  fi

  cp $image/flash.bin $image/wrong_jump.bin
  xxd -r -p tests/cases/flash_jump_wrong_address.hex \
    | dd of=$image/wrong_jump.bin bs=1 seek=$((0xFFFF00)) conv=notrunc status=none
  python3 scripts/flash_image.py check $image/flash.bin --field $image/field.bit --golden $image/golden.bit \
    > $image/check.log 2>&1 &
  check_job=$!
  python3 scripts/flash_image.py check $image/flash.bin --field $image/golden.bit --golden $image/field.bit \
    > $image/check_swapped.log 2>&1 &
  swapped_job=$!
  python3 scripts/flash_image.py check $image/wrong_jump.bin > $image/check_wrong_jump.log 2>&1
  wrong_jump_status=$?
  wait $check_job
  check_status=$?
  wait $swapped_job
  swapped_status=$?
  if [ $check_status -eq 0 ] && grep -q "check passed" $image/check.log; then
    pass "flash_image.py check: $(grep -c 'matches' $image/check.log) images and the jump to 0xc00000 read back"
  else
    fail "flash_image.py check (log $image/check.log)"
  fi
  if [ $wrong_jump_status -ne 0 ] && grep -q "jump command to 0x400000" $image/check_wrong_jump.log; then
    pass "flash_image.py check fails on the jump to 0x400000 of tests/cases/flash_jump_wrong_address.hex"
  else
    fail "flash_image.py check passed a wrong jump address (log $image/check_wrong_jump.log)"
  fi
  if [ $swapped_status -ne 0 ] && grep -q "differs from" $image/check_swapped.log; then
    pass "flash_image.py check fails on swapped images"
  else
    fail "flash_image.py check passed swapped images (log $image/check_swapped.log)"
  fi
else
  fail "flash images not built (log $out/logs/build_images.log)"
fi

echo "control: $passed passed, $failed failed"
[ $failed -eq 0 ]
