#!/usr/bin/env bash
# ITP latency check on the workload run and on inputs that it must reject
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
check=$root/scripts/check_itp_latency.sh
passed=0
failed=0

# Expect the check to fail on a log, and say why it failed
expect_fail() {
  local what=$1 log=$2 output
  echo "== $what"
  if output=$("$check" --log "$log"); then
    echo "$output"
    echo "$what: check passed, but must fail"
    failed=$((failed + 1))
  else
    echo "$output"
    echo "$what: rejected, as expected"
    passed=$((passed + 1))
  fi
}

# Saved bench output with one ITP of 7 link cycles among ITPs of 3
expect_fail "one latency of 7" "$root/tests/cases/itp_latency_one_seven.txt"

# A log without latency lines, as from a bench built without the monitor
expect_fail "no latency line" /dev/null

# The workload run itself must pass
echo "== workload run"
if "$check"; then
  echo "workload run: passed, as expected"
  passed=$((passed + 1))
else
  echo "workload run: check failed"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
