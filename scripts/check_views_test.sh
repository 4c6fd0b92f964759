#!/usr/bin/env bash
# Views check on the views and on broken copies of them
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=$(cd "${1:-$root/build/views}" && pwd)
shift_log=${SHIFT_LOG:-$root/build/own/scan_shift.log}
final_db=${FINAL_DB:-$root/build/final/usb_ep_engine.odb}
work=$views/../views_test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Link every view into a copy, then replace the one that a case breaks
copy_views() {
  rm -rf "$1"
  mkdir -p "$1"
  for file in "$views"/*; do
    ln -s "$file" "$1/$(basename "$file")"
  done
}

echo "== check_views on $views"
if VIEWS=$views SHIFT_LOG=$shift_log FINAL_DB=$final_db openroad -no_init -exit "$root/scripts/check_views.tcl" > "$work/good.log" 2>&1; then
  echo "views: passed, as they must"
  passed=$((passed + 1))
else
  grep '^FAIL' "$work/good.log"
  echo "views: failed (log in $work/good.log)"
  failed=$((failed + 1))
fi

# Each case: name, the view it breaks, the edit, the FAIL it must give
cases=(
  "pin_off_edge|usb_ep_engine.lef|sed -f $root/tests/cases/views_pin_off_edge.sed|lef/edges"
  "chain_short|usb_ep_engine_scan_chains.txt|awk -f $root/tests/cases/views_chain_short.awk|chains/lengths"
  "spare_moved|usb_ep_engine_spare_cells.txt|awk -f $root/tests/cases/views_spare_moved.awk|spares/list"
)
for entry in "${cases[@]}"; do
  IFS='|' read -r name view edit expected <<< "$entry"
  echo "== check_views with $name"
  copy_views "$work/$name"
  rm "$work/$name/$view"
  $edit "$views/$view" > "$work/$name/$view"
  if cmp -s "$views/$view" "$work/$name/$view"; then
    echo "$name: the edit changed nothing"
    failed=$((failed + 1))
  elif VIEWS=$work/$name SHIFT_LOG=$shift_log FINAL_DB=$final_db openroad -no_init -exit "$root/scripts/check_views.tcl" > "$work/$name.log" 2>&1; then
    echo "$name: check passed, but must fail"
    failed=$((failed + 1))
  elif grep -q "^FAIL $expected" "$work/$name.log"; then
    echo "$name: rejected on $expected, as expected"
    passed=$((passed + 1))
  else
    echo "$name: check failed for another reason (log in $work/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "check_views_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
