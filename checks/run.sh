#!/bin/sh
# Runs one check under the time limit and prints its verdict lines
# Usage: checks/run.sh NAME LOG COMMAND...
set -u
name=$1
log=$2
shift 2
limit=${CHECK_TIMEOUT:-3600}

mkdir -p "$(dirname "$log")"
timeout "$limit" "$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"

# A check passes only on exit 0 with a PASS line and no FAIL line
if [ $status -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q '^FAIL ' "$log"; then
  exit 0
fi
if ! grep -q '^FAIL ' "$log"; then
  if [ $status -eq 124 ]; then
    echo "FAIL $name: stopped after $limit s, see $log"
  else
    echo "FAIL $name: exit $status without a verdict, see $log"
  fi
fi
exit 1
