#!/usr/bin/env bash
# Back-end unit tests against the model
#
# Usage: tests/unit/backend/run.sh [CASE...]
# CASE is single, edges, two, noise, mixed or busy (all of them, and the segment check, by default).
# SEED sets the vector seed.
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/backend
seed=${SEED:-1}
cases=("$@")
whole=$([ ${#cases[@]} -eq 0 ] && echo 1 || echo 0)
[ ${#cases[@]} -gt 0 ] || cases=(single edges two noise mixed busy)
mkdir -p "$out/vectors"

units=(sl_edge_filter sl_strip_rank sl_merge sl_sort sl_output_frame)
rtl=(rtl/sl_pkg.sv rtl/sl_dpram.sv rtl/sl_tag_delay.sv)
for unit in "${units[@]}"; do
  rtl+=(rtl/$unit.sv)
done

# Lint every unit, and the edge filter once more with strip tracks
for top in "${units[@]}" ooc_strip_filter; do
  echo "backend: lint $top"
  verilator --lint-only -Wall tests/unit/backend/lint.vlt "${rtl[@]}" tests/unit/backend/ooc_wrappers.sv \
    --top-module $top
done

echo "backend: build tb_backend"
verilator --binary --timing -j 8 -Wno-fatal --x-assign unique --x-initial unique -Itests/unit \
  --Mdir "$out/tb_backend" --top-module tb_backend -o tb_backend tests/unit/backend/lint.vlt \
  "${rtl[@]}" tests/unit/backend/backend_vectors.sv tests/unit/backend/tb_backend.sv > "$out/tb_backend.build.log"

echo "backend: model tables into $out/tables, and with another bank 1 into $out/busy_tables"
python3 -m model tables --out "$out/tables"
python3 -m model tables --bank1 wrong_pairing --out "$out/busy_tables"

# Let the testbench switch the bank of a model case, whose two window banks are the same
python3 - "$out/tables" <<'EOF'
import pathlib, sys
for path in sorted(pathlib.Path(sys.argv[1]).glob("window_*.hex")):
    words = path.read_text().split()
    if words[:2048] != words[2048:4096]:
        sys.exit(f"backend: FAIL, the banks of {path} differ, so the testbench cannot switch them")
EOF

status=0
run() {
  local log=$1
  shift
  if ! "$out/tb_backend/tb_backend" "$@" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1; then
    status=1
  fi
  grep -E 'MISMATCH|FAIL|PASS|checked' "$log" | head -n 12
}

# Give each case its tables, and the bank switch of the testbench where both banks are the same
case_setup() {
  tables=$out/tables
  bank_args=(+switch_bank)
  case $1 in
    busy) tables=$out/busy_tables; bank_args=() ;;
    two)  tables=$out/vectors/two_tables; bank_args=() ;;
  esac
}

for name in "${cases[@]}"; do
  vectors=$out/vectors/$name.txt
  case_setup "$name"
  echo "backend: vectors of case $name, seed $seed"
  case $name in
    busy)
      python3 tests/unit/backend/busy_vectors.py --tables "$tables" --seed "$seed" --out "$vectors" ;;
    two)
      python3 -m model vectors --case two --seed "$seed" --tables "$tables" --out "$vectors" ;;
    *)
      python3 -m model vectors --case "$name" --seed "$seed" --out "$vectors" ;;
  esac

  echo "backend: case $name, tables preloaded"
  run "$out/tb_backend_$name.log" +vectors="$vectors" +tables="$tables" "${bank_args[@]}"
done

# Load the window tables through the write slot at every phase to the crossing
for name in "${cases[@]}"; do
  [ "$name" = mixed ] || [ "$name" = busy ] || continue
  case_setup "$name"
  for phase in 0 1 2; do
    echo "backend: case $name, window tables written at phase $phase"
    run "$out/tb_backend_${name}_load$phase.log" +vectors="$out/vectors/$name.txt" +load="$tables" \
      "${bank_args[@]}" +write_phase=$phase
  done
done

# Plant a wrong candidate in one crossing, which the testbench must report
planted=$out/vectors/planted.txt
python3 - "$out/vectors/${cases[0]}.txt" "$planted" <<'PLANT'
import sys
lines = open(sys.argv[1]).read().splitlines()
for number, line in enumerate(lines):
    fields = line.split()
    for position, field in enumerate(fields):
        if field.startswith("c1=") and int(field[3:], 16):
            fields[position] = f"c1={int(field[3:], 16) ^ 0x10:04x}"
            lines[number] = " ".join(fields)
            open(sys.argv[2], "w").write("\n".join(lines) + "\n")
            sys.exit(0)
sys.exit("no crossing with a candidate to plant a fault in")
PLANT
echo "backend: planted fault, the testbench must fail"
case_setup "${cases[0]}"
if "$out/tb_backend/tb_backend" +vectors="$planted" +tables="$tables" "${bank_args[@]}" \
    > "$out/tb_backend_planted.log" 2>&1; then
  echo "backend: the planted fault was not caught"
  status=1
else
  grep -E 'MISMATCH' "$out/tb_backend_planted.log" | head -n 2
  echo "backend: planted fault caught"
fi

# The segment check runs with the whole list, and tests/unit/backend/check.sh runs it alone
if [ $whole = 1 ]; then
  echo "backend: segment check of the field image"
  tests/unit/backend/check.sh || status=1
else
  echo "backend: segment check of the field image left out, because cases were named (run tests/unit/backend/check.sh)"
fi

if [ $status -ne 0 ]; then
  echo "backend: FAIL"
  exit 1
fi
echo "backend: PASS"
