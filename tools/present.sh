#!/bin/sh
# Fails, naming each one, when a team tool that the build calls is not on PATH
missing=0
for tool in gatesyn laypnr eqcheck poppy; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
