#!/bin/sh
# Protocol models: each must pass within five minutes, and each seeded fault must fail
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=${THREADS:-2}
limit=300
mkdir -p "$out"

# The state store grows as needed, so the address space is capped instead
ulimit -v 6000000

failures=0

fail() {
  echo "model: FAIL $1"
  failures=$((failures + 1))
}

# build NAME SOURCE: generate the verifier's C and compile it
build() {
  rumur --threads "$threads" --output "$out/$1.c" "$2" || return 1
  cc -O2 -mcx16 -std=gnu11 -o "$out/$1" "$out/$1.c" -lpthread
}

# Constants of the pipeline model's extra runs, one sed script each
variant() {
  sed "$2" "$root/model/srt_pipeline.m" > "$out/$1.m"
}

# check NAME SOURCE UNREACHED: pass when the verifier finds no error within
# the limit, other than the covers named in UNREACHED (a | list) left unhit
check() {
  name=$1
  log=$out/$name.log
  if ! build "$name" "$2" > "$out/$name.build.log" 2>&1; then
    fail "$name does not build (build/model/$name.build.log)"
    return
  fi
  start=$(date +%s)
  timeout $limit "$out/$name" > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  unhit=$(sed -n 's/^[[:space:]]*cover "\(.*\)" not hit$/\1/p' "$log")
  if [ $status -eq 124 ]; then
    fail "$name ran past $limit s"
    return
  fi
  if grep -q "error trace for" "$log" || ! grep -q "^Status:" "$log"; then
    fail "$name: $(grep -A2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
    return
  fi
  missed=$(echo "$unhit" | grep -v -x -E "${3:-^$}" | grep -v "^$")
  if [ -n "$missed" ]; then
    fail "$name leaves unreached: $missed"
    return
  fi
  echo "model: PASS $name, $states states in $seconds s"
}

# expect NAME SOURCE PROPERTY: a seeded fault must be found as PROPERTY
expect() {
  name=$1
  log=$out/$name.log
  if ! build "$name" "$2" > "$out/$name.build.log" 2>&1; then
    fail "$name does not build (build/model/$name.build.log)"
    return
  fi
  timeout $limit "$out/$name" > "$log" 2>&1
  found=$(grep -A2 "error trace for" "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  case $found in
    *"$3"*) echo "model: PASS $name fails as expected: $found" ;;
    *) fail "$name should fail with \"$3\", found \"$found\"" ;;
  esac
}

# Messages model
check messages "$root/model/srt_messages.m"

# Pipeline model, then two smaller runs for the holds that it cannot reach
check pipeline "$root/model/srt_pipeline.m" \
  "bind held with no free entry|bind takes the chain port from a lookup|lookup replayed for a full fill buffer"

# One row and two entries, since with no more entries than rows a draw held
# for an entry can hold versions of every row at the oldest epoch and wait
# for ever, which the slice's 192 entries for 128 slots rule out
variant pipeline_entries 's/^  NROW : 2;/  NROW : 1;/; s/^  NENTRY : 3;/  NENTRY : 2;/'
check pipeline_entries "$out/pipeline_entries.m" \
  "bind held on a full chain|bind takes the chain port from a lookup|lookup replayed for a full fill buffer"

variant pipeline_port 's/^  PORT_WAIT : 4;/  PORT_WAIT : 0;/; s/^  WORD_BUDGET : 3;/  WORD_BUDGET : 2;/'
check pipeline_port "$out/pipeline_port.m" \
  "bind held on a full chain|bind held with no free entry|bind yields the chain port to a lookup|lookup replayed for a full fill buffer|B2 compares with the handle in B3|B2 compares with the handle in B4|B3 takes the chain that B4 builds|retire meets the drain of its epoch"

# Seeded faults: the drain frees entries retired one epoch later, and B3
# misses the chain that B4 builds for the same row
sed 's/if entries\[x\].retired & entries\[x\].retire = e then/if entries[x].retired \& entries[x].retire = next_epoch(e) then/' \
  "$root/model/srt_messages.m" > "$out/messages_fault.m"
expect messages_fault "$out/messages_fault.m" "entry owned exactly once"

sed 's/if b4_moves & writes_row(now.b4, now.b3.word.row) then/if false then/' \
  "$root/model/srt_pipeline.m" > "$out/pipeline_fault.m"
expect pipeline_fault "$out/pipeline_fault.m" "entry owned exactly once"

if [ $failures -ne 0 ]; then
  echo "model: $failures failure(s)"
  exit 1
fi
echo "model: all passed"
