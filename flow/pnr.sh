#!/usr/bin/env bash
# Place and route of the whole design with one seed
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh

seed=${1:-1}

# Extra options may add a floorplan script, but never turn a timing or pin error into a warning
case " ${PNR_OPTIONS:-} " in
  *allow*) echo "pnr seed $seed: PNR_OPTIONS must not relax the checks: $PNR_OPTIONS"; exit 1 ;;
esac

image=${IMAGE:-golden}
case $image in
  golden) netlist=build/synth/sl_top.json; out=build/pnr/seed$seed ;;
  field)  netlist=build/synth-field/sl_top.json; out=build/pnr-field/seed$seed ;;
  *)      echo "pnr seed $seed: IMAGE must be golden or field, not $image"; exit 1 ;;
esac
mkdir -p $out
inputs=($netlist constraints/sl_top.lpf flow/pnr.sh flow/preplace.py
        scripts/pnr_summary.py scripts/cdc_report.py scripts/cdc_classify.py tb/sl_tb_cdc_checks.sv
        scripts/hold_skew.py scripts/io_budget.py scripts/region_check.py doc/clocks_resets.rst)

# skip when the netlist, constraints, flow and checks are unchanged
if stage_current $out/pnr "${inputs[@]}" && [ -f $out/report.json ]; then
  echo "pnr seed $seed: inputs unchanged, keeping $out"
  exit 0
fi
rm -f $out/pnr.stamp $out/sl_top.bit $out/sl_top.config $out/report.json $out/routed.json $out/clock_arrivals.json \
  $out/clock_paths.json

echo "pnr seed $seed: nextpnr-ecp5 started $(date +%T), log in $out/nextpnr.log"
start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json $netlist --lpf constraints/sl_top.lpf \
  --seed "$seed" --pre-place flow/preplace.py ${PNR_OPTIONS:-} \
  --report $out/report.json --detailed-timing-report --write $out/routed.json --textcfg $out/sl_top.config \
  --log $out/nextpnr.log > /dev/null 2>&1 || status=$?
echo "pnr seed $seed: nextpnr exit $status after $(( $(date +%s) - start )) s"

# check every clock, hold and the crossings, each even when another has failed
checks=0
python3 scripts/pnr_summary.py $out > $out/summary.txt || checks=1
cat $out/summary.txt
python3 scripts/cdc_report.py $out > $out/cdc.txt || checks=1
sed -n '/^From /,/^$/p' $out/cdc.txt
tail -n 1 $out/cdc.txt
python3 scripts/cdc_classify.py $netlist > $out/cdc_classify.txt || checks=1
grep -E "FAIL" $out/cdc_classify.txt || true
tail -n 1 $out/cdc_classify.txt

# hold slack of every clock against the skew of the global network
python3 scripts/hold_skew.py $out > $out/hold_skew.txt || checks=1
sed -n '/^Clock/,/^$/p' $out/hold_skew.txt
tail -n 1 $out/hold_skew.txt

# margin of every external interface
python3 scripts/io_budget.py $out > $out/io_budget.txt || checks=1
tail -n 1 $out/io_budget.txt

# Compare every cell that flow/preplace.py constrains with its region. The annealing refinement after HeAP
# can swap a constrained cell out of its region when another cell takes its site.
python3 scripts/region_check.py $out > $out/region_check.txt || checks=1
sed -n '/^Cell/,/^$/p' $out/region_check.txt
tail -n 1 $out/region_check.txt

# Pack whatever was routed, so a failing seed still shows that its bitstream packs
if [ ! -f $out/sl_top.config ]; then
  echo "pnr seed $seed: FAILED, no routed configuration"
  exit 1
fi

# nextpnr-ecp5 leaves the edge-clock bridge mode out, and without it the holdover select does nothing
awk '{ print } /^\.tile CIB_R46C2:ECLK_L$/ { print "enum: ECLKBRIDGECS1.MODE ECLKBRIDGECS" }' \
  $out/sl_top.config > $out/sl_top_bridge.config
grep -q "ECLKBRIDGECS1.MODE ECLKBRIDGECS" $out/sl_top_bridge.config \
  || { echo "pnr seed $seed: no ECLK_L tile to patch"; exit 1; }

# pack the bitstream
ecppack --compress $out/sl_top_bridge.config $out/sl_top.bit || { echo "pnr seed $seed: FAILED, ecppack"; exit 1; }
echo "pnr seed $seed: bitstream packed"

if [ $status -ne 0 ] || [ $checks -ne 0 ]; then
  echo "pnr seed $seed: FAILED"
  exit 1
fi
echo "pnr seed $seed: passed"
stage_done $out/pnr
