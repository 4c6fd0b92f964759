#!/usr/bin/env bash
# Area by class on a layout and on copies with a cell that no class takes
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
layout=${1:?layout database}
work=${WORK:-$root/build/area_by_class}
mkdir -p "$work"
passed=0
failed=0

classes="logic flops clock_tree hold repair ties spares"
physical="taps fill decap macros"

# Count of a row in a table
count_of() {
  awk -v class="$1" '$1 == class && $2 ~ /^[0-9]+$/ { print $2 }' "$2"
}

# Sort the layout, and build the first bad copy meanwhile
echo "== area_by_class on $layout"
rm -f "$work"/*table.txt
LAYOUT_DB=$layout OUT=$work/layout_table.txt openroad -no_init -exit "$root/scripts/area_by_class.tcl" > "$work/layout.log" 2>&1 &
layout_job=$!

# name, CELL_NAME of the case, what the copy holds
bad_cases=(
  "unknown_cell|eco_patch_0|a NAND2 named eco_patch_0"
  "misnamed_spare|spare_nand_extra|a NAND2 named spare_nand_extra, outside the spare groups' names"
)
instances=""
for entry in "${bad_cases[@]}"; do
  IFS='|' read -r name cell text <<< "$entry"
  echo "== building a copy with $text"
  if LAYOUT_DB=$layout BAD_DB=$work/$name.odb CELL_NAME=$cell \
     openroad -no_init -exit "$root/tests/cases/area_unknown_cell.tcl" > "$work/$name.build.log" 2>&1; then
    grep '^added' "$work/$name.build.log"
    instances=$(sed -n 's/^instances \([0-9]*\) in .*/\1/p' "$work/$name.build.log")
  else
    echo "$name: could not build the case (log in $work/$name.build.log)"
    failed=$((failed + 1))
  fi
  if [ "$name" = "${bad_cases[0]%%|*}" ]; then
    wait $layout_job
    layout_status=$?
  fi
done

# Judge the layout: it passes, the classes add up, and OUT holds the table
grep -E '^(area by class|class|utilization|cells in|FAIL|area_by_class:)|^[a-z_]+ +[0-9]+ ' "$work/layout.log"
table=$work/layout.log
sum=0
for class in $classes; do
  value=$(count_of "$class" "$table")
  sum=$((sum + ${value:-0}))
  [ -n "$value" ] || echo "layout: no row for $class"
done
cells=$(count_of cells "$table")
all_sum=${cells:-0}
for class in $physical; do
  value=$(count_of "$class" "$table")
  all_sum=$((all_sum + ${value:-0}))
  [ -n "$value" ] || echo "layout: no row for $class"
done
all=$(count_of all "$table")
echo "layout: classes $sum against cells ${cells:-none}; cells and physical classes $all_sum against all ${all:-none}; ${instances:-no} instances counted by the case builder"
if [ "$layout_status" -ne 0 ] || ! grep -q '^area_by_class: .* PASS$' "$table"; then
  echo "layout: area_by_class failed (log in $work/layout.log)"
  failed=$((failed + 1))
elif [ -z "$cells" ] || [ -z "$all" ] || [ "$sum" -ne "$cells" ] || [ "$all_sum" -ne "$all" ] || [ "$all" != "$instances" ]; then
  echo "layout: the class counts do not add up to the total"
  failed=$((failed + 1))
elif ! diff -q <(sed -n '/^area by class:/,/^cells in the free core/p' "$table") "$work/layout_table.txt" > /dev/null; then
  echo "layout: OUT differs from the table printed"
  failed=$((failed + 1))
else
  echo "layout: passed, the class counts add up to the total, as expected"
  passed=$((passed + 1))
fi

# Judge each bad copy: rejected with the cell's name
for entry in "${bad_cases[@]}"; do
  IFS='|' read -r name cell text <<< "$entry"
  [ -f "$work/$name.odb" ] || continue
  echo "== area_by_class on the copy with $text"
  LAYOUT_DB=$work/$name.odb OUT=$work/$name.table.txt openroad -no_init -exit "$root/scripts/area_by_class.tcl" > "$work/$name.log" 2>&1
  status=$?
  grep '^FAIL' "$work/$name.log"
  if [ $status -eq 0 ]; then
    echo "$name: passed, but must fail"
    failed=$((failed + 1))
  elif [ -e "$work/$name.table.txt" ]; then
    echo "$name: rejected, but wrote a table to OUT"
    failed=$((failed + 1))
  elif grep -q "^FAIL area/classes .*$cell" "$work/$name.log"; then
    echo "$name: rejected on $cell, as expected"
    passed=$((passed + 1))
  else
    echo "$name: failed for another reason (log in $work/$name.log)"
    failed=$((failed + 1))
  fi
  rm -f "$work/$name.odb"
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
