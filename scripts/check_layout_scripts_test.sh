#!/usr/bin/env bash
# Clock tree and SLVT checks on a layout and on bad inputs
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
layout=${1:?layout database}
work=${WORK:-$root/build/layoutchecks/test}
mkdir -p "$work"
passed=0
failed=0

# Run a check in openroad, its log in the work folder
check() {
  local log=$1 script=$2
  shift 2
  env "$@" openroad -no_init -exit "$root/scripts/$script" > "$work/$log" 2>&1
}

# Count a bad input as rejected when the check fails on the expected lines
expect_rejected() {
  local name=$1 status=$2 log=$3 pattern=$4 lines=${5:-1}
  grep '^FAIL' "$work/$log" | sed 's/^/  /'
  if [ "$status" -eq 0 ]; then
    echo "$name: check passed, but must fail"
    failed=$((failed + 1))
  elif [ "$(grep -cE "$pattern" "$work/$log")" -ge "$lines" ]; then
    echo "$name: rejected, as expected"
    passed=$((passed + 1))
  else
    echo "$name: check failed for another reason (log in $work/$log)"
    failed=$((failed + 1))
  fi
}

# Report the layout's own result, which must at least come to a verdict
report_layout() {
  local name=$1 status=$2 log=$3 verdict=$4
  grep -E '^(PASS|FAIL|parasitics|left out|standard cells|  |clk_)' "$work/$log"
  if grep -qE "$verdict" "$work/$log"; then
    echo "$name: ran to a verdict, $([ "$status" -eq 0 ] && echo PASS || echo FAIL)"
    passed=$((passed + 1))
  else
    echo "$name: no verdict (log in $work/$log)"
    failed=$((failed + 1))
  fi
}

skew_of() {
  sed -n "s/^[A-Z]* clock\/$1\/skew \([0-9.]*\) ps.*/\1/p" "$work/$2"
}

# Time the layout, and build the far-leaf case meanwhile
echo "== check_clock_tree on $layout"
check clock_layout.log check_clock_tree.tcl CLOCK_DB="$layout" OUT_DIR="$work/layout" &
layout_job=$!
echo "== building a copy with one clk_core register on a far leaf"
CLOCK_DB=$layout BAD_DB=$work/clock_far_leaf.odb \
  openroad -no_init -exit "$root/tests/cases/clock_tree_far_leaf.tcl" > "$work/clock_far_leaf_build.log" 2>&1
build_status=$?
grep '^moved' "$work/clock_far_leaf_build.log"
wait $layout_job
layout_status=$?
report_layout "clock tree, layout" $layout_status clock_layout.log '^check_clock_tree: .* passed, [0-9]+ failed'

# Time the far-leaf case and the layout against 1 ps limits
echo "== check_clock_tree on the far-leaf copy, and on the layout with 1 ps limits"
if [ $build_status -eq 0 ]; then
  check clock_far_leaf.log check_clock_tree.tcl CLOCK_DB="$work/clock_far_leaf.odb" OUT_DIR="$work/far_leaf" &
  far_job=$!
fi
check clock_tight.log check_clock_tree.tcl CLOCK_DB="$layout" OUT_DIR="$work/tight" INSERTION_LIMIT_PS=1 SKEW_LIMIT_PS=1
tight_status=$?
if [ $build_status -eq 0 ]; then
  wait $far_job
  far_status=$?
  expect_rejected "clock tree, far leaf" $far_status clock_far_leaf.log '^FAIL clock/clk_core/(skew|insertion)'
  good_skew=$(skew_of clk_core clock_layout.log)
  bad_skew=$(skew_of clk_core clock_far_leaf.log)
  echo "clk_core skew: layout ${good_skew:-none} ps, far leaf ${bad_skew:-none} ps"
  if [ -z "$good_skew" ] || [ -z "$bad_skew" ] || ! awk -v good="$good_skew" -v bad="$bad_skew" 'BEGIN { exit !(bad > good) }'; then
    echo "clock tree, far leaf: skew did not grow"
    failed=$((failed + 1))
  fi
else
  echo "clock tree, far leaf: could not build the case (log in $work/clock_far_leaf_build.log)"
  failed=$((failed + 1))
fi
expect_rejected "clock tree, 1 ps limits" $tight_status clock_tight.log '^FAIL clock/clk_(core|link)/(insertion|skew) ' 4

# Count the layout's SLVT share, then a swapped copy and a 1% limit
echo "== check_slvt on $layout"
check slvt_layout.log check_slvt.tcl LAYOUT_DB="$layout"
report_layout "SLVT, layout" $? slvt_layout.log '^check_slvt: .*(PASS|FAIL)$'

echo "== check_slvt on a copy with RVT cells swapped to SLVT"
if LAYOUT_DB=$layout BAD_DB=$work/slvt_swapped.odb \
   openroad -no_init -exit "$root/tests/cases/slvt_swapped_cells.tcl" > "$work/slvt_swapped_build.log" 2>&1; then
  grep '^swapped' "$work/slvt_swapped_build.log"
  check slvt_swapped.log check_slvt.tcl LAYOUT_DB="$work/slvt_swapped.odb"
  expect_rejected "SLVT, swapped cells" $? slvt_swapped.log '^FAIL slvt/share'
else
  echo "SLVT, swapped cells: could not build the case (log in $work/slvt_swapped_build.log)"
  failed=$((failed + 1))
fi

echo "== check_slvt on $layout with a 1% limit"
check slvt_tight.log check_slvt.tcl LAYOUT_DB="$layout" SLVT_LIMIT_PCT=1
expect_rejected "SLVT, 1% limit" $? slvt_tight.log '^FAIL slvt/share'

rm -f "$work/clock_far_leaf.odb" "$work/slvt_swapped.odb"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
