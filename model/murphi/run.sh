#!/bin/bash
# Check the soft buffer's Murphi models with rumur
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MURPHI_WORK:-$root/build/murphi}
threads=4
limit_s=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done

mkdir -p "$work"
failed=0

for model in pointer write_pipeline; do
  log=$work/$model.log

  if ! rumur --threads "$threads" --output "$work/$model.c" "$here/$model.m" >"$log" 2>&1; then
    echo "FAIL: $model: rumur could not translate the model (see $log)"
    failed=1
    continue
  fi

  if ! cc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL: $model: the verifier did not compile (see $log)"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit_s" "$work/$model" >>"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E '^[[:space:]]+[0-9]+ states' "$log" | tail -n 1 | sed -E 's/^[[:space:]]*//; s/ in [0-9]+s\.$//')

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $model: still running after $limit_s s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL: $model: $(grep -m 1 -A 2 'error trace for the error' "$log" | tail -n 1 | sed 's/^[[:space:]]*//') (see $log)"
    failed=1
  else
    echo "PASS: $model: $summary, $seconds s"
  fi
done

exit "$failed"
