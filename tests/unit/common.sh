# Unit test script helpers

export TMPDIR=/tmp

passed=0
failed=0

# Count one result
pass() { echo "PASS $*"; passed=$((passed + 1)); }
fail() { echo "FAIL $*"; failed=$((failed + 1)); }

# Count a step by its exit status, under the name in unit_name
result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "$unit_name: pass: $2"
  else
    failed=$((failed + 1))
    echo "$unit_name: FAIL: $2"
  fi
}

# Wall-clock limit of one testbench run in seconds, which a script can lower before its runs
bench_limit=${BENCH_TIME_LIMIT:-900}

# Run a command under the time limit, with exit status 124 when the limit stops it
limited() {
  timeout --kill-after=10 $bench_limit "$@"
  local status=$?
  [ $status -eq 137 ] && status=124
  return $status
}

# Run a testbench and judge it by its closing line, with the log in $out/logs
run_bench() {
  local name=$1; shift
  local log=$out/logs/$name.log
  limited "$@" > $log 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $log | tail -1)
  # A run stopped by a time limit fails whatever its log says
  if [ $status -eq 124 ]; then
    fail "$name: time limit reached, stopped after ${bench_limit} s or by its own limit (log $log)"
  elif [ $status -eq 0 ] && [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ]; then
    pass "$name: $summary"
  else
    fail "$name: ${summary:-no summary, exit $status} (log $log)"
  fi
}

# Add the results that background runs wrote to a file, which their own counts never reach
count_results() {
  passed=$((passed + $(grep -c '^PASS' $1)))
  failed=$((failed + $(grep -c '^FAIL' $1)))
}

# Run a check that must fail with the given exit status and message
expect_fail() {
  local status=$1 message=$2 log=$3; shift 3
  "$@" > $log 2>&1
  local actual=$?
  [ $actual -eq "$status" ] && grep -q -- "$message" $log
}
