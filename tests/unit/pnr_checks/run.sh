#!/usr/bin/env bash
# Place-and-route checks on small designs
#
# Usage: tests/unit/pnr_checks/run.sh [hold] [cdc] [classify] [hold_skew] [flow] [region] [pin_top], the first six by default
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh
unit_name=pnr_checks
out=build/pnr_checks
steps=("$@")
[ ${#steps[@]} -gt 0 ] || steps=(hold cdc classify hold_skew flow region)
mkdir -p $out

# Synthesize and place one design of tests/cases with the options of flow/pnr.sh
place() {
  local name=$1
  mkdir -p $out/$name
  echo "pnr_checks: synthesis and nextpnr-ecp5 of tests/cases/$name.sv"
  yosys -q -l $out/$name/yosys.log -p "read_slang tests/cases/$name.sv --top $name
    synth_ecp5 -top $name -json $out/$name/netlist.json" > /dev/null || return 2
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/$name/netlist.json --lpf tests/cases/$name.lpf \
    --placer static --seed 1 --report $out/$name/report.json --detailed-timing-report \
    --log $out/$name/nextpnr.log > /dev/null 2>&1
}

# Synthesize one design of tests/cases with yosys alone
synthesize() {
  local name=$1
  mkdir -p $out/$name
  echo "pnr_checks: synthesis of tests/cases/$name.sv"
  yosys -q -l $out/$name/classify_yosys.log -p "read_slang tests/cases/$name.sv --top $name
    synth_ecp5 -top $name -json $out/$name/classify.json" > /dev/null
}

for step in "${steps[@]}"; do
  case $step in

  hold)
    place hold_late_clock
    status=$?
    [ $status -eq 1 ] && grep -q "^ERROR: Hold/min time violation" $out/hold_late_clock/nextpnr.log
    result $? "nextpnr-ecp5 exits with an error on the hold violation of hold_late_clock (exit $status)"
    expect_fail 2 "^hold: 1 violation" $out/hold_late_clock/summary.txt python3 scripts/pnr_summary.py $out/hold_late_clock
    result $? "pnr_summary counts the hold violation as a failure"
    grep -E "^hold|hold violation|^timing" $out/hold_late_clock/summary.txt | sed 's/^/  /'

    # Log the same violation as a warning, which is how an allow-fail option shows
    mkdir -p $out/hold_warning
    cp $out/hold_late_clock/report.json $out/hold_warning/
    sed 's/^ERROR: Hold/Warning: Hold/' $out/hold_late_clock/nextpnr.log > $out/hold_warning/nextpnr.log
    expect_fail 1 "allow-fail option was in effect" $out/hold_warning/summary.txt \
      python3 scripts/pnr_summary.py $out/hold_warning
    result $? "pnr_summary fails on a hold violation logged as a warning"
    ;;

  cdc)
    place cdc_two_clocks
    result $? "nextpnr-ecp5 places and routes cdc_two_clocks"
    run=$out/cdc_two_clocks
    python3 scripts/pnr_summary.py $run > $run/summary.txt
    result $? "pnr_summary passes cdc_two_clocks and finds the hold analysis after routing"

    # Cut the log where routing ends, which leaves no sign of the hold analysis
    mkdir -p $out/no_analysis
    cp $run/report.json $out/no_analysis/
    sed '/^Info: Routing complete\.$/q' $run/nextpnr.log > $out/no_analysis/nextpnr.log
    expect_fail 1 "no evidence that the hold analysis ran" $out/no_analysis/summary.txt \
      python3 scripts/pnr_summary.py $out/no_analysis
    result $? "pnr_summary fails on a log without the post-route timing"

    python3 scripts/cdc_report.py $run --table tests/cases/cdc_two_clocks.rst > $run/cdc.txt
    result $? "cdc_report bounds every crossing of cdc_two_clocks"
    sed -n '/^From /,/^$/p' $run/cdc.txt | sed 's/^/  /'
    expect_fail 2 "UNLISTED" $out/cdc_unlisted.txt \
      python3 scripts/cdc_report.py $run --table tests/cases/cdc_unlisted.rst
    result $? "cdc_report fails on the Gray count that tests/cases/cdc_unlisted.rst leaves out"

    # Drop the per-net section, garble one bound and one log line
    mkdir -p $out/no_detail
    python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['detailed_net_timings']
json.dump(report, open(sys.argv[2], 'w'))" $run/report.json $out/no_detail/report.json
    cp $run/nextpnr.log $out/no_detail/
    expect_fail 1 "no detailed_net_timings section" $out/no_detail/cdc.txt \
      python3 scripts/cdc_report.py $out/no_detail --table tests/cases/cdc_two_clocks.rst
    result $? "cdc_report fails on a report without detailed_net_timings"
    sed 's/^     - 8.0 ns$/     - 8.0 nanoseconds/' tests/cases/cdc_two_clocks.rst > $out/bad_bound.rst
    expect_fail 1 "unparsed bound" $out/bad_bound.txt python3 scripts/cdc_report.py $run --table $out/bad_bound.rst
    result $? "cdc_report fails on an unparsed bound"
    mkdir -p $out/bad_line
    cp $run/report.json $out/bad_line/
    sed 's/^\(Info: Max delay .*\): \([0-9.]*\) ns$/\1: \2 nanoseconds/' $run/nextpnr.log > $out/bad_line/nextpnr.log
    expect_fail 1 "unparsed line" $out/bad_line/cdc.txt \
      python3 scripts/cdc_report.py $out/bad_line --table tests/cases/cdc_two_clocks.rst
    result $? "cdc_report fails on an unparsed Max delay line"
    ;;

  classify)
    for name in cdc_held_bus cdc_bus_no_enable cdc_two_clocks; do
      synthesize $name
      result $? "yosys synthesizes tests/cases/$name.sv"
    done
    checks=tests/cases/cdc_held_bus_checks.sv
    run=$out/cdc_held_bus
    python3 scripts/cdc_classify.py $run/classify.json --table tests/cases/cdc_held_bus.rst --assertions $checks \
      > $run/classify.txt
    result $? "cdc_classify passes the toggles, held word and Gray count of cdc_held_bus"
    sed -n '/^From /,/^$/p' $run/classify.txt | sed 's/^/  /'

    expect_fail 2 "STRUCTURE NO SYNCHRONIZER, LISTED AS held" $out/cdc_bus_no_enable/classify.txt \
      python3 scripts/cdc_classify.py $out/cdc_bus_no_enable/classify.json --table tests/cases/cdc_bus_no_enable.rst \
      --assertions $checks
    result $? "cdc_classify fails on the bus that cdc_bus_no_enable takes without a synchronized enable"
    grep -q "stopped_hold .*FAIL: STRUCTURE LOGIC FROM ANOTHER CLOCK, LISTED AS stopped clock" \
      $out/cdc_bus_no_enable/classify.txt
    result $? "cdc_classify fails on the asynchronous set that cdc_bus_no_enable takes through logic"
    grep "FAIL" $out/cdc_bus_no_enable/classify.txt | sed 's/^/  /'

    # List the held word as two flops, drop the Gray assertion, rename one capture
    sed 's/^     - held$/     - two flops/' tests/cases/cdc_held_bus.rst > $out/held_as_two_flops.rst
    expect_fail 2 "STRUCTURE HELD, LISTED AS two flops" $out/held_as_two_flops.txt \
      python3 scripts/cdc_classify.py $run/classify.json --table $out/held_as_two_flops.rst --assertions $checks
    result $? "cdc_classify fails on a held bus listed as two flops"
    grep -v "gray_words" $checks > $out/no_gray_assertion.sv
    expect_fail 2 "NO ASSERTION gray_words" $out/no_gray_assertion.txt \
      python3 scripts/cdc_classify.py $run/classify.json --table tests/cases/cdc_held_bus.rst \
      --assertions $out/no_gray_assertion.sv
    result $? "cdc_classify fails on a Gray row without its testbench assertion"
    grep -v "stopped_hold_set" $checks > $out/no_stopped_assertion.sv
    expect_fail 2 "NO ASSERTION stopped_hold_set" $out/no_stopped_assertion.txt \
      python3 scripts/cdc_classify.py $run/classify.json --table tests/cases/cdc_held_bus.rst \
      --assertions $out/no_stopped_assertion.sv
    result $? "cdc_classify fails on a stopped-clock row without its testbench assertion"
    sed 's/^     - stopped clock$/     - two flops/' tests/cases/cdc_held_bus.rst > $out/stopped_as_two_flops.rst
    expect_fail 2 "STRUCTURE STOPPED CLOCK, LISTED AS two flops" $out/stopped_as_two_flops.txt \
      python3 scripts/cdc_classify.py $run/classify.json --table $out/stopped_as_two_flops.rst --assertions $checks
    result $? "cdc_classify fails on an asynchronous set listed as two flops"
    sed 's/``answer_sync\[0\]``/``answer_copy[0]``/' tests/cases/cdc_held_bus.rst > $out/renamed_capture.rst
    expect_fail 2 "UNLISTED" $out/renamed_capture.txt \
      python3 scripts/cdc_classify.py $run/classify.json --table $out/renamed_capture.rst --assertions $checks
    result $? "cdc_classify fails on a capture that the table does not list"
    grep -q "answer_copy\[0\].*matches no capture" $out/renamed_capture.txt
    result $? "cdc_classify fails on a row that matches no capture"

    # Pass a Gray count off as single bits
    sed 's/^     - Gray$/     - two flops/' tests/cases/cdc_two_clocks.rst > $out/gray_as_two_flops.rst
    expect_fail 2 "BUS OF 3 BITS FROM gray" $out/gray_as_two_flops.txt \
      python3 scripts/cdc_classify.py $out/cdc_two_clocks/classify.json --table $out/gray_as_two_flops.rst \
      --assertions $checks
    result $? "cdc_classify fails on a bus through two-flop synchronizers"

    # Give one cell a type the check does not know, and cut the netlist short
    sed 's/"type": "LUT4"/"type": "LUT5"/' $run/classify.json > $out/unknown_cell.json
    expect_fail 1 "which this check does not know" $out/unknown_cell.txt \
      python3 scripts/cdc_classify.py $out/unknown_cell.json --table tests/cases/cdc_held_bus.rst --assertions $checks
    result $? "cdc_classify fails on a cell type it does not know"
    head -c 2000 $run/classify.json > $out/cut_netlist.json
    expect_fail 1 "FAIL" $out/cut_netlist.txt \
      python3 scripts/cdc_classify.py $out/cut_netlist.json --table tests/cases/cdc_held_bus.rst --assertions $checks
    result $? "cdc_classify fails on a netlist it cannot parse"
    ;;

  hold_skew)
    tests/unit/pnr_checks/hold_skew.sh
    result $? "hold skew check on small designs (tests/unit/pnr_checks/hold_skew.sh)"
    ;;
  flow)
    ! grep -n -E -- "--(timing-allow-fail|lpf-allow-unconstrained)" flow/*.sh Makefile
    result $? "no allow-fail or allow-unconstrained option in flow/ or the Makefile"
    PNR_OPTIONS=--timing-allow-fail timeout 60 flow/pnr.sh 99 > $out/pnr_options.txt 2>&1
    [ $? -ne 0 ] && grep -q "must not relax the checks" $out/pnr_options.txt
    result $? "flow/pnr.sh refuses PNR_OPTIONS that relax the checks"
    ;;

  region)
    run=$out/region_sample
    mkdir -p $run
    echo "pnr_checks: synthesis and nextpnr-ecp5 of tests/cases/region_sample.sv with flow/preplace.py"
    yosys -q -l $run/yosys.log -p "read_slang tests/cases/region_sample.sv --top region_sample
      synth_ecp5 -top region_sample -json $run/netlist.json" > /dev/null \
    && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $run/netlist.json --lpf tests/cases/region_sample.lpf \
      --seed 1 --threads 1 --pre-place flow/preplace.py --report $run/report.json --write $run/routed.json \
      --log $run/nextpnr.log > /dev/null 2>&1
    result $? "nextpnr-ecp5 routes region_sample with the regions of flow/preplace.py"
    python3 scripts/region_check.py $run > $run/region_check.txt 2>&1
    result $? "region_check passes region_sample: $(tail -n 1 $run/region_check.txt)"
    sed -n '/^Cell/,/^$/p' $run/region_check.txt | sed 's/^/  /'

    # Move the constrained cell one column past its region or off its pinned site, unplace it, garble its site and drop it
    python3 - $run/routed.json $out <<'EOF'
import json, os, sys
sys.path.insert(0, "scripts")
import region_check
routed = json.load(open(sys.argv[1]))
regions, constraints, pinned = region_check.read_regions("flow/preplace.py", region_check.routed_cells(sys.argv[1]))
name, region = constraints[0]
x1, y1 = regions[region][2], regions[region][3]
plants = {"region_outside": f"X{x1 + 1}/Y{y1}/SLICEA.FF0", "region_unplaced": "", "region_garbled": f"X{x1}Y{y1}",
          "region_missing": None, "region_unpinned": f"X{x1}/Y{y1}/SLICED.FF1"}
for folder, site in plants.items():
    os.makedirs(os.path.join(sys.argv[2], folder), exist_ok=True)
    copy = json.loads(json.dumps(routed))
    if site is None:
        del copy["modules"]["top"]["cells"][name]
    else:
        copy["modules"]["top"]["cells"][name]["attributes"]["NEXTPNR_BEL"] = site
    json.dump(copy, open(os.path.join(sys.argv[2], folder, "routed.json"), "w"))
EOF
    result $? "planted copies of the routed region_sample written"
    expect_fail 2 "OUTSIDE" $out/region_outside/region_check.txt python3 scripts/region_check.py $out/region_outside
    result $? "region_check fails on the phase sample one column outside its region"
    grep "OUTSIDE" $out/region_outside/region_check.txt | sed 's/^/  /'
    expect_fail 2 "UNPLACED" $out/region_unplaced/region_check.txt python3 scripts/region_check.py $out/region_unplaced
    result $? "region_check fails on a constrained cell without a site"
    expect_fail 2 "UNPARSED SITE" $out/region_garbled/region_check.txt python3 scripts/region_check.py $out/region_garbled
    result $? "region_check fails on a site it cannot parse"
    expect_fail 2 "NOT AT" $out/region_unpinned/region_check.txt python3 scripts/region_check.py $out/region_unpinned
    result $? "region_check fails on the phase sample inside its region but away from its pinned site"
    expect_fail 1 "no cell clocks.phase_sample" $out/region_missing/region_check.txt \
      python3 scripts/region_check.py $out/region_missing
    result $? "region_check fails on a routed netlist without the constrained cell"

    # Leave the regions out of the pre-place script
    grep -v -E "createRectangularRegion|constrainCellToRegion" flow/preplace.py > $out/preplace_no_region.py
    expect_fail 1 "defines no region" $out/region_empty.txt \
      python3 scripts/region_check.py $run --preplace $out/preplace_no_region.py
    result $? "region_check fails on a pre-place script without a region"
    ;;

  pin_top)
    mkdir -p $out/pin_top
    echo "pnr_checks: synthesis and nextpnr-ecp5 of the clocking pin top"
    yosys -q -l $out/pin_top/yosys.log -p "
      read_slang -D SYNTHESIS $(yosys-config --datdir)/lattice/cells_bb_ecp5.v rtl/sl_clocking.sv tests/unit/clocking/pin_board_io.sv \
        tests/unit/clocking/pin_top.sv --top pin_top
      synth_ecp5 -top pin_top -json $out/pin_top/pin_top.json" > /dev/null
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/pin_top/pin_top.json --lpf constraints/sl_top.lpf \
      --placer static --seed 1 --report $out/pin_top/report.json --detailed-timing-report \
      --log $out/pin_top/nextpnr.log > /dev/null 2>&1
    result $? "nextpnr-ecp5 places and routes the pin top"
    python3 scripts/pnr_summary.py $out/pin_top > $out/pin_top/summary.txt
    result $? "pnr_summary of the pin top: $(tail -1 $out/pin_top/summary.txt)"
    python3 scripts/cdc_report.py $out/pin_top > $out/pin_top/cdc.txt
    result $? "cdc_report of the pin top against doc/clocks_resets.rst: $(tail -1 $out/pin_top/cdc.txt)"
    sed -n '/^From /,/^$/p' $out/pin_top/cdc.txt | sed 's/^/  /'
    ;;

  *)
    echo "pnr_checks: unknown step $step"
    failed=$((failed + 1))
    ;;
  esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
