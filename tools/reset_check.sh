#!/usr/bin/env bash
# Four-state check after reset: the RTL in poppy from unknown registers
set -u

cd "$(dirname "$0")/.."
out="${1:-build/reset_check}"
rtl_dir="${2:-rtl}"
mkdir -p "$out"

list="$out/sources.f"
{
  echo "--timescale 1ns/1ps"
  echo "$rtl_dir/tambour_pmd_pkg.sv"
  for file in "$rtl_dir"/*.sv; do
    [ "$file" = "$rtl_dir/tambour_pmd_pkg.sv" ] || echo "$file"
  done
  for file in tb/models/*.sv; do
    echo "$file"
  done
  echo tests/reset_check/reset_check_tb.sv
} > "$list"

status=0
for seed in 1 2 3; do
  log="$out/seed_$seed.log"
  poppy sim -f "$list" --top reset_check_tb --seed "$seed" --threads 1 > "$log" 2>&1
  code=$?
  verdict=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $code -ne 0 ] || [ -z "$verdict" ] || ! echo "$verdict" | grep -q ' 0 failed$'; then
    echo "seed $seed: FAIL (exit $code) ${verdict:-no verdict}, see $log"
    grep '^FAIL' "$log" | sed 's/^/    /'
    status=1
  else
    echo "seed $seed: PASS, $verdict"
  fi
done
[ $status -eq 0 ] && echo "3 passed, 0 failed" || echo "reset check failed"
exit $status
