#!/usr/bin/env bash
# Lane timing out of context
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

# FIELD_IMAGE=1 times the lane block of the field image alone, without the serializer
field=${FIELD_IMAGE:-0}
if [ "$field" = 1 ]; then
  out=${OOC_OUT:-build/lanes_field_timing}
  designs="sl_lanes"
else
  out=${OOC_OUT:-build/lanes_timing}
  designs="sl_lanes serializer"
fi
seeds=${SEEDS:-"1 2 3"}
target=${FREQ:-160}
primitives=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
mkdir -p $out

# Cut sl_lanes at its I/O cells
# nextpnr rejects DELAYF and IDDRX2F out of context, so both are deleted after synthesis. The IDDRX2F
# outputs become inputs and the DELAYF controls become outputs, so every receiver keeps its logic.
echo "ooc: synthesizing sl_lanes with FIELD_IMAGE=$field (log $out/sl_lanes_yosys.log)"
yosys -q -l $out/sl_lanes_yosys.log -p "read_slang -D SYNTHESIS -G FIELD_IMAGE=$field $primitives rtl/sl_reset_tree.sv rtl/sl_dpram.sv \
  rtl/sl_lane_rx.sv rtl/sl_lane_side.sv rtl/sl_deskew.sv rtl/sl_segment_lane.sv rtl/sl_lanes.sv --top sl_lanes; \
  synth_ecp5 -nowidelut -top sl_lanes; \
  tee -q -o $out/sl_lanes_stat.txt stat; \
  expose -input t:IDDRX2F %co:+[Q0,Q1,Q2,Q3] t:IDDRX2F %d; \
  expose t:DELAYF %ci:+[LOADN,MOVE,DIRECTION] t:DELAYF %d; \
  delete t:IDDRX2F t:DELAYF; opt_clean; tee -q -o $out/sl_lanes_cut_stat.txt stat; \
  write_json $out/sl_lanes.json" || { echo "ooc: FAIL yosys on sl_lanes"; exit 1; }

# Cut the serializer at its ODDRX2F inputs
if [ "$field" != 1 ]; then
  echo "ooc: synthesizing sl_output_serializer (log $out/serializer_yosys.log)"
  yosys -q -l $out/serializer_yosys.log -p "read_slang -D SYNTHESIS $primitives rtl/sl_output_serializer.sv \
    --top sl_output_serializer; synth_ecp5 -nowidelut -top sl_output_serializer; \
    tee -q -o $out/serializer_stat.txt stat; \
    expose t:ODDRX2F %ci:+[D0,D1,D2,D3] t:ODDRX2F %d; delete t:ODDRX2F; opt_clean; \
    write_json $out/serializer.json" || { echo "ooc: FAIL yosys on sl_output_serializer"; exit 1; }
fi

for design in $designs; do
  if grep -qE '^ +[0-9]+ +(IDDRX2F|DELAYF|ODDRX2F)$' <(yosys -q -p "read_json $out/$design.json; stat" 2>&1); then
    echo "ooc: FAIL $design still contains I/O cells after the cut"
    exit 1
  fi
done

# No register of one side may feed the other side in the same cycle
python3 tests/unit/lanes/side_paths.py $out/sl_lanes.json sl_lanes || { echo "ooc: FAIL side_paths"; exit 1; }

# Feed a register of the left segment lane from one of the right segment lane, which the check must catch
if [ "$field" = 1 ]; then
  python3 - $out/sl_lanes.json $out/sl_lanes_planted.json <<'END'
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = netlist["modules"]["sl_lanes"]["cells"]
def first(prefix):
    return next(c for n, c in sorted(cells.items()) if n.startswith(prefix) and c["type"] == "TRELLIS_FF")
first("reserved[0].segment.")["connections"]["DI"] = first("reserved[1].segment.")["connections"]["Q"]
json.dump(netlist, open(sys.argv[2], "w"))
END
  if python3 tests/unit/lanes/side_paths.py $out/sl_lanes_planted.json sl_lanes > $out/side_paths_planted.txt; then
    echo "ooc: FAIL side_paths passed a path from the right segment lane to the left one"
    exit 1
  fi
  echo "ooc: side_paths catches a planted path between the segment lanes, as it must"
fi

# Place and route every seed of both units in parallel
echo "ooc: nextpnr-ecp5 at $target MHz, seeds $seeds"
for design in $designs; do
  for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq $target --seed $seed \
      --json $out/$design.json --report $out/${design}_seed$seed.json \
      --log $out/${design}_seed$seed.log > /dev/null 2>&1 &
  done
done
wait

# Read the routed Fmax of every clock from each report
failed=0
printf '%-12s %-5s %-22s %9s  %s\n' unit seed clock "Fmax MHz" result
for design in $designs; do
  for seed in $seeds; do
    report=$out/${design}_seed$seed.json
    if ! grep -q 'Program finished normally' $out/${design}_seed$seed.log 2>/dev/null || [ ! -f $report ]; then
      printf '%-12s %-5s %-22s %9s  %s\n' $design $seed - - "FAIL, no routed report ($out/${design}_seed$seed.log)"
      failed=$((failed + 1))
      continue
    fi
    python3 -c "
import json, sys
fmax = json.load(open('$report')).get('fmax') or sys.exit('no fmax section')
for clock, entry in sorted(fmax.items()):
    print(clock, '%.2f' % entry['achieved'], 'pass' if entry['achieved'] >= $target else 'FAIL')
" > $out/${design}_seed$seed.fmax || { echo "ooc: FAIL unreadable report $report"; failed=$((failed + 1)); continue; }
    while read -r clock fmax result; do
      printf '%-12s %-5s %-22s %9s  %s\n' $design $seed "$clock" $fmax $result
      [ $result = pass ] || failed=$((failed + 1))
    done < $out/${design}_seed$seed.fmax
  done
done

echo "ooc: $failed results below $target MHz or missing"
[ $failed -eq 0 ]
