#!/bin/sh
# Writes WORK/files.f for a gate-level simulation of the given netlists
# Usage: checks/netlist_sim_files.sh WORK NETLIST...
set -eu
work=$1
shift
mkdir -p "$work"

# The kit models only its RVT cells. The other flavours do the same logic,
# so the run-time copies of the netlists take the RVT names.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
ls "$models"/asap7sc7p5t_*.v > "$work/files.f"
echo tb/macros/fakeram_256x64.sv >> "$work/files.f"
echo tb/macros/fakeregfile_128x64.sv >> "$work/files.f"

count=0
for netlist in "$@"; do
  if [ ! -f "$netlist" ]; then
    echo "FAIL netlist simulation: $netlist is missing"
    exit 1
  fi
  count=$((count + 1))
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_$count.v"
  echo "$work/netlist_$count.v" >> "$work/files.f"
done
