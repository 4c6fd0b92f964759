#!/usr/bin/env bash
# Floorplan check on the placed design and on a broken copy of it
# START_DB names the floorplan database when it is not beside the placed one.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:?placed database}
start=${START_DB:-$(dirname "$placed")/2_floorplan.odb}
work=$(dirname "$placed")/check_floorplan_test
mkdir -p "$work"
passed=0
failed=0

# Start the check on the placed design, which must pass
echo "== check_floorplan on $placed"
PLACED_DB=$placed START_DB=$start openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$work/good.log" 2>&1 &
good=$!

# Build the flipped-bank case and check it meanwhile, which must fail on the bank rows
echo "== check_floorplan on a copy with one bank flipped"
if ! PLACED_DB=$placed BAD_DB=$work/flipped_bank.odb openroad -no_init -exit "$root/tests/cases/floorplan_flipped_bank.tcl" > "$work/flip.log" 2>&1; then
  bad_result="flipped bank: could not build the case (log in $work/flip.log)"
  failed=$((failed + 1))
elif PLACED_DB=$work/flipped_bank.odb START_DB=$start \
     openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$work/bad.log" 2>&1; then
  bad_result="flipped bank: check passed, but must fail"
  failed=$((failed + 1))
elif grep -q '^FAIL macros/bank_rows' "$work/bad.log"; then
  bad_result="flipped bank: rejected, as expected"
  passed=$((passed + 1))
else
  bad_result="flipped bank: check failed for another reason (log in $work/bad.log)"
  failed=$((failed + 1))
fi

# Report the good input
wait $good
status=$?
grep -E '^(PASS|FAIL|check_floorplan:)|^  chain' "$work/good.log"
if [ $status -eq 0 ] && grep -q '^check_floorplan: .* 0 failed' "$work/good.log"; then
  echo "good input: passed, as expected"
  passed=$((passed + 1))
else
  echo "good input: check failed (log in $work/good.log)"
  failed=$((failed + 1))
fi

# Report the bad input
grep '^FAIL' "$work/bad.log" 2>/dev/null
echo "$bad_result"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
