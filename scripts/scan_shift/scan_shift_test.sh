#!/usr/bin/env bash
# Scan shift check on the real chain description and on two broken copies
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:?netlist or placed database}
chains=${2:-$root/build/flow/scan_chains.txt}
work=$root/build/simchecks/scan_shift_test
mkdir -p "$work"
passed=0
failed=0

# Build the broken descriptions
awk -f "$root/tests/cases/scan_chains_swapped.awk" "$chains" > "$work/chains_swapped.txt"
awk -f "$root/tests/cases/scan_chains_length.awk" "$chains" > "$work/chains_length.txt"

# Run the three cases side by side
echo "== scan_shift on $chains"
"$here/scan_shift.sh" "$netlist" "$chains" "$work/good" > "$work/good.log" 2>&1 &
good=$!
echo "== scan_shift with two flops of chain 5 swapped"
"$here/scan_shift.sh" "$netlist" "$work/chains_swapped.txt" "$work/swapped" > "$work/swapped.log" 2>&1 &
swapped=$!
echo "== scan_shift with chain 3 one flop longer in the header"
"$here/scan_shift.sh" "$netlist" "$work/chains_length.txt" "$work/length" > "$work/length.log" 2>&1 &
length=$!

# Report the good case, which must pass
wait $good
status=$?
grep -E '^(PASS|FAIL)' "$work/good.log"
if [ $status -eq 0 ] && grep -q '^scan_shift: PASS' "$work/good.log"; then
  echo "good description: passed, as expected"
  passed=$((passed + 1))
else
  echo "good description: check failed (log in $work/good.log)"
  failed=$((failed + 1))
fi

# Report the swapped case, which the trace must reject at chain 5
wait $swapped
status=$?
grep '^FAIL' "$work/swapped.log"
if [ $status -ne 0 ] && grep -q '^FAIL chain 5: position 10 .* takes ' "$work/swapped.log"; then
  echo "swapped flops: rejected, as expected"
  passed=$((passed + 1))
else
  echo "swapped flops: not rejected at chain 5 (log in $work/swapped.log)"
  failed=$((failed + 1))
fi

# Report the length case, which the trace and the simulation must both reject
wait $length
status=$?
grep '^FAIL' "$work/length.log"
real_length=$(awk '$1 == "3" && NF == 3 { print $3; exit }' "$chains")
if [ $status -ne 0 ] && grep -q "^FAIL chain 3: header gives $((real_length + 1))" "$work/length.log" \
   && grep -q "^FAIL chain  3: length $real_length," "$work/length.log"; then
  echo "changed length: rejected by the trace and the simulation, as expected"
  passed=$((passed + 1))
else
  echo "changed length: not rejected as expected (log in $work/length.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
