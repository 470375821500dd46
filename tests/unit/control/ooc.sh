#!/usr/bin/env bash
# Control and flash controller timing out of context
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

# IMAGE=field times the control unit of the field image alone, since the flash controller is the same
image=${IMAGE:-golden}
case $image in
  golden) out=${OOC_OUT:-build/control/ooc}; overrides=""; designs="control flash" ;;
  field)  out=${OOC_OUT:-build/control/ooc-field}; overrides="-G FIELD_IMAGE=1"; designs="control" ;;
  *)      echo "ooc: IMAGE must be golden or field, not $image"; exit 1 ;;
esac
seeds=${SEEDS:-"1 2"}
control_target=${CONTROL_MHZ:-160}
flash_target=${FLASH_MHZ:-52}
primitives=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
mkdir -p $out

echo "ooc: synthesizing sl_control of the $image image (log $out/control_yosys.log)"
yosys -q -l $out/control_yosys.log -p "read_slang -D SYNTHESIS rtl/sl_pkg.sv rtl/sl_control.sv --top sl_control \
  $overrides; synth_ecp5 -top sl_control; tee -q -o $out/control_stat.txt stat; write_json $out/control.json" \
  || { echo "ooc: FAIL yosys on sl_control"; exit 1; }

# Cut the flash pins at their tristate buffers, which have no I/O cell out of context.
# Their data and enable become outputs, and the pins stay as inputs.
if [ $image = golden ]; then
  echo "ooc: synthesizing sl_flash (log $out/flash_yosys.log)"
  yosys -q -l $out/flash_yosys.log -p "read_slang -D SYNTHESIS $primitives rtl/sl_flash.sv --top sl_flash; \
    synth_ecp5 -top sl_flash; tee -q -o $out/flash_stat.txt stat; \
    expose t:\$_TBUF_ %ci:+[A,E] t:\$_TBUF_ %d; delete t:\$_TBUF_; opt_clean; write_json $out/flash.json" \
    || { echo "ooc: FAIL yosys on sl_flash"; exit 1; }
fi

# Place and route the control unit on every seed side by side, then the flash controller, since nextpnr uses one core
echo "ooc: nextpnr-ecp5 --placer static, sl_control at $control_target MHz, seeds $seeds"
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq $control_target --seed $seed \
    --json $out/control.json --report $out/control_seed$seed.json --log $out/control_seed$seed.log \
    > /dev/null 2>&1 &
done
wait
if [ $image = golden ]; then
  echo "ooc: nextpnr-ecp5 --placer static, sl_flash at $flash_target MHz, seeds $seeds"
  for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq $flash_target --seed $seed \
      --json $out/flash.json --report $out/flash_seed$seed.json --log $out/flash_seed$seed.log \
      > /dev/null 2>&1 &
  done
  wait
fi

# Read the cells from synthesis and the routed Fmax from each report
failed=0
printf '%-8s %6s %6s %6s %7s\n' unit LUT4 CCU2C FF DP16KD
for design in $designs; do
  cells=$(awk '$2 ~ /^(LUT4|CCU2C|TRELLIS_FF|DP16KD)$/ {count[$2] = $1}
    END {printf "%6d %6d %6d %7d", count["LUT4"], count["CCU2C"], count["TRELLIS_FF"], count["DP16KD"]}' \
    $out/${design}_stat.txt)
  printf '%-8s %s\n' $design "$cells"
done

printf '%-8s %-5s %9s %9s  %s\n' unit seed "target" "Fmax MHz" result
for design in $designs; do
  target=$control_target
  [ $design = flash ] && target=$flash_target
  for seed in $seeds; do
    report=$out/${design}_seed$seed.json
    if ! grep -q 'Program finished normally' $out/${design}_seed$seed.log 2>/dev/null || [ ! -f $report ]; then
      printf '%-8s %-5s %9s %9s  %s\n' $design $seed $target - "FAIL, no routed report ($out/${design}_seed$seed.log)"
      failed=$((failed + 1))
      continue
    fi
    fmax=$(python3 -c "
import json, sys
fmax = json.load(open('$report')).get('fmax') or sys.exit('no fmax section')
print('%.2f' % min(entry['achieved'] for entry in fmax.values()))
") || { echo "ooc: FAIL unreadable report $report"; failed=$((failed + 1)); continue; }
    comb=$(grep -E 'TRELLIS_COMB:' $out/${design}_seed$seed.log | tail -1 | awk '{print $3}' | tr -d /)
    result=pass
    awk -v f=$fmax -v t=$target 'BEGIN {exit !(f >= t)}' || { result=FAIL; failed=$((failed + 1)); }
    printf '%-8s %-5s %9s %9s  %s (TRELLIS_COMB %s)\n' $design $seed $target $fmax $result "$comb"
  done
done

echo "ooc: $failed results below target or missing"
[ $failed -eq 0 ]
