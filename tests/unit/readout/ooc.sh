#!/usr/bin/env bash
# Readout timing out of context
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

# IMAGE=field adds the segment part of the buffer entry, a thirteenth crossing buffer
image=${IMAGE:-golden}
case $image in
  golden) out=${OOC_OUT:-build/readout/ooc}; overrides=""; buffers=16 ;;
  field)  out=${OOC_OUT:-build/readout/ooc-field}; overrides="-G FIELD_IMAGE=1"; buffers=17 ;;
  *)      echo "ooc: IMAGE must be golden or field, not $image"; exit 1 ;;
esac
seeds=${SEEDS:-"1 2"}
source=${READOUT_RTL:-rtl/sl_readout.sv}
mkdir -p $out

echo "ooc: synthesizing $source for the $image image (log $out/yosys.log)"
yosys -q -l $out/yosys.log -p "read_slang -D SYNTHESIS rtl/sl_pkg.sv rtl/sl_dpram.sv $source --top sl_readout $overrides; \
  synth_ecp5 -nowidelut -top sl_readout -json $out/sl_readout.json; tee -q -o $out/stat.txt stat" \
  || { echo "ooc: FAIL yosys"; exit 1; }

# Every buffer must sit in block RAM, none in LUT RAM or flops
failed=0
count() {
  grep -E "^ +[0-9]+ +$1\$" $out/stat.txt | awk '{print $1}' | head -n 1
}
ebr=$(count DP16KD)
lutram=$(count TRELLIS_DPR16X4)
echo "ooc: LUT4 $(count LUT4), CCU2C $(count CCU2C), TRELLIS_FF $(count TRELLIS_FF), DP16KD ${ebr:-0}, TRELLIS_DPR16X4 ${lutram:-0}"
if [ "${ebr:-0}" != $buffers ] || [ -n "$lutram" ]; then
  echo "ooc: FAIL the buffers need $buffers DP16KD and no LUT RAM"
  failed=$((failed + 1))
fi
mapped=$(grep -cE 'mapping memory sl_readout\.(crossing_part\[[0-9]+\]\.memory|candidate_memory|segment_part\.segment_memory|derandomizer_byte\[[0-3]\]\.memory) via \$__PDPW16KD_' $out/yosys.log)
if [ "$mapped" != $buffers ]; then
  echo "ooc: FAIL $mapped of $buffers buffer memories mapped to block RAM (see $out/yosys.log)"
  failed=$((failed + 1))
fi
if grep -E 'using FF mapping for memory sl_readout\.[a-z]' $out/yosys.log; then
  echo "ooc: FAIL a memory was built from flops"
  failed=$((failed + 1))
fi
if [ $failed -ne 0 ]; then
  echo "ooc: $failed failures, no place and route"
  exit 1
fi

# Constrain each clock a third above its frequency
cat > $out/clocks.py <<'EOF'
ctx.addClock("clk", 160)
ctx.addClock("ethernet_clock", 167)
EOF

echo "ooc: nextpnr-ecp5 with the static placer, seeds $seeds"
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $seed \
    --pre-pack $out/clocks.py --json $out/sl_readout.json --report $out/report_seed$seed.json \
    --log $out/nextpnr_seed$seed.log > /dev/null 2>&1 &
done
wait

printf '%-5s %-16s %9s %9s  %s\n' seed clock "Fmax MHz" "target" result
for seed in $seeds; do
  report=$out/report_seed$seed.json
  if ! grep -q 'Program finished normally' $out/nextpnr_seed$seed.log 2>/dev/null || [ ! -f $report ]; then
    echo "ooc: FAIL seed $seed has no routed report ($out/nextpnr_seed$seed.log)"
    failed=$((failed + 1))
    continue
  fi
  python3 - $report > $out/fmax_seed$seed.txt <<'EOF' || { echo "ooc: FAIL unreadable report $report"; failed=$((failed + 1)); }
import json, sys
targets = {"clk": 160.0, "ethernet_clock": 167.0}
fmax = json.load(open(sys.argv[1])).get("fmax") or sys.exit("no fmax section")
for clock, target in targets.items():
    if clock not in fmax:
        sys.exit(f"no figure for {clock}")
    achieved = fmax[clock]["achieved"]
    print(clock, f"{achieved:.2f}", f"{target:.0f}", "pass" if achieved >= target else "FAIL")
EOF
  while read -r clock fmax target result; do
    printf '%-5s %-16s %9s %9s  %s\n' $seed $clock $fmax $target $result
    [ "$result" = pass ] || failed=$((failed + 1))
  done < $out/fmax_seed$seed.txt
done

# Show the routed delay of the pointer crossings between the clocks
for seed in $seeds; do
  grep -A3 -E 'Clock to clock delays|Max delay (clk|posedge clk|<async>)' $out/nextpnr_seed$seed.log | head -n 20 || true
done

echo "ooc: $failed failures"
[ $failed -eq 0 ]
