#!/usr/bin/env bash
# Segment check of the merge units in the field image
#
# Usage: tests/unit/backend/check.sh
# SEED sets the testbench seed, JOBS the runs at once (3 by default), PLANTED=0 leaves out the planted copies.
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh

unit_name=segment_check
out=build/backend/segment_check
mkdir -p $out/logs
seed=${SEED:-1}
jobs=${JOBS:-3}
rtl=(rtl/sl_pkg.sv rtl/sl_dpram.sv rtl/sl_tag_delay.sv)

throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

# Build the testbench on one copy of the merge unit
build() {
  local name=$1 merge=$2
  rm -f $out/$name/tb
  # An elaboration $fatal is a USERFATAL warning in Verilator, which must stop the build
  verilator --binary --timing -j 1 -Wno-fatal -Werror-USERFATAL --x-assign unique --x-initial unique -Itests/unit \
    --Mdir $out/$name --top-module tb_segment_check -o tb tests/unit/backend/lint.vlt "${rtl[@]}" $merge \
    tests/unit/backend/tb_segment_check.sv > $out/logs/build_$name.log 2>&1
}

echo "segment_check: lint sl_merge in the field image"
verilator --lint-only -Wall tests/unit/backend/lint.vlt "${rtl[@]}" rtl/sl_merge.sv --top-module sl_merge \
  -GFIELD_IMAGE=1 > $out/logs/lint.log 2>&1
result $? "lint of sl_merge with FIELD_IMAGE=1 (log $out/logs/lint.log)"

# Planted faults: name and sed edit of a copy of sl_merge.sv
faults=()
while IFS='|' read -r name edit; do
  case $name in ''|'#'*) continue ;; esac
  faults+=("$name|$edit")
done < tests/cases/segment_check_faults.txt
[ ${#faults[@]} -gt 0 ] || fail "no planted faults in tests/cases/segment_check_faults.txt"

# The planted-fault check of the design runs this script on its own planted copy, so it leaves the
# copies of the list out with PLANTED=0
if [ "${PLANTED:-1}" = 0 ]; then
  echo "segment_check: PLANTED=0, the ${#faults[@]} planted copies of the list are not built or run"
  faults=()
fi

echo "segment_check: building the testbench and ${#faults[@]} planted copies"
build field rtl/sl_merge.sv &
for fault in "${faults[@]}"; do
  name=${fault%%|*}
  edit=${fault#*|}
  mkdir -p $out/$name
  sed "$edit" rtl/sl_merge.sv > $out/$name/sl_merge.sv
  if cmp -s rtl/sl_merge.sv $out/$name/sl_merge.sv; then
    fail "planted $name: the edit leaves sl_merge.sv unchanged, so nothing is planted"
    rm -f $out/$name/sl_merge.sv
    continue
  fi
  throttle
  build $name $out/$name/sl_merge.sv &
done
wait

if [ ! -x $out/field/tb ]; then
  fail "build of tb_segment_check, see $out/logs/build_field.log"
  echo "segment_check: $passed passed, $failed failed"
  exit 1
fi

# Each phase of the write bus to the crossing, then segment_strobe at both ends of its window
runs=()
for phase in 0 1 2; do
  runs+=("phase$phase +write_phase=$phase +segment_offset=4")
done
runs+=("offset3 +write_phase=0 +segment_offset=3" "offset5 +write_phase=0 +segment_offset=5")

echo "segment_check: running ${#runs[@]} testbench runs"
results=$out/logs/results.txt
: > $results
for entry in "${runs[@]}"; do
  read -r name arguments <<< "$entry"
  throttle
  # shellcheck disable=SC2086
  run_bench segment_check_$name $out/field/tb $arguments +verilator+seed+$seed +verilator+rand+reset+2 \
    +dump=$out/dump_$name.txt >> $results &
done
wait
sort $results
count_results $results

# Compare the testbench's reference with the model of the check
echo "segment_check: model cross-check of the testbench reference"
PYTHONPATH=. python3 tests/unit/backend/segment_reference.py $out/dump_phase0.txt > $out/logs/model_cross_check.log 2>&1
result $? "reference of the testbench equal to model/segments.py on every unit result (log $out/logs/model_cross_check.log)"
tail -n 1 $out/logs/model_cross_check.log

# Every planted copy must fail
for fault in "${faults[@]}"; do
  name=${fault%%|*}
  log=$out/logs/planted_$name.log
  if [ ! -x $out/$name/tb ]; then
    fail "planted $name: no build (log $out/logs/build_$name.log)"
    continue
  fi
  throttle
  {
    limited $out/$name/tb +write_phase=0 +segment_offset=4 +random=1000 > $log 2>&1
    if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' $log; then
      echo "PASS planted $name: caught, $(grep -m 1 -E '  FAIL ' $log | sed 's/^ *FAIL *//')"
    else
      echo "FAIL planted $name: not caught (log $log)"
    fi
  } >> $out/logs/planted.txt &
done
wait
if [ -f $out/logs/planted.txt ]; then
  sort $out/logs/planted.txt
  count_results $out/logs/planted.txt
  rm -f $out/logs/planted.txt
fi

echo "segment_check: $passed passed, $failed failed"
[ $failed -eq 0 ]
