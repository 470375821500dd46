#!/usr/bin/env bash
# Synthesis of the lane units alone, and an out-of-context timing run of one receiver
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/lanes/synth
mkdir -p $out
primitives=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v

echo "synth: sl_lanes alone (log $out/sl_lanes.log)"
yosys -q -l $out/sl_lanes.log -p "read_slang -D SYNTHESIS $primitives rtl/sl_reset_tree.sv rtl/sl_dpram.sv rtl/sl_lane_rx.sv rtl/sl_lane_side.sv rtl/sl_deskew.sv \
  rtl/sl_lanes.sv --top sl_lanes; synth_ecp5 -top sl_lanes -json $out/sl_lanes.json; \
  tee -q -o $out/sl_lanes_stat.txt stat"
grep -E '^ +[0-9]+ +(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|TRELLIS_FF|IDDRX2F|DELAYF)$' $out/sl_lanes_stat.txt

echo "synth: sl_output_serializer alone (log $out/serializer.log)"
yosys -q -l $out/serializer.log -p "read_slang -D SYNTHESIS $primitives rtl/sl_output_serializer.sv \
  --top sl_output_serializer; synth_ecp5 -top sl_output_serializer; tee -q -o $out/serializer_stat.txt stat"
grep -E '^ +[0-9]+ +(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|TRELLIS_FF|ODDRX2F)$' $out/serializer_stat.txt

# nextpnr rejects DELAYF and IDDRX2F out of context, so the receiver is cut at its I/O cell:
# the IDDRX2F outputs become inputs and the DELAYF controls become outputs.
echo "synth: one sl_lane_rx, cut at the I/O cell, placed and routed out of context at 160 MHz"
yosys -q -l $out/lane_rx.log -p "read_slang -D SYNTHESIS $primitives rtl/sl_dpram.sv rtl/sl_lane_rx.sv --top sl_lane_rx; \
  synth_ecp5 -top sl_lane_rx; tee -q -o $out/lane_rx_stat.txt stat; delete t:IDDRX2F t:DELAYF; \
  expose -input w:sample; expose w:load_n w:move w:direction; opt_clean; write_json $out/lane_rx_core.json"
grep -E '^ +[0-9]+ +(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|TRELLIS_FF)$' $out/lane_rx_stat.txt
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160 --seed 1 \
  --json $out/lane_rx_core.json --log $out/lane_rx_nextpnr.log > /dev/null 2>&1 || status=$?
grep -E 'Total LUT4s|Total DFFs|Max frequency' $out/lane_rx_nextpnr.log | tail -3
[ $status -eq 0 ] || echo "synth: nextpnr failed with status $status, see $out/lane_rx_nextpnr.log"
exit $status
