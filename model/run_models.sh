#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 1
  fi
done

passed=0
failed=0

for model in pinhole_table pinhole_messages; do

  # GENERATE AND COMPILE
  rumur --threads 2 --colour off --output "$out/$model.c" "$root/model/$model.m"
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  # CHECK
  # A run that passes five minutes is killed and counts as failed.
  status=0
  timeout 300 "$out/$model" > "$out/$model.log" 2>&1 || status=$?
  explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$out/$model.log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$model.log"; then
    echo "$model: pass, $explored"
    passed=$((passed + 1))
  else
    if [ "$status" -eq 124 ]; then
      echo "$model: fail, not finished within 300 s"
    else
      echo "$model: fail, exit status $status, ${explored:-no summary}"
      grep -E 'failed|violated|not hit|error' "$out/$model.log" | head -n 5
    fi
    echo "  log: $out/$model.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
