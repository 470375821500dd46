#!/usr/bin/env bash
# I/O timing budgets of a routed run of the whole design
#
# Usage: tests/unit/pnr_checks/io_budget.sh [RUN_FOLDER], build/pnr/seed3 by default
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/unit/common.sh
unit_name=io_budget
run=${1:-build/pnr/seed3}
out=build/pnr_checks/io_budget
mkdir -p $out

# Copy the run with one change to its report
copy_run() {
  local name=$1 change=$2
  mkdir -p $out/$name
  cp $out/clock_paths.json $out/$name/
  python3 - $run/report.json $out/$name/report.json "$change" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
change = sys.argv[3]
if change == "no_detail":
    del report["detailed_net_timings"]
elif change == "no_serializer":
    for entry in report["detailed_net_timings"]:
        entry["endpoints"] = [endpoint for endpoint in entry["endpoints"] if not endpoint["cell"].startswith("output_lane")]
elif change == "late_mdc":
    for entry in report["detailed_net_timings"]:
        for endpoint in entry["endpoints"]:
            if endpoint["cell"].startswith("mdio_clock"):
                endpoint["delay"] = [delay + 200.0 for delay in endpoint["delay"]]
json.dump(report, open(sys.argv[2], "w"))
EOF
}

# budgets of the run itself
if [ ! -f $run/report.json ]; then
  result 1 "no routed run at $run (make pnr first)"
  echo "$passed passed, $failed failed"
  exit 1
fi
echo "io_budget: budgets of $run"
python3 scripts/io_budget.py $run --paths $out/clock_paths.json > $out/budget.txt 2>&1
status=$?
[ $status -eq 0 ]
result $? "every budget of $run has margin: $(tail -n 1 $out/budget.txt)"
grep "NO MARGIN" $out/budget.txt | sed 's/^/  /'

# a report without its per-net section
copy_run no_detail no_detail
expect_fail 1 "no detailed_net_timings" $out/no_detail.txt python3 scripts/io_budget.py $out/no_detail
result $? "io_budget fails on a report without detailed_net_timings"

# a report without the serializer's transfer into the ODDRX2F cells
copy_run no_serializer no_serializer
expect_fail 1 "no endpoint for core to the ODDRX2F inputs" $out/no_serializer.txt python3 scripts/io_budget.py $out/no_serializer
result $? "io_budget fails on a report without the output lane endpoints"

# MDC 200 ns late at its pin, which leaves MDIO no set-up
copy_run late_mdc late_mdc
expect_fail 2 "MDIO .*PHY set-up and hold .*NO MARGIN" $out/late_mdc.txt python3 scripts/io_budget.py $out/late_mdc
result $? "io_budget fails when MDC reaches its pin 200 ns late"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
