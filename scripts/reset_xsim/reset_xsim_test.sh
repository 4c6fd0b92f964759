#!/usr/bin/env bash
# Four-state reset check on the netlist and on a copy with one reset broken
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:?netlist or placed database}
work=$root/build/simchecks/reset_xsim_test
mkdir -p "$work"
passed=0
failed=0

# Write the netlist once when given a database
if [[ $netlist == *.odb ]]; then
  echo "== writing the netlist of $netlist"
  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' "$netlist" "$work/netlist.v" > "$work/write_netlist.tcl"
  if ! openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
    echo "could not write the netlist (log in $work/write_netlist.log)"
    echo "0 passed, 1 failed"
    exit 1
  fi
  netlist=$work/netlist.v
fi

# Build the broken copy, whose clk_cfg reset synchronizer never asserts
sed -f "$root/tests/cases/reset_cfg_sync_unreset.sed" "$netlist" > "$work/netlist_cfg_unreset.v"
changes=$(diff "$netlist" "$work/netlist_cfg_unreset.v" | grep -c '^>')

# Run both cases side by side
echo "== reset_xsim on $netlist"
"$here/reset_xsim.sh" "$netlist" "$work/good" > "$work/good.log" 2>&1 &
good=$!
echo "== reset_xsim with the clk_cfg reset synchronizer left unreset ($changes pins changed)"
"$here/reset_xsim.sh" "$work/netlist_cfg_unreset.v" "$work/bad" > "$work/bad.log" 2>&1 &
bad=$!

# Report the good case, which must pass
wait $good
status=$?
grep -E '^(FAIL|[a-z_]+ +[0-9]+ samples)' "$work/good.log"
if [ $status -eq 0 ] && grep -q '^reset_xsim: PASS' "$work/good.log"; then
  echo "good netlist: passed, as expected"
  passed=$((passed + 1))
else
  echo "good netlist: check failed (log in $work/good.log)"
  failed=$((failed + 1))
fi

# Report the broken case, which must leave cfg_ack unknown
wait $bad
status=$?
grep '^FAIL cfg_' "$work/bad.log"
if [ "$changes" -ne 2 ]; then
  echo "broken reset: the case changed $changes pins, not 2, so it was not built"
  failed=$((failed + 1))
elif [ $status -ne 0 ] && grep -q '^FAIL cfg_ack is x' "$work/bad.log"; then
  echo "broken reset: rejected, as expected"
  passed=$((passed + 1))
else
  echo "broken reset: not rejected on cfg_ack (log in $work/bad.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
