#!/usr/bin/env bash
# Out-of-context timing of every unit
#
# Usage: flow/ooc.sh [GROUP...]
# GROUP is matchers, backend, merge-field, lanes, lanes-field, control, router, readout or ethernet (all by default).
# SEEDS lists the nextpnr seeds (default "1 2 3"), FREQ the target in MHz (160).
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

groups=("$@")
[ ${#groups[@]} -gt 0 ] || groups=(matchers backend merge-field lanes lanes-field control router readout ethernet)
read -r -a seeds <<< "${SEEDS:-1 2 3}"
freq=${FREQ:-160}
failed=0

# Read the Fmax of one log, and fail on a missing or failing figure
check_log() {
  local name=$1 log=$2 fmax
  fmax=$(grep -E 'Max frequency for clock' "$log" 2>/dev/null | tail -n 1 | sed -E 's/.*: ([0-9.]+ MHz.*)/\1/' || true)
  if [ -z "$fmax" ]; then
    echo "ooc: $name has no timing result ($log)"
    failed=1
    return
  fi
  echo "ooc: $name  Fmax $fmax"
  case $fmax in
    *FAIL*) failed=1 ;;
  esac
}

# Place and route one synthesized unit with every seed side by side
place_unit() {
  local name=$1 top=$2 out=$3 seed
  for seed in "${seeds[@]}"; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq "$freq" \
      --seed "$seed" --json "$out/$top.json" --report "$out/report_$seed.json" \
      --log "$out/nextpnr_$seed.log" --quiet &
  done
  echo "ooc: placing and routing $name with seeds ${seeds[*]}"
  wait || failed=1
  grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD)$' "$out/stat.txt" | awk '{printf "%s %s  ", $2, $1}'
  echo
  for seed in "${seeds[@]}"; do
    check_log "$name seed $seed" "$out/nextpnr_$seed.log"
  done
}

for group in "${groups[@]}"; do
  case $group in
    matchers)
      for kind in wire strip; do
        scripts/ooc_matcher.sh "$kind" 5 "${seeds[@]}" || failed=1
        for seed in "${seeds[@]}"; do
          check_log "${kind}_matcher seed $seed" "build/matchers/ooc/${kind}_5_nowidelut/nextpnr_$seed.log"
        done
      done
      ;;

    backend)
      SEEDS="${seeds[*]}" FREQ=$freq tests/unit/backend/ooc.sh || failed=1
      ;;

    merge-field)
      out=build/ooc/merge_field
      top=ooc_merge_field
      files="rtl/sl_pkg.sv rtl/sl_dpram.sv rtl/sl_tag_delay.sv rtl/sl_merge.sv tests/unit/backend/ooc_wrappers.sv"
      mkdir -p "$out"
      echo "ooc: synthesizing the field-image merge unit into $out"
      yosys -q -l "$out/yosys_alone.log" -p "
        read_slang -D SYNTHESIS -G REGISTER_INPUTS=0 --top $top $files
        synth_ecp5 -nowidelut -top $top
        tee -q -o $out/stat.txt stat
      "
      yosys -q -l "$out/yosys.log" -p "
        read_slang -D SYNTHESIS --top $top $files
        synth_ecp5 -nowidelut -top $top -json $out/$top.json
      "
      python3 tests/unit/matchers/check_ebr.py "$out/$top.json" || failed=1
      place_unit merge-field $top "$out"
      for seed in "${seeds[@]}"; do
        comb=$(grep -E 'TRELLIS_COMB:' "$out/nextpnr_$seed.log" | tail -n 1 | awk '{print $3}' | tr -d / || true)
        echo "ooc: merge-field seed $seed  TRELLIS_COMB ${comb:-missing}"
        [ -n "$comb" ] || failed=1
      done
      ;;

    lanes)
      if [ -x tests/unit/lanes/ooc.sh ] || [ -f tests/unit/lanes/ooc.sh ]; then
        SEEDS="${seeds[*]}" FREQ=$freq bash tests/unit/lanes/ooc.sh || failed=1
      else
        echo "ooc: tests/unit/lanes/ooc.sh is missing, so the lanes are not timed"
        failed=1
      fi
      ;;

    lanes-field)
      SEEDS="${seeds[*]}" FREQ=$freq FIELD_IMAGE=1 bash tests/unit/lanes/ooc.sh || failed=1
      ;;

    control)
      for image in golden field; do
        IMAGE=$image SEEDS="${seeds[*]}" tests/unit/control/ooc.sh || failed=1
      done
      ;;

    readout)
      for image in golden field; do
        IMAGE=$image SEEDS="${seeds[*]}" tests/unit/readout/ooc.sh || failed=1
      done
      ;;

    ethernet)
      SEEDS="${seeds[*]}" tests/unit/ethernet_mac/ooc.sh || failed=1
      SEEDS="${seeds[*]}" tests/unit/ethernet_engine/ooc.sh || failed=1
      ;;

    router)
      out=build/ooc/router
      mkdir -p "$out"
      echo "ooc: synthesizing sl_router into $out"
      yosys -q -l "$out/yosys.log" -p "
        read_slang -D SYNTHESIS --top sl_router rtl/sl_pkg.sv rtl/sl_router.sv
        synth_ecp5 -nowidelut -top sl_router -json $out/sl_router.json
        tee -q -o $out/stat.txt stat
      "
      place_unit router sl_router "$out"
      ;;

    *)
      echo "ooc: unknown group $group"
      exit 2
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "ooc: FAIL"
  exit 1
fi
echo "ooc: PASS"
