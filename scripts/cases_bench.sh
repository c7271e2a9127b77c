#!/usr/bin/env bash
# Runs every case of the directed testbench tests/tambour_pmd_cases_tb.sv on one RTL folder
# usage: [SIMULATOR_CMD=...] scripts/cases_bench.sh RTL_DIR WORK_DIR
# With SIMULATOR_CMD set, each case goes through that command as tb/run.sh takes it; without it,
# Verilator builds the bench once and runs each case.
set -u

if [ $# -ne 2 ]; then
  echo "usage: scripts/cases_bench.sh RTL_DIR WORK_DIR"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "$1")
work=$(realpath -m "$2")
cases="index_range_discard index_range_after_core_reset index_range_running demapper_outer_point demapper_inner_sinr20
       demapper_large_amplitude"
core_period=0.9042
ring_period=10

if [ -n "${SIMULATOR_CMD:-}" ]; then
  simulator=${SIMULATOR_CMD%% *}
else
  simulator=verilator
fi
if ! command -v "$simulator" > /dev/null; then
  echo "the simulator $simulator is not on PATH"
  exit 1
fi
if [ ! -f "$rtl/tambour_pmd_pkg.sv" ]; then
  echo "$rtl holds no tambour_pmd_pkg.sv"
  exit 1
fi

# packages first, then the design, the model, the cell models and the testbench
sources=("$rtl/tambour_pmd_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/tambour_pmd_pkg.sv" ] || sources+=("$file")
done
sources+=("$root/model/tambour_pmd_model_pkg.sv" "$root/tb/tambour_pmd_tb_pkg.sv" "$root"/tb/models/*.sv
          "$root/tests/tambour_pmd_cases_tb.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work/logs"
list="$work/sources.f"
summary="$work/summary.txt"
printf '%s\n' --timescale 1ns/1ps "${sources[@]}" > "$list"
: > "$summary"

if [ -z "${SIMULATOR_CMD:-}" ]; then
  if ! verilator --binary --timing --assert -j 4 --top-module tambour_pmd_cases_tb --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style -Mdir "$work/verilator" -o cases_tb "${sources[@]}" \
       > "$work/build.log" 2>&1; then
    tail -n 30 "$work/build.log"
    for name in $cases; do
      echo "$name: FAIL, the bench did not build" >> "$summary"
    done
  fi
fi

# A case passes on exit 0, "CASE PASS NAME" and then "BENCH PASS" as the last lines other than
# the simulator's own report, and no failure anywhere in the log. A run that stops without its
# verdict fails.
failed=0
for name in $cases; do
  log="$work/logs/$name.log"
  if grep -q "^$name: FAIL, the bench did not build" "$summary"; then
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s.%N)
  if [ -n "${SIMULATOR_CMD:-}" ]; then
    # shellcheck disable=SC2086
    ${SIMULATOR_CMD} -f "$list" --top tambour_pmd_cases_tb --seed 1 "+case=$name" "+period_ns=$core_period" \
      "+ring_period_ns=$ring_period" > "$log" 2>&1
  else
    "$work/verilator/cases_tb" "+case=$name" "+period_ns=$core_period" "+ring_period_ns=$ring_period" > "$log" 2>&1
  fi
  code=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  last=$(grep -v -E '^- |^[[:space:]]*$' "$log" | tail -n 1)
  verdict=$(grep -v -E '^- |^[[:space:]]*$' "$log" | tail -n 2 | head -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && [[ "$verdict" == "CASE PASS $name:"* ]] \
     && ! grep -q -E "BENCH FAIL|%Error|%Fatal|Assertion failed" "$log"; then
    echo "$name: PASS in $seconds s, ${verdict#CASE PASS $name: }" >> "$summary"
  else
    first=$(grep -m 1 -E '^BENCH FAIL .|%Error|%Fatal|Assertion failed' "$log")
    if [[ "$verdict" == "CASE FAIL $name:"* ]]; then
      first=${verdict#CASE FAIL $name: }
    fi
    echo "$name: FAIL in $seconds s, ${first:-exit $code, no verdict, last line: $last}" >> "$summary"
    failed=$((failed + 1))
  fi
done

total=$(wc -w <<< "$cases")
if [ $failed -eq 0 ]; then
  echo "cases bench on $rtl: PASS, $total of $total cases" >> "$summary"
else
  echo "cases bench on $rtl: FAIL, $failed of $total cases failed" >> "$summary"
fi
cat "$summary"
[ $failed -eq 0 ]
