#!/bin/sh
# Four-state run of one of the project's own checks in Poppy, from the project's root
# Usage: tools/fourstate_sim.sh WORK_DIR TOP FILE_LIST [+PLUSARG...]
set -eu
cd "$(dirname "$0")/.."

work=$1
top=$2
list=$3
shift 3

# Specify blocks are left out, so that the kit's cell models run without
# delays and netlists shift on ideal clocks
mkdir -p "$work/poppy"
exec ${POPPY:-poppy} sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads "${THREADS:-2}" --build-threads "${THREADS:-2}" --cache "$work/poppy" "$@"
