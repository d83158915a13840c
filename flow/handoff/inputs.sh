#!/bin/sh
# Usage: flow/handoff/inputs.sh SUM_DIR... -- FILE...
# Fails unless every final file is there and every stage's inputs still
# have the content that the stage was built from.
set -u
sum_dirs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  sum_dirs="$sum_dirs $1"
  shift
done
[ $# -gt 0 ] && shift

# Final files
missing=0
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "handoff: $file is missing; make signoff builds it"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1

# Stage sums
stale=0
for dir in $sum_dirs; do
  found=0
  for sum in "$dir"/*.sum; do
    [ -f "$sum" ] || continue
    found=1
    if ! sha256sum --check --quiet "$sum" > /dev/null 2>&1; then
      echo "handoff: inputs of $sum have changed since that stage ran:"
      sha256sum --check --quiet "$sum" 2>&1 | sed 's/^/  /'
      stale=1
    fi
  done
  if [ $found -eq 0 ]; then
    echo "handoff: $dir holds no stage sums"
    stale=1
  fi
done
if [ $stale -ne 0 ]; then
  echo "handoff: the final files are older than their sources; make signoff rebuilds them"
  exit 1
fi
echo "handoff: $# final files, stage inputs unchanged"
