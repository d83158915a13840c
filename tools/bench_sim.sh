#!/bin/sh
# One run of the top-level testbench in Poppy, four-state, from the project's root.
# Usage: tools/bench_sim.sh +test=NAME [+seed=N] [+period_ns=P]
set -eu
cd "$(dirname "$0")/.."

seed=1
for arg in "$@"; do
  case $arg in
    +seed=*) seed=${arg#+seed=} ;;
  esac
done

mkdir -p build/tb/poppy
exec poppy sim -f tb/srt_tb.f --timescale 1ns/1ps --top srt_tb --seed "$seed" \
  --threads 4 --build-threads 4 --cache build/tb/poppy "$@"
