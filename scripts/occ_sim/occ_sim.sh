#!/usr/bin/env bash
# Four-state OCC simulation over clock phases and programs
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
occ=${1:-$root/rtl/occ.sv}
work=${2:-$root/build/simchecks/occ_sim}
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

stop() {
  echo "FAIL $1"
  echo "occ_sim: FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || stop "$tool is not installed"
done
[ -f "$occ" ] || stop "OCC source $occ is missing"
[ -f "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || stop "no ICGx1 model under $models"

# Compile the OCC with its synchronizer, gate and mux, and the kit's ICGx1
echo "== compiling $occ"
timeout 300 iverilog -g2012 -o "$work/occ_sim.vvp" -s occ_sim_tb \
  "$here/occ_sim_tb.sv" "$occ" "$root/rtl/sync_bits.sv" "$root/rtl/clock_gate.sv" "$root/rtl/clock_mux.sv" \
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/compile.log" 2>&1
compile_status=$?
grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log" | tee "$work/compile_other.log"
[ $compile_status -eq 0 ] || stop "compilation failed with status $compile_status (log in $work/compile.log)"
grep -qiE 'error|sorry' "$work/compile_other.log" && stop "compilation reported errors (log in $work/compile.log)"

# Sweep clk_scan over sixteen phases of each fast clock, for every program and preload
runs=0
failures=0
: > "$work/runs.log"
for period in 1.111 1.6; do
  for program in "0 0" "1 0" "1 1"; do
    read -r enable double <<< "$program"
    for preload in none power_up shift_start shift_end; do
      case_failures=0
      for step in $(seq 0 15); do
        phase=$(awk -v period=$period -v step=$step 'BEGIN { printf "%.4f", period * step / 16 }')
        timeout 60 vvp -n "$work/occ_sim.vvp" +fast_period=$period +phase=$phase \
          +enable=$enable +double=$double +preload=$preload > "$work/run.log" 2>&1
        status=$?
        cat "$work/run.log" >> "$work/runs.log"
        runs=$((runs + 1))
        if [ $status -ne 0 ] || grep -q 'ERROR' "$work/run.log" \
           || grep -q '^FAIL' "$work/run.log" || ! grep -qx 'PASS' "$work/run.log"; then
          failures=$((failures + 1))
          case_failures=$((case_failures + 1))
          [ $failures -le 5 ] && grep -E '^(FAIL|occ_sim:)' "$work/run.log"
        fi
      done
      echo "period $period ns, enable $enable, double $double, preload $preload: 16 phases, $case_failures failed"
    done
  done
done

# Give the shortest phase and the hidden pulses of each period
awk '/^occ_sim: period/ { period = $3 }
     /^shortest clk_out phase/ {
       if (!(period in shortest) || $4 < shortest[period]) shortest[period] = $4
       hidden[period] += $6
     }
     END { for (period in shortest) printf "period %s ns: shortest clk_out phase %s ns, %d gate pulses hidden by the mux\n", period, shortest[period], hidden[period] }' \
  "$work/runs.log" | sort

echo "occ_sim: $runs runs, $failures failed"
[ $runs -eq 384 ] || stop "$runs runs instead of 384"
if [ $failures -eq 0 ]; then
  echo "occ_sim: PASS"
  exit 0
fi
echo "occ_sim: FAIL"
exit 1
