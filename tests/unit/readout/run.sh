#!/usr/bin/env bash
# Readout unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh

out=build/readout
here=tests/unit/readout
seeds=${SEEDS:-"1 2 3"}
field_seeds=${FIELD_SEEDS:-"11 12"}
crossings=${CROSSINGS:-150000}
mkdir -p $out/logs

echo "readout: lint sl_readout"
if verilator --lint-only -Wall $here/lint.vlt rtl/sl_pkg.sv rtl/sl_dpram.sv rtl/sl_readout.sv --top-module sl_readout \
  > $out/logs/lint.log 2>&1; then
  pass "lint"
else
  fail "lint (log $out/logs/lint.log)"
fi

echo "readout: planting faults in a copy under $out/planted"
python3 $here/plant.py $out/planted || fail "planting the faults"

# Build the testbench with the sort output 35 cycles after the deskew read, and
# once more with 40 to show that the unit follows its parameter
echo "readout: building tb_readout (logs $out/logs/build*.log)"
build() {
  local unit=${unit:-rtl/sl_readout.sv}
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ps/1ps --x-assign unique --x-initial unique \
    --Mdir $out/$1 --top-module tb_readout -o tb_readout "${@:2}" $here/lint.vlt rtl/sl_pkg.sv \
    rtl/sl_dpram.sv $unit $here/tb_readout.sv > $out/logs/build_$1.log 2>&1
}
build tb &
build tb40 -GCANDIDATE_CYCLES=40 &
build field -GFIELD_IMAGE=1 -GCANDIDATE_CYCLES=42 &
unit=$out/planted/sl_readout.sv build field_planted -GFIELD_IMAGE=1 -GCANDIDATE_CYCLES=42 &
wait
for binary in tb tb40 field field_planted; do
  if [ ! -x $out/$binary/tb_readout ] || grep -q '%Error' $out/logs/build_$binary.log; then
    fail "build of $binary (log $out/logs/build_$binary.log)"
    echo "readout: $passed passed, $failed failed"
    exit 1
  fi
done

# Run the seeds side by side, then compare their events with the model
echo "readout: seeds $seeds, and seed 40 with the sort output 40 cycles after the deskew read, $crossings crossings each"
for seed in $seeds; do
  $out/tb/tb_readout +verilator+seed+$seed +crossings=$crossings +dump=$out/events_seed$seed.txt \
    > $out/logs/seed$seed.log 2>&1 &
done
$out/tb40/tb_readout +verilator+seed+40 +crossings=$crossings +dump=$out/events_seed40.txt \
  > $out/logs/seed40.log 2>&1 &
wait
for seed in $seeds 40; do
  log=$out/logs/seed$seed.log
  grep -E '^readout: (events|copies|flags|resets|discarded)' $log | sed "s/^readout:/  seed $seed:/"
  if grep -q '^readout: PASS' $log; then
    pass "seed $seed"
  else
    fail "seed $seed (log $log)"
    grep -E '^FAIL|%Error' $log | head -n 5
  fi
  if python3 $here/check_events.py $out/events_seed$seed.txt > $out/logs/model_seed$seed.log 2>&1; then
    pass "seed $seed against model/readout.py: $(grep -oE '[0-9]+ events compared' $out/logs/model_seed$seed.log)"
  else
    fail "seed $seed against model/readout.py (log $out/logs/model_seed$seed.log)"
  fi
done

# Field image: format version 2 with the segment words, the sort output 42 cycles after the deskew read
echo "readout: field image, seeds $field_seeds, $crossings crossings each"
for seed in $field_seeds; do
  $out/field/tb_readout +verilator+seed+$seed +crossings=$crossings +dump=$out/events_field$seed.txt \
    > $out/logs/field$seed.log 2>&1 &
done
wait
for seed in $field_seeds; do
  log=$out/logs/field$seed.log
  grep -E '^readout: (events|copies|flags|resets|crossing reads|masked|marks)' $log \
    | sed "s/^readout:/  field seed $seed:/"
  if grep -q '^readout: PASS' $log; then
    pass "field seed $seed"
  else
    fail "field seed $seed (log $log)"
    grep -E '^FAIL|%Error' $log | head -n 5
  fi
  if python3 $here/check_events.py --field $out/events_field$seed.txt > $out/logs/model_field$seed.log 2>&1; then
    pass "field seed $seed against model/readout.py: $(grep -oE '[0-9]+ events compared' $out/logs/model_field$seed.log)"
  else
    fail "field seed $seed against model/readout.py (log $out/logs/model_field$seed.log)"
  fi
done

# Every check must catch its planted fault
plants=(
  "latency|^FAIL words"
  "sort_late|crossing 35 cycles ago has no candidate strobe"
  "sort_early|candidate strobe without a crossing"
  "event_reset|^FAIL event_number"
  "lost_count|^FAIL accepts_lost"
  "relock|^FAIL synchronized"
  "capacity|^FAIL drop rule"
  "dropped|^FAIL events_dropped"
  "missing|^FAIL missing"
  "skip_ignored|^FAIL words"
  "short|^FAIL coverage"
)
# Plants of the field build, run as field_NAME
field_plants=(
  "version|^FAIL words: event [0-9]+ word 0 is 02"
  "mark_shift|^FAIL words: event [0-9]+ word (3|16|29) is"
  "segment_order|^FAIL words: event [0-9]+ word 4[23] is"
  "masked_word|^FAIL words: event [0-9]+ word 4[23] is"
  "lost_segments|^FAIL words: event [0-9]+ word 4[23] is"
  "lost_mark|^FAIL words: event [0-9]+ word (3|16|29) is"
  "crossing_number|^FAIL crossing_read"
  "copy_long|^FAIL drop rule: event [0-9]+ stored, expected a drop"
  "short|^FAIL coverage"
)
for entry in "${field_plants[@]}"; do
  plants+=("field_$entry")
done
echo "readout: ${#plants[@]} planted faults"
for entry in "${plants[@]}"; do
  name=${entry%%|*}
  length=60000
  [ ${name#field_} = short ] && length=4000
  binary=$out/tb/tb_readout
  [ ${name#field_} != $name ] && binary=$out/field/tb_readout
  $binary +verilator+seed+1 +crossings=$length +plant=${name#field_} > $out/logs/plant_$name.log 2>&1 &
done
wait
for entry in "${plants[@]}"; do
  name=${entry%%|*}
  pattern=${entry#*|}
  log=$out/logs/plant_$name.log
  if grep -q '^readout: PASS' $log; then
    fail "plant $name passed"
  elif grep -qE "$pattern" $log; then
    pass "plant $name caught: $(grep -m1 -E "$pattern" $log | sed -E 's/^\[[0-9]+\] //' | cut -c1-90)"
  else
    fail "plant $name failed without the expected message (log $log)"
  fi
done

# The model check must catch one flipped hit bit in a dump
first=$(echo $seeds | awk '{print $1}')
python3 - $out/events_seed$first.txt $out/events_planted.txt <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
fields = lines[1].split()
fields[4] = f"{int(fields[4], 16) ^ (1 << 100):080x}"
lines[1] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
if python3 $here/check_events.py $out/events_planted.txt > $out/logs/model_planted.log 2>&1; then
  fail "plant model_hit passed"
elif grep -q 'MISMATCH' $out/logs/model_planted.log; then
  pass "plant model_hit caught: $(grep -m1 MISMATCH $out/logs/model_planted.log | cut -c1-90)"
else
  fail "plant model_hit failed without a mismatch (log $out/logs/model_planted.log)"
fi

# Faults planted in the segment part and the skip of the unit, and the planted copy with every fault off
mutants=(
  "version|^FAIL words: event [0-9]+ word 0 is 01"
  "mark_swap|^FAIL words: event [0-9]+ word (3|16|29) is"
  "cut_mark|^FAIL words: event [0-9]+ word (3|16|29) is"
  "lost_segments|^FAIL words: event [0-9]+ word 4[23] is"
  "segment_order|^FAIL words: event [0-9]+ word 4[23] is"
  "number_read|^FAIL crossing_read"
  "synchronized_read|^FAIL crossing_read"
  "skip_unsynchronized|^FAIL crossing_read"
  "skip_wrap|^FAIL crossing_read"
)
echo "readout: ${#mutants[@]} faults planted in the unit"
for entry in "${mutants[@]}"; do
  name=${entry%%|*}
  $out/field_planted/tb_readout +verilator+seed+1 +crossings=60000 +mutant=$name > $out/logs/mutant_$name.log 2>&1 &
done
$out/field_planted/tb_readout +verilator+seed+1 +crossings=60000 > $out/logs/mutant_off.log 2>&1 &
wait
for entry in "${mutants[@]}"; do
  name=${entry%%|*}
  pattern=${entry#*|}
  log=$out/logs/mutant_$name.log
  if grep -q '^readout: PASS' $log; then
    fail "mutant $name passed"
  elif grep -qE "$pattern" $log; then
    pass "mutant $name caught: $(grep -m1 -E "$pattern" $log | cut -c1-90)"
  else
    fail "mutant $name failed without the expected message (log $log)"
  fi
done
if grep -q '^readout: PASS' $out/logs/mutant_off.log; then
  pass "planted copy with every fault off"
else
  fail "planted copy with every fault off (log $out/logs/mutant_off.log)"
fi

# The field model check must catch one flipped bit of a segment word
first_field=$(echo $field_seeds | awk '{print $1}')
python3 - $out/events_field$first_field.txt $out/events_field_planted.txt <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
fields = lines[0].split()
fields[3 + 42] = f"{int(fields[3 + 42], 16) ^ (1 << 12):08x}"
lines[0] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
if python3 $here/check_events.py --field $out/events_field_planted.txt > $out/logs/model_field_planted.log 2>&1; then
  fail "plant model_segment passed"
elif grep -q 'MISMATCH' $out/logs/model_field_planted.log; then
  pass "plant model_segment caught: $(grep -m1 MISMATCH $out/logs/model_field_planted.log | cut -c1-90)"
else
  fail "plant model_segment failed without a mismatch (log $out/logs/model_field_planted.log)"
fi

# Four-state run of the netlist with Icarus, and once without the configuration values
echo "readout: four-state run with Icarus (logs $out/logs/four_state*.log)"
four_state() {
  yosys -q -p "read_slang -D SYNTHESIS rtl/sl_pkg.sv rtl/sl_dpram.sv rtl/sl_readout.sv --top sl_readout; proc; opt; \
    memory -nomap; opt_clean; $2 write_verilog -noattr $out/netlist_$1.v" > $out/logs/four_state_$1.log 2>&1 \
    && iverilog -g2005 -o $out/four_state_$1 $out/netlist_$1.v $here/lut4_x.v $here/tb_readout_x.v >> $out/logs/four_state_$1.log 2>&1 \
    && vvp -n $out/four_state_$1 >> $out/logs/four_state_$1.log 2>&1
}
four_state plain ""
if grep -q '^readout x: PASS' $out/logs/four_state_plain.log; then
  pass "four-state: $(grep -m1 'cycles with unknown' $out/logs/four_state_plain.log | sed 's/^readout x: //')"
else
  fail "four-state (log $out/logs/four_state_plain.log)"
fi
four_state noinit "attrmap -remove init;"
if grep -q '^readout x: FAIL' $out/logs/four_state_noinit.log; then
  pass "plant noinit caught: $(grep -m1 '^FAIL' $out/logs/four_state_noinit.log | cut -c1-90)"
else
  fail "plant noinit not caught (log $out/logs/four_state_noinit.log)"
fi

echo "readout: $passed passed, $failed failed"
[ $failed -eq 0 ]
