#!/usr/bin/env bash
# Model-check the event protocol and the store pipeline with rumur
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/models}
limit=${MODEL_SECONDS:-300}
threads=${MODEL_THREADS:-3}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out"

status=0
for name in event_protocol store_pipeline; do
  rumur --deadlock-detection stuck --threads "$threads" "$here/$name.m" -o "$out/$name.c"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s)
  rc=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$out/$name.log" | awk '{print $1}' | tail -n 1 || true)

  # a pass needs the verifier's own verdict, not just a zero exit
  if [ "$rc" -eq 124 ]; then
    echo "$name: FAIL, still running after $limit s"
    status=1
  elif [ "$rc" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    reason=$(grep -A 2 'error trace for' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)
    echo "$name: FAIL, ${reason:-verifier exit $rc}, see $out/$name.log"
    status=1
  else
    echo "$name: pass, ${states:-?} states in $seconds s"
  fi
done
exit "$status"
