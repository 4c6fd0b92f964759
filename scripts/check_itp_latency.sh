#!/usr/bin/env bash
# ITP latency check on the bench's workload run
#
# Usage: check_itp_latency.sh             build the bench with its ITP monitor and run the workload
#        check_itp_latency.sh --log FILE  judge a bench log that is already there
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/tb/itp_latency
limit=6

# Judge a log: at least one latency line, every line parsed, all equal and at most the limit
check_log() {
  local log=$1
  local lines values count distinct longest
  if [ ! -r "$log" ]; then
    echo "FAIL itp_latency: no log at $log"
    return 1
  fi
  lines=$(grep -c '^ITP latency' "$log")
  values=$(sed -n 's/^ITP latency \([0-9][0-9]*\) link cycles\b.*/\1/p' "$log")
  count=$(printf '%s' "$values" | grep -c .)
  if [ "$count" -eq 0 ]; then
    echo "FAIL itp_latency: no 'ITP latency' line in $log"
    return 1
  fi
  if [ "$count" -ne "$lines" ]; then
    echo "FAIL itp_latency: $((lines - count)) of $lines latency lines could not be read in $log"
    return 1
  fi
  distinct=$(printf '%s\n' "$values" | sort -un | tr '\n' ' ')
  longest=$(printf '%s\n' "$values" | sort -n | tail -1)
  if [ "$(printf '%s\n' "$values" | sort -u | wc -l)" -ne 1 ]; then
    echo "FAIL itp_latency: $count ITPs with different latencies: ${distinct% }"
    return 1
  fi
  if [ "$longest" -gt "$limit" ]; then
    echo "FAIL itp_latency: $count ITPs of $longest link cycles, above $limit"
    return 1
  fi
  echo "PASS itp_latency: $count ITPs, each $longest link cycles (at most $limit)"
}

if [ "${1:-}" = "--log" ]; then
  check_log "${2:?log file}"
  exit
fi

# Take the sources, the first clock's period and the workload run from design.json
cd "$root"
mkdir -p "$work"
read -r period plusargs < <(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
runs = [run for run in design["bench"]["plusargs"] if "test=workload" in run]
print(design["clocks"][0]["period_ns"], runs[0] if runs else "")
EOF
)
if [ -z "$plusargs" ]; then
  echo "FAIL itp_latency: design.json lists no workload run"
  exit 1
fi
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# Clock gate cell for simulation, a latch open while the clock is low
cat > "$work/cells.sv" <<'EOF'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Build the bench as the sign-off bench does, with the monitor inside itp_rx switched on
echo "== building $top with ITP_LATENCY_PROBE in $work"
# shellcheck disable=SC2086
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DITP_LATENCY_PROBE --Mdir "$work/obj" --cc --main --exe \
     --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
     -I"$root/tb" -I"$root/rtl" "$work/cells.sv" "$root"/sim/*.v $sources > "$work/build.log" 2>&1; then
  echo "FAIL itp_latency: verilator failed, see $work/build.log"
  exit 1
fi
if ! make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1; then
  echo "FAIL itp_latency: the C++ build failed, see $work/build.log"
  exit 1
fi

# Run the workload and judge it
echo "== running $plusargs"
# shellcheck disable=SC2086
"$work/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$work/workload.log" 2>&1
status=$?
sed -n 's/^ITP latency \([0-9]*\) link cycles.*/\1/p' "$work/workload.log" | sort -n | uniq -c |
  while read -r count value; do echo "$count ITPs at $value link cycles"; done
grep '^FIGURE itp_latency' "$work/workload.log"
grep -E '^BENCH (PASS|FAIL)' "$work/workload.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/workload.log" || grep -q '^BENCH FAIL' "$work/workload.log"; then
  echo "FAIL itp_latency: the workload run did not pass, see $work/workload.log"
  exit 1
fi
check_log "$work/workload.log"
