#!/usr/bin/env bash
# Spare count of the flow on a layout and on broken copies
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
layout=${1:?layout database}
list=${2:-$root/build/flow/spare_cells.txt}
work=${WORK:-$root/build/layoutchecks/spares}
mkdir -p "$work"
passed=0
failed=0

# The flow's proc reads the list from the build folder that it is given
[ -f "$list" ] || { echo "FAIL spare list $list is missing"; exit 1; }
cp "$list" "$work/spare_cells.txt"

run_case() {
  local name=$1 expect=$2
  echo "== spare count, $name"
  CASE=$name LAYOUT_DB=$layout SPARE_BUILD=$work openroad -no_init -exit \
    "$root/tests/cases/spares_changed.tcl" > "$work/$name.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|removed|resized|no spare)' "$work/$name.log" | sed 's/^/  /'
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q '^PASS spare count' "$work/$name.log"; then
    echo "$name: passed, as expected"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ $status -eq 1 ] && grep -q '^FAIL spares: 99_test' "$work/$name.log"; then
    echo "$name: rejected, as expected"
    passed=$((passed + 1))
  else
    echo "$name: unexpected result, status $status (log in $work/$name.log)"
    failed=$((failed + 1))
  fi
}

run_case good pass
run_case removed fail
run_case resized fail

# The site search stops on a line that it cannot read
echo "== spare site search on an unreadable line"
printf 'core 0 0 10 10\ncell 1 1 u_a\n' > "$work/bad_sites.txt"
if python3 "$root/scripts/spare_sites.py" sites "$work/bad_sites.txt" > "$work/bad_sites.log" 2>&1; then
  echo "site search: passed, but must fail"
  failed=$((failed + 1))
elif grep -q 'unparsed line' "$work/bad_sites.log"; then
  echo "site search: rejected, as expected"
  passed=$((passed + 1))
else
  echo "site search: failed for another reason (log in $work/bad_sites.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
