#!/usr/bin/env bash
# Four-state reset simulation of the netlist
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:-$root/build/final/usb_ep_engine.v}
work=${2:-$root/build/simchecks/reset_xsim}
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

stop() {
  echo "FAIL $1"
  echo "reset_xsim: FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout stdbuf; do
  command -v $tool > /dev/null || stop "$tool is not installed"
done
[ -f "$netlist" ] || stop "netlist $netlist is missing"
ls "$models"/asap7sc7p5t_SEQ_RVT_*.v > /dev/null 2>&1 || stop "no ASAP7 cell models under $models"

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

# Map every threshold flavour to the RVT model, which has the same function
echo "== preparing the netlist for simulation"
sed -E 's/^([[:space:]]*[A-Za-z0-9]+_ASAP7_75t)_(L|SL)([[:space:]])/\1_R\3/' "$netlist" > "$work/netlist_sim.v"
grep -q '^module usb_ep_engine' "$work/netlist_sim.v" || stop "no module usb_ep_engine in $netlist"

# Compile the bench, the netlist, the macro models and the kit's four-state cell models
echo "== compiling"
timeout 900 iverilog -g2012 -o "$work/reset_xsim.vvp" -s reset_xsim_tb \
  "$here/reset_xsim_tb.sv" "$work/netlist_sim.v" "$root"/sim/*.v \
  "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$models/empty.v" > "$work/compile.log" 2>&1
compile_status=$?

# The kit's flop models hold edge-sensitive ifnone paths that Icarus skips without harm
grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log" | tee "$work/compile_other.log"
[ $compile_status -eq 0 ] || stop "compilation failed with status $compile_status (log in $work/compile.log)"
grep -qiE 'error|sorry' "$work/compile_other.log" && stop "compilation reported errors (log in $work/compile.log)"

# Run the resets and watch the control outputs
echo "== simulating"
timeout 1800 stdbuf -oL vvp -n "$work/reset_xsim.vvp" 2>&1 | tee "$work/sim.log"
sim_status=${PIPESTATUS[0]}
[ $sim_status -eq 124 ] && stop "the simulation timed out"
[ $sim_status -eq 0 ] || stop "the simulation ended with status $sim_status"
grep -q 'ERROR' "$work/sim.log" && stop "the simulator reported errors"

if grep -q '^reset_xsim: 0 outputs failed' "$work/sim.log" && ! grep -q '^FAIL' "$work/sim.log"; then
  echo "reset_xsim: PASS"
  exit 0
fi
echo "reset_xsim: FAIL"
exit 1
