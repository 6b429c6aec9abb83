#!/bin/sh
# ============================================================================
# run.sh  Build and check the protocol models
# ============================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../build/model}
limit=${MODEL_LIMIT:-300}
mkdir -p "$out"

status=0
for name in ${MODELS:-pwc_messages pwc_pipeline}; do
  log=$out/$name.log

  # generate and compile
  rumur --threads 4 --deadlock-detection stuck --max-errors 1 \
    --output "$out/$name.c" "$here/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  # check, a time-out counts as a failure
  set +e
  timeout "$limit" "$out/$name" >"$log" 2>&1
  rc=$?
  set -e
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$rc" -eq 124 ]; then
    echo "$name: TIME-OUT after $limit s"
    status=1
  elif [ "$rc" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "$name: FAIL ($summary), see $log"
    grep -m 3 -E 'Assertion failed|Invariant|deadlock|liveness' "$log" || true
    status=1
  else
    echo "$name: PASS ($summary)"
  fi
done
exit $status
