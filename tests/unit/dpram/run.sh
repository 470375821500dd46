#!/usr/bin/env bash
# EBR wrapper: the cells of its synthesis branch against its behavioural branch
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh
unit_name=dpram
out=build/dpram
mkdir -p $out/logs

# Elaborate the synthesis branches of the RAM and of the hold buffer, keeping their DP16KD and LUT4 cells
for top in sl_dpram sl_hold_buffer; do
  echo "dpram: elaborating the synthesis branch of $top"
  parameters=$([ $top = sl_hold_buffer ] && echo "-G WIDTH=10")
  if ! yosys -q -l $out/yosys_$top.log -p "read_slang -D SYNTHESIS rtl/sl_dpram.sv --top $top $parameters
      proc; flatten; opt_clean; rename $top ${top}_cells; write_verilog -noattr -noexpr $out/${top}_cells.v" \
      > /dev/null 2>&1; then
    fail "yosys on the synthesis branch of $top (log $out/yosys_$top.log)"
    echo "dpram: FAIL"
    exit 1
  fi
done
if ! grep -q "DP16KD" $out/sl_dpram_cells.v || ! grep -q "LUT4" $out/sl_hold_buffer_cells.v; then
  fail "no DP16KD in the RAM's or no LUT4 in the buffer's synthesis branch"
  echo "dpram: FAIL"
  exit 1
fi

echo "dpram: building the testbench"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint --Mdir $out/obj --top-module tb_dpram -o tb_dpram \
     rtl/sl_dpram.sv $out/sl_dpram_cells.v $out/sl_hold_buffer_cells.v sim/ecp5_ebr.sv \
     tests/unit/dpram/tb_dpram.sv > $out/build.log 2>&1; then
  pass "build (log $out/build.log)"
else
  fail "build (log $out/build.log)"
  echo "dpram: FAIL"
  exit 1
fi

for seed in 1 2; do
  run_bench "seed$seed" $out/obj/tb_dpram +seed=$seed
done

echo "dpram: $passed passed, $failed failed in $SECONDS s"
if [ $failed -ne 0 ]; then
  echo "dpram: FAIL"
  exit 1
fi
echo "dpram: PASS"
