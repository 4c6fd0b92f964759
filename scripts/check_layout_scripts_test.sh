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
  grep -E '^(PASS|FAIL|parasitics|left out|standard cells|  |clk_|[0-9]+ spare flops|clock arrivals)' "$work/$log"
  if grep -qE "$verdict" "$work/$log"; then
    echo "$name: ran to a verdict, $([ "$status" -eq 0 ] && echo PASS || echo FAIL)"
    passed=$((passed + 1))
  else
    echo "$name: no verdict (log in $work/$log)"
    failed=$((failed + 1))
  fi
}

# Build a case in openroad, its log in the work folder
build() {
  local log=$1 script=$2
  shift 2
  env "$@" openroad -no_init -exit "$root/tests/cases/$script" > "$work/$log" 2>&1
}

skew_of() {
  sed -n "s/^[A-Z]* clock\/$1\/$2\/skew \([0-9.]*\) ps.*/\1/p" "$work/$3"
}

spares_of() {
  sed -n 's/^\([0-9]*\) spare flops, clock tied, left out$/\1/p' "$work/$1"
}

pins_behind_gate() {
  sed -n "s/^$1: \([0-9]*\) clock pins behind .*/\1/p" "$work/$2"
}

# Time the layout at SS, and build the far-leaf case meanwhile
echo "== check_clock_tree at SS on $layout"
rm -f "$work/layout_ss/extracted.spef"
check clock_layout_ss.log check_clock_tree.tcl CORNER=ss CLOCK_DB="$layout" OUT_DIR="$work/layout_ss" &
layout_job=$!
echo "== building a copy with one clk_core register on a far leaf"
build clock_far_leaf_build.log clock_tree_far_leaf.tcl CLOCK_DB="$layout" BAD_DB="$work/clock_far_leaf.odb"
far_build=$?
grep '^moved' "$work/clock_far_leaf_build.log"
wait $layout_job
report_layout "clock tree at SS, layout" $? clock_layout_ss.log '^check_clock_tree: SS, .* passed, [0-9]+ failed'

# The other corners read the SS session's extraction of a routed layout
spef=""
if [ -f "$work/layout_ss/extracted.spef" ]; then
  spef=$work/layout_ss/extracted.spef
fi

# Time the layout at TT, and build the case with a register's clock tied low meanwhile
echo "== check_clock_tree at TT on $layout"
check clock_layout_tt.log check_clock_tree.tcl CORNER=tt CLOCK_DB="$layout" OUT_DIR="$work/layout_tt" SPEF="$spef" &
layout_job=$!
echo "== building a copy with one clk_core register's clock tied low"
build clock_unclocked_build.log clock_unclocked_register.tcl CLOCK_DB="$layout" BAD_DB="$work/clock_unclocked.odb"
unclocked_build=$?
grep '^tied' "$work/clock_unclocked_build.log"
wait $layout_job
report_layout "clock tree at TT, layout" $? clock_layout_tt.log '^check_clock_tree: TT, .* passed, [0-9]+ failed'

# Time the layout at FF, and build the case with spare flops meanwhile
echo "== check_clock_tree at FF on $layout"
check clock_layout_ff.log check_clock_tree.tcl CORNER=ff CLOCK_DB="$layout" OUT_DIR="$work/layout_ff" SPEF="$spef" &
layout_job=$!
echo "== building a copy with a spare group and a clocked flop named spare_x"
build clock_spare_build.log clock_spare_flops.tcl CLOCK_DB="$layout" BAD_DB="$work/clock_spare.odb"
spare_build=$?
grep -E '^(added|renamed)' "$work/clock_spare_build.log"
wait $layout_job
report_layout "clock tree at FF, layout" $? clock_layout_ff.log '^check_clock_tree: FF, .* passed, [0-9]+ failed'

# Time the far-leaf case at SS, and the layout against 1 ps limits at FF
echo "== check_clock_tree at SS on the far-leaf copy, and at FF on the layout with 1 ps limits"
if [ $far_build -eq 0 ]; then
  check clock_far_leaf.log check_clock_tree.tcl CORNER=ss CLOCK_DB="$work/clock_far_leaf.odb" OUT_DIR="$work/far_leaf" &
  far_job=$!
fi
check clock_tight.log check_clock_tree.tcl CORNER=ff CLOCK_DB="$layout" OUT_DIR="$work/tight" SPEF="$spef" INSERTION_LIMIT_PS=1 SKEW_LIMIT_PS=1
tight_status=$?
if [ $far_build -eq 0 ]; then
  wait $far_job
  far_status=$?
  expect_rejected "clock tree, far leaf" $far_status clock_far_leaf.log '^FAIL clock/ss/clk_core/(skew|insertion)'
  good_skew=$(skew_of ss clk_core clock_layout_ss.log)
  bad_skew=$(skew_of ss clk_core clock_far_leaf.log)
  echo "clk_core skew at SS: layout ${good_skew:-none} ps, far leaf ${bad_skew:-none} ps"
  if [ -z "$good_skew" ] || [ -z "$bad_skew" ] || ! awk -v good="$good_skew" -v bad="$bad_skew" 'BEGIN { exit !(bad > good) }'; then
    echo "clock tree, far leaf: skew did not grow"
    failed=$((failed + 1))
  fi
else
  echo "clock tree, far leaf: could not build the case (log in $work/clock_far_leaf_build.log)"
  failed=$((failed + 1))
fi
expect_rejected "clock tree, 1 ps limits at FF" $tight_status clock_tight.log '^FAIL clock/ff/clk_(core|link)/(insertion|skew) ' 4

# Time the tied-clock case and the spare case at SS
echo "== check_clock_tree at SS on the tied-clock copy and on the spare copy"
if [ $unclocked_build -eq 0 ]; then
  check clock_unclocked.log check_clock_tree.tcl CORNER=ss CLOCK_DB="$work/clock_unclocked.odb" OUT_DIR="$work/unclocked" &
  unclocked_job=$!
fi
if [ $spare_build -eq 0 ]; then
  check clock_spare.log check_clock_tree.tcl CORNER=ss CLOCK_DB="$work/clock_spare.odb" OUT_DIR="$work/spare"
fi
if [ $unclocked_build -eq 0 ]; then
  wait $unclocked_job
  expect_rejected "clock tree, register clock tied low" $? clock_unclocked.log '^FAIL clock/ss/unclocked 1 '
else
  echo "clock tree, register clock tied low: could not build the case (log in $work/clock_unclocked_build.log)"
  failed=$((failed + 1))
fi

# The spare copy leaves out two more flops than the layout, and times spare_x behind the gate
if [ $spare_build -eq 0 ]; then
  grep -E '^(PASS|FAIL) clock/ss/unclocked|spare flops, clock tied' "$work/clock_spare.log"
  layout_spares=$(spares_of clock_layout_ss.log)
  copy_spares=$(spares_of clock_spare.log)
  layout_pins=$(pins_behind_gate clk_core clock_layout_ss.log)
  copy_pins=$(pins_behind_gate clk_core clock_spare.log)
  echo "spare flops left out: layout ${layout_spares:-none}, copy ${copy_spares:-none}; clk_core pins behind the gate: layout ${layout_pins:-none}, copy ${copy_pins:-none}"
  if [ -n "$layout_spares" ] && [ -n "$copy_spares" ] && [ "$copy_spares" -eq $((layout_spares + 2)) ] && \
     [ -n "$layout_pins" ] && [ "$copy_pins" = "$layout_pins" ] && \
     grep -q '^PASS clock/ss/unclocked ' "$work/clock_spare.log" && \
     grep -q ' register spare_x/CLK$' "$work/spare/clk_core_arrivals.txt" 2>/dev/null; then
    echo "clock tree, spare flops: two tied flops left out and spare_x timed, as expected"
    passed=$((passed + 1))
  else
    echo "clock tree, spare flops: not as expected (log in $work/clock_spare.log)"
    failed=$((failed + 1))
  fi
else
  echo "clock tree, spare flops: could not build the case (log in $work/clock_spare_build.log)"
  failed=$((failed + 1))
fi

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

rm -f "$work/clock_far_leaf.odb" "$work/clock_unclocked.odb" "$work/clock_spare.odb" "$work/slvt_swapped.odb"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
