#!/usr/bin/env bash
# Floorplan check on the placed design and on broken copies of it
# START_DB names the floorplan database when it is not beside the placed one,
# and WORK the folder of logs and copies when not beside it either.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:?placed database}
start=${START_DB:-$(dirname "$placed")/2_floorplan.odb}
work=${WORK:-$(dirname "$placed")/check_floorplan_test}
mkdir -p "$work"
passed=0
failed=0

# Start the check on the placed design, which must pass
echo "== check_floorplan on $placed"
PLACED_DB=$placed START_DB=$start openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$work/good.log" 2>&1 &
good=$!

# Build each broken copy and check it meanwhile, one after the other: name,
# case script, the FAIL it must give, and the case script's settings
bad_cases=(
  "flipped_bank|one bank flipped|floorplan_flipped_bank.tcl|macros/bank_rows|"
  "unbuffered_input|the buffer of scan_in[10] removed|floorplan_unbuffered_chain_input.tcl|scan/port_buffers|"
  "start_grown_core|a floorplan one site wider than the frozen outline|floorplan_grown_core.tcl|floorplan/outline|"
  "off_chain|one scan flop taken off chain 3|floorplan_off_chain_flop.tcl|scan/coverage|"
  "off_chain_spare_name|a flop taken off chain 3 and renamed spare_x, its clock kept|floorplan_off_chain_flop.tcl|scan/coverage|SPARE_NAME=spare_x"
)
bad_results=()
for entry in "${bad_cases[@]}"; do
  IFS='|' read -r name text script expected settings <<< "$entry"
  echo "== check_floorplan on a copy with $text"
  # A start_ case breaks the floorplan database, the others the placed one
  if [[ $name == start_* ]]; then
    check_placed=$placed
    check_start=$work/$name.odb
  else
    check_placed=$work/$name.odb
    check_start=$start
  fi
  if ! env $settings PLACED_DB=$placed START_DB=$start BAD_DB=$work/$name.odb openroad -no_init -exit "$root/tests/cases/$script" > "$work/$name.build.log" 2>&1; then
    bad_results+=("$name: could not build the case (log in $work/$name.build.log)")
    failed=$((failed + 1))
  elif PLACED_DB=$check_placed START_DB=$check_start \
       openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$work/$name.log" 2>&1; then
    bad_results+=("$name: check passed, but must fail")
    failed=$((failed + 1))
  elif grep -q "^FAIL $expected" "$work/$name.log"; then
    bad_results+=("$name: rejected on $expected, as expected")
    passed=$((passed + 1))
  else
    bad_results+=("$name: check failed for another reason (log in $work/$name.log)")
    failed=$((failed + 1))
  fi
  rm -f "$work/$name.odb"
done

# Add a spare group, whose two flops scan coverage must leave out and count
echo "== check_floorplan on a copy with a spare group added"
spare_status=1
if PLACED_DB=$placed BAD_DB=$work/spare_flops.odb openroad -no_init -exit "$root/tests/cases/floorplan_spare_flops.tcl" > "$work/spare_flops.build.log" 2>&1; then
  grep '^added' "$work/spare_flops.build.log"
  PLACED_DB=$work/spare_flops.odb START_DB=$start openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$work/spare_flops.log" 2>&1
  spare_status=$?
else
  echo "spare flops: could not build the case (log in $work/spare_flops.build.log)"
fi
rm -f "$work/spare_flops.odb"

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

# Report the spare group: the same verdict as the good input, two more spares
spares_of() {
  sed -n 's/^\(PASS\|FAIL\) scan\/coverage .*; \([0-9]*\) spare flops, clock tied, left out.*/\2/p' "$1" 2>/dev/null
}
good_spares=$(spares_of "$work/good.log")
copy_spares=$(spares_of "$work/spare_flops.log")
grep -E '^(PASS|FAIL) scan/coverage' "$work/spare_flops.log" 2>/dev/null
if [ -n "$good_spares" ] && [ -n "$copy_spares" ] && [ "$copy_spares" -eq $((good_spares + 2)) ] && \
   [ "$spare_status" -eq "$status" ] && grep -q '^PASS scan/coverage' "$work/spare_flops.log"; then
  echo "spare flops: $copy_spares left out against ${good_spares} in the good input, coverage passed, as expected"
  passed=$((passed + 1))
else
  echo "spare flops: ${copy_spares:-no} spare flops counted against ${good_spares:-no} in the good input (log in $work/spare_flops.log)"
  failed=$((failed + 1))
fi

# Report the bad inputs
for entry in "${bad_cases[@]}"; do
  IFS='|' read -r name text script expected settings <<< "$entry"
  grep '^FAIL' "$work/$name.log" 2>/dev/null
done
printf '%s\n' "${bad_results[@]}"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
