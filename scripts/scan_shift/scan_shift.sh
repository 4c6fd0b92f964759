#!/usr/bin/env bash
# Scan shift simulation through every chain
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:-$root/build/final/usb_ep_engine.v}
chains=${2:-$root/build/flow/scan_chains.txt}
work=${3:-$root/build/simchecks/scan_shift}
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

stop() {
  echo "FAIL $1"
  echo "scan_shift: FAIL"
  exit 1
}

# Check the tools and inputs
for tool in python3 iverilog vvp timeout stdbuf; do
  command -v $tool > /dev/null || stop "$tool is not installed"
done
[ -f "$netlist" ] || stop "netlist $netlist is missing"
[ -f "$chains" ] || stop "chain description $chains is missing"
ls "$models"/asap7sc7p5t_SIMPLE_RVT_*.v > /dev/null 2>&1 || stop "no ASAP7 cell models under $models"

# Write the netlist from a database when given one
if [[ $netlist == *.odb ]]; then
  command -v openroad > /dev/null || stop "openroad is not installed"
  echo "== writing the netlist of $netlist"
  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' "$netlist" "$work/netlist.v" > "$work/write_netlist.tcl"
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || stop "openroad could not write the netlist (log in $work/write_netlist.log)"
  netlist=$work/netlist.v
fi
echo "== netlist $netlist"
echo "== chains $chains"

# Trace every chain through the netlist for its expected length and polarity
echo "== tracing the chains"
python3 "$here/trace_chains.py" "$netlist" "$chains" "$work/expected.txt" 2>&1 | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
[ -f "$work/expected.txt" ] || stop "the trace wrote no expectation (log in $work/trace.log)"

# Map every threshold flavour to the RVT model, and the flops to the small models
echo "== preparing the netlist for simulation"
sed -E -e 's/^([[:space:]]*)SDFHx[1-4]_ASAP7_75t_(L|SL|R)([[:space:]])/\1scan_flop\3/' \
       -e 's/^([[:space:]]*)DFFHQNx[1-3]_ASAP7_75t_(L|SL|R)([[:space:]])/\1plain_flop\3/' \
       -e 's/^([[:space:]]*[A-Za-z0-9]+_ASAP7_75t)_(L|SL)([[:space:]])/\1_R\3/' \
       "$netlist" > "$work/netlist_sim.v"
scan_flops=$(grep -c '^[[:space:]]*scan_flop[[:space:]]' "$work/netlist_sim.v")
echo "$scan_flops scan flops"
[ "$scan_flops" -gt 0 ] || stop "no SDFH flop in the netlist"

# Compile the bench, the netlist, the macro models and the kit's cell models
echo "== compiling"
timeout 900 iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$here/scan_shift_tb.sv" "$here/scan_flop.v" "$work/netlist_sim.v" "$root"/sim/*.v \
  "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$models/empty.v" > "$work/compile.log" 2>&1
compile_status=$?

# The kit's flop models hold edge-sensitive ifnone paths that Icarus skips without harm
grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log" | tee "$work/compile_other.log"
[ $compile_status -eq 0 ] || stop "compilation failed with status $compile_status (log in $work/compile.log)"
grep -qiE 'error|sorry' "$work/compile_other.log" && stop "compilation reported errors (log in $work/compile.log)"

# Shift the streams through every chain
echo "== simulating"
timeout 1800 stdbuf -oL vvp -n "$work/scan_shift.vvp" +expected="$work/expected.txt" 2>&1 | tee "$work/sim.log"
sim_status=${PIPESTATUS[0]}
[ $sim_status -eq 124 ] && stop "the simulation timed out"
[ $sim_status -eq 0 ] || stop "the simulation ended with status $sim_status"
grep -q 'ERROR' "$work/sim.log" && stop "the simulator reported errors"
grep -q '^scan shift: 0 of 16 chains failed' "$work/sim.log"
sim_passed=$?

if [ $trace_status -eq 0 ] && [ $sim_passed -eq 0 ]; then
  echo "scan_shift: PASS"
  exit 0
fi
[ $trace_status -eq 0 ] || echo "FAIL the chain trace found faults (log in $work/trace.log)"
[ $sim_passed -eq 0 ] || echo "FAIL the simulation found faults (log in $work/sim.log)"
echo "scan_shift: FAIL"
exit 1
