#!/usr/bin/env bash
# Lane block size by function
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=${SIZE_OUT:-build/lanes/size}
mkdir -p $out
primitives=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
sources=${SIZE_SOURCES:-$(echo rtl/sl_reset_tree.sv rtl/sl_dpram.sv rtl/sl_lane_*.sv rtl/sl_deskew.sv rtl/sl_lanes.sv)}

# Synthesize as the full flow does, sl_lanes flattened, then again with every submodule kept
# SIZE_REPORT_ONLY=1 reads the netlists of an earlier run instead.
if [ "${SIZE_REPORT_ONLY:-0}" != 1 ]; then
  echo "size: sl_lanes flattened (log $out/flat.log)"
  yosys -q -l $out/flat.log -p "read_slang -D SYNTHESIS $primitives $sources --top sl_lanes; \
    synth_ecp5 -top sl_lanes; tee -q -o $out/flat_stat.json stat -json"

  echo "size: sl_lanes with its submodules kept, one module per instance (log $out/kept.log)"
  yosys -q -l $out/kept.log -p "read_slang --keep-hierarchy -D SYNTHESIS $primitives $sources --top sl_lanes; \
    setattr -mod -set keep_hierarchy 1 sl_lane_* sl_deskew*; \
    synth_ecp5 -top sl_lanes; tee -q -o $out/kept_stat.json stat -json; write_json $out/kept.json"
fi

# Sum the cells of each module group
python3 - $out/flat_stat.json $out/kept_stat.json <<'EOF' | tee $out/size.txt
import json, re, sys

def counts(module):
    cells = module.get("num_cells_by_type", {})
    # a TRELLIS_DPR16X4 takes the LUTs of a slice, as in the utilisation table
    return (cells.get("LUT4", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0), cells.get("TRELLIS_DPR16X4", 0),
            cells.get("CCU2C", 0), cells.get("TRELLIS_FF", 0))

flat = json.load(open(sys.argv[1]))
kept = json.load(open(sys.argv[2]))
if "design" not in flat or "modules" not in kept:
    sys.exit("size: stat report without a design or modules section")

groups = {}
for name, module in kept["modules"].items():
    plain = re.sub(r"^\\|^\$paramod\\", "", name).split("\\")[0].split("$")[0]
    if plain.startswith("sl_lanes"):
        plain = "sl_lanes (own logic)"
    elif not plain.startswith("sl_"):
        continue
    entry = groups.setdefault(plain, [0, 0, 0, 0, 0])
    entry[0] += 1
    for i, value in enumerate(counts(module)):
        entry[i + 1] += value

print(f"{'Module':28s} {'Inst':>5s} {'LUT4':>7s} {'DPR16X4':>8s} {'CCU2C':>6s} {'FF':>6s}")
total = [0, 0, 0, 0]
for name in sorted(groups):
    instances, luts, rams, carries, flops = groups[name]
    print(f"{name:28s} {instances:5d} {luts:7d} {rams:8d} {carries:6d} {flops:6d}")
    total = [a + b for a, b in zip(total, (luts, rams, carries, flops))]
print(f"{'Total, submodules kept':28s} {'':5s} {total[0]:7d} {total[1]:8d} {total[2]:6d} {total[3]:6d}")
luts, rams, carries, flops = counts(flat["design"])
print(f"{'Total, flattened':28s} {'':5s} {luts:7d} {rams:8d} {carries:6d} {flops:6d}")
EOF

# Charge the LUTs of one receiver and of the left side to the registers they feed
echo "size: one receiver by function"
python3 tests/unit/lanes/size_cones.py $out/kept.json '^.?sl_lane_rx' \
  'offset check=offset_check|passing|step_pass|pass_count|first_pass|second_pass|choice' \
  'delay sweep=taps|target|at_target|position|run_|best_|settle_count|window_count|decide_step|deciding|aligning|step_wait|move|direction' \
  'frame in use=offset|frame_|index|quiet|recent|word_|arrival|history|parity_good' \
  'control=state|restart|beat|slot' | tee $out/receiver.txt
# Earlier versions of the block have no side module
if grep -q 'sl_lane_side' $out/kept_stat.json; then
  echo "size: left side without its receivers and buffers, by function"
  python3 tests/unit/lanes/size_cones.py $out/kept.json '^.?sl_lane_side' \
    'frame errors=lane_errors|error_seen' \
    'read and mask=hits|lane_mask|accepted_core|read_' \
    'measure=measured|up_delayed|write_take|write_held|find|check|candidate|found|compare|precede' \
    'preset pick=pick|record_step|record_valid_step|command_step' \
    'reference record=record' \
    'arrival scan=scan|group|picked|command_entry|_step|eye_|upper_edge|lower_edge|start_first|end_last|bit_edge|correction|arrival_offset|arrival_sum|compared|same|reference_raw|write_' \
    'lane status=captured|known|checked|arrival_held|late|toggle_last|aligned_core|reference_settle' \
    'centre copies=count|side_' | tee $out/side.txt
fi
echo "size: sl_lanes without its submodules, by function"
python3 tests/unit/lanes/size_cones.py $out/kept.json '^.?sl_lanes$' \
  'frame errors=lane_errors|error_seen' \
  'read and mask=hits|lane_mask|accepted_core|read_|out_' \
  'measure=measur|finding|checking|chosen|candidate|found|clear_checked' \
  'preset=preset|hold_count|capture_blocked|clear_measured|command_held|reference_held|reference_set' \
  'arrival scan=scan|group|picked|command_entry|left_entry|right_entry|_step|eye_|upper_edge|lower_edge|start_first|end_last|bit_edge|correction|arrival_offset|arrival_sum|compared|same|write_|flush|side_scan' \
  'lane status=captured|known|checked|arrival_held|marker_held|late|toggle_last|aligned_core' \
  'command and reserved lanes=command|reserved|activity' \
  'right clock domain=right_|_meta|_sync|retrain_toggle' \
  'count and read point=count|boundary|reference|read_crossing|read_lag' | tee $out/top.txt
