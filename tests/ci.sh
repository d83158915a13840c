#!/usr/bin/env bash
# Landing checks: the sign-off command's function groups at both levels, the slice
# flow through placement with its equivalence check, the floorplan and guard
# checks, and the early sign-off of both levels. Prints one line a step and a
# closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
jobs=${CI_JOBS:-8}

passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# A sign-off run passes here on PARTIAL or OPEN (exit 0); its verdict line is kept
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j "$jobs" --out "build/ci/$name"
  grep -h "^SIGNOFF" "build/ci/$name.log" | sed 's/^/      /'
}

# Function of both levels on the RTL: the bench, its coverage, and the
# mutants (the slice's own at its level, the top's with the slice kept)
signoff_step slice_function signoff/srt_slice.toml --only lock,design,bench,coverage,mutants
signoff_step top_function signoff/srt.toml --only lock,design,bench,coverage,mutants

# Slice flow through placement, and its netlist against the RTL
step slice_place make THREADS="$jobs" slice-place
step slice_equivalence make THREADS="$jobs" equiv-slice
step floorplan_check make check-floorplan
step floorplan_check_bad_input make check-floorplan-bad
step flow_guards_bad_input make THREADS="$jobs" check-guards-bad

# The slice's abstract and its timing views at each corner, then the top
# through placement on them
step slice_views make THREADS="$jobs" slice-views
step top_place make THREADS="$jobs" top-place

# Constraints and taps of both levels before routing
signoff_step slice_early signoff/srt_slice.toml --early build/srt_slice/6_place.def
signoff_step top_early signoff/srt.toml --early build/srt/6_place.def -D slice_views=build/srt_slice/views

if [ ${#missed[@]} -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
