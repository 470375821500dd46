#!/usr/bin/env bash
# Hold skew check on small designs
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh
unit_name=hold_skew
out=build/pnr_checks/hold_skew
mkdir -p $out

# Synthesize and route one design of tests/cases, keeping the routed netlist
route() {
  local name=$1
  mkdir -p $out/$name
  echo "hold_skew: synthesis and nextpnr-ecp5 of tests/cases/$name.sv"
  yosys -q -l $out/$name/yosys.log -p "read_slang tests/cases/$name.sv --top $name
    synth_ecp5 -top $name -json $out/$name/netlist.json" > /dev/null || return 2
  rm -f $out/$name/clock_arrivals.json
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/$name/netlist.json --lpf tests/cases/$name.lpf \
    --placer static --seed 1 --threads 1 --report $out/$name/report.json --detailed-timing-report \
    --write $out/$name/routed.json --log $out/$name/nextpnr.log > /dev/null 2>&1
  [ -f $out/$name/routed.json ]
}

# check a design whose hold slack is well above the bound
route cdc_two_clocks
result $? "nextpnr-ecp5 routes cdc_two_clocks and writes the routed netlist"
good=$out/cdc_two_clocks
python3 scripts/hold_skew.py $good --lpf tests/cases/cdc_two_clocks.lpf > $good/hold_skew.txt 2>&1
result $? "hold_skew passes cdc_two_clocks: $(tail -n 1 $good/hold_skew.txt)"
sed -n '/^Clock/,/^$/p' $good/hold_skew.txt | sed 's/^/  /'

# Cut the smallest arrival at one flip-flop behind logic to 0.53 ns, which leaves it 0.30 ns of slack
mkdir -p $out/small_slack
cp $good/nextpnr.log $good/clock_arrivals.json $out/small_slack/
python3 - $good/report.json $out/small_slack/report.json <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
for entry in report["detailed_net_timings"]:
    endpoint = entry["endpoints"][0]
    if entry["event"] == endpoint["event"] == "posedge $glbnet$fast_clock$TRELLIS_IO_IN" and endpoint["port"] == "DI":
        endpoint["delay"][0] = 0.53
        break
else:
    sys.exit("no fast_clock endpoint to edit")
json.dump(report, open(sys.argv[2], "w"))
EOF
expect_fail 2 "fast_clock .* BELOW BOUND" $out/small_slack/hold_skew.txt \
  python3 scripts/hold_skew.py $out/small_slack
result $? "hold_skew fails on a copied report with 0.30 ns of slack on fast_clock"
grep "below the bound" $out/small_slack/hold_skew.txt | sed 's/^/  /'

# Drop the per-net section
mkdir -p $out/no_detail
cp $good/nextpnr.log $good/clock_arrivals.json $out/no_detail/
python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['detailed_net_timings']
json.dump(report, open(sys.argv[2], 'w'))" $good/report.json $out/no_detail/report.json
expect_fail 1 "no detailed_net_timings" $out/no_detail/hold_skew.txt python3 scripts/hold_skew.py $out/no_detail
result $? "hold_skew fails on a report without detailed_net_timings"

# Drop one clock from the arrivals, which leaves its endpoints without a clock figure
mkdir -p $out/no_arrival
cp $good/nextpnr.log $good/report.json $out/no_arrival/
python3 -c "import json, sys; arrivals = json.load(open(sys.argv[1])); del arrivals['clocks']['\$glbnet\$slow_clock\$TRELLIS_IO_IN']
json.dump(arrivals, open(sys.argv[2], 'w'))" $good/clock_arrivals.json $out/no_arrival/clock_arrivals.json
expect_fail 1 "no clock arrival for" $out/no_arrival/hold_skew.txt python3 scripts/hold_skew.py $out/no_arrival
result $? "hold_skew fails when a clock has no arrival figures"

# Keep only the fmax section entry of a clock with no endpoints
mkdir -p $out/no_figure
cp $good/nextpnr.log $good/clock_arrivals.json $out/no_figure/
python3 - $good/report.json $out/no_figure/report.json <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
report["detailed_net_timings"] = [entry for entry in report["detailed_net_timings"]
                                  if "slow_clock" not in entry["event"]
                                  and all("slow_clock" not in endpoint["event"] for endpoint in entry["endpoints"])]
json.dump(report, open(sys.argv[2], "w"))
EOF
expect_fail 2 "slow_clock .* NO HOLD FIGURE" $out/no_figure/hold_skew.txt python3 scripts/hold_skew.py $out/no_figure
result $? "hold_skew fails on a clock of the fmax section without a hold figure"

# The figure of nextpnr's own hold violation on hold_late_clock
route hold_late_clock
result $? "nextpnr-ecp5 routes hold_late_clock and writes the routed netlist"
late=$out/hold_late_clock
expected=$(sed -n "/^ERROR: Hold\/min time violation/,/^Info: .* ns logic/s/^Info: *hold *-\?[0-9.]* *\(-[0-9.]*\) .*/\1/p" $late/nextpnr.log | head -n 1)
expect_fail 2 "BELOW BOUND" $late/hold_skew.txt python3 scripts/hold_skew.py $late --lpf tests/cases/hold_late_clock.lpf
status=$?
found=$(sed -n 's/^hold_skew: chain\[4\] -> clock, smallest between tiles: \(-[0-9.]*\) ns.*/\1/p' $late/hold_skew.txt)
[ $status -eq 0 ] && [ -n "$expected" ] && [ -n "$found" ] \
  && python3 -c "import sys; sys.exit(abs(float(sys.argv[1]) - float(sys.argv[2])) > 0.01)" "$expected" "$found"
result $? "hold_skew fails on hold_late_clock with nextpnr's slack (nextpnr ${expected:-none} ns, hold_skew ${found:-none} ns)"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
