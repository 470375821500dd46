#!/usr/bin/env bash
# Lane block on its pins: placement, timing and register-to-register spans
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=${PINS_OUT:-build/lanes/pins}
seed=${SEED:-1}
rtl=${LANES_RTL:-"rtl/sl_reset_tree.sv rtl/sl_dpram.sv rtl/sl_lane_rx.sv rtl/sl_lane_side.sv rtl/sl_deskew.sv rtl/sl_lanes.sv"}
top=${PIN_TOP:-tests/unit/lanes/lanes_pin_top.sv}
mkdir -p $out

# Keep the constraints of the pins and clocks that the lane top has
grep -E '^(BLOCK|BANK|SYSCONFIG)|"(timing_clock|phy_clock|left_edge_clock|core_clock|command_lane|hit_lane|reserved_lane|output_lane)' \
  constraints/sl_top.lpf > $out/lanes.lpf

echo "pins: synthesizing lanes_pin_top (log $out/yosys.log)"
yosys -q -l $out/yosys.log -p "read_slang -D SYNTHESIS $(yosys-config --datdir)/lattice/cells_bb_ecp5.v \
  rtl/sl_clocking.sv $rtl $top --top lanes_pin_top; \
  synth_ecp5 -top lanes_pin_top -json $out/lanes_pin_top.json" || { echo "pins: FAIL yosys"; exit 1; }

echo "pins: nextpnr-ecp5 seed $seed (log $out/nextpnr.log)"
SPAN_PREFIX=lanes. SPAN_REPORT=$out/spans.txt nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static \
  --seed $seed --json $out/lanes_pin_top.json --lpf $out/lanes.lpf --report $out/report.json \
  --post-route tests/unit/lanes/spans.py --log $out/nextpnr.log > /dev/null 2>&1
status=$?
if [ ! -f $out/spans.txt ]; then
  echo "pins: FAIL, nextpnr stopped with status $status before routing ended"
  exit 1
fi

grep -E 'Max frequency for clock' $out/nextpnr.log | tail -4
head -6 $out/spans.txt
echo "pins: nextpnr status $status, spans in $out/spans.txt"
