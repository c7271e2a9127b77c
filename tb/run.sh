#!/usr/bin/env bash
# Builds the tambour_pmd testbench once and runs each of its runs
set -u

cd "$(dirname "$0")/.."

jobs=1
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs="$2"; shift 2 ;;
    -j*) jobs="${1#-j}"; shift ;;
    -h|--help)
      echo "usage: tb/run.sh [-j N] [RUN...]"
      echo "RUN is a test name such as workload; without one, every run goes."
      echo "With SIMULATOR_CMD set, each run goes through that command instead of Verilator,"
      echo "as: \$SIMULATOR_CMD -f build/bench/sources.f --top tambour_pmd_tb --seed 1 PLUSARGS"
      exit 0
      ;;
    *) selected+=("$1"); shift ;;
  esac
done
if [ "$jobs" -gt 4 ]; then
  jobs=4
fi

runs=(
  "+test=workload"
  "+test=partial"
  "+test=idle"
  "+test=rs_patterns"
  "+test=backpressure"
  "+test=bank_conflict"
  "+test=extremes"
  "+test=isolated"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=errors"
  "+test=enable"
)
period="+period_ns=0.9042"

if [ ${#selected[@]} -gt 0 ]; then
  chosen=()
  for name in "${selected[@]}"; do
    chosen+=("+test=${name#+test=}")
  done
  runs=("${chosen[@]}")
fi

build=build/bench/verilator
logs=build/bench/logs
mkdir -p "$build" "$logs"
rm -f "$logs"/*.verdict

# packages first, then the design, the kit models and the bench
sources=(rtl/tambour_pmd_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/tambour_pmd_pkg.sv ] || sources+=("$file")
done
sources+=(model/tambour_pmd_model_pkg.sv tb/tambour_pmd_tb_pkg.sv tb/models/*.sv tb/tambour_pmd_tb.sv)

if [ -n "${SIMULATOR_CMD:-}" ]; then
  list=build/bench/sources.f
  printf '%s\n' --timescale 1ns/1ps "${sources[@]}" > "$list"
else
  echo "building in $build"
  if ! verilator --binary --timing -j 4 --top-module tambour_pmd_tb --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style -Mdir "$build" -o tambour_pmd_tb "${sources[@]}" \
       > build/bench/build.log 2>&1; then
    tail -n 30 build/bench/build.log
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
fi

# one run; its verdict goes into the log's last line
run_one() {
  local plusargs="$1"
  local name="${plusargs#+}"
  name="${name//+/,}"
  name="${name// /}"
  local log="$logs/${name//[=,]/_}.log"
  local start end status verdict
  start=$(date +%s.%N)
  if [ -n "${SIMULATOR_CMD:-}" ]; then
    # shellcheck disable=SC2086
    ${SIMULATOR_CMD} -f build/bench/sources.f --top tambour_pmd_tb --seed 1 $plusargs "$period" > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    "$build/tambour_pmd_tb" $plusargs "$period" > "$log" 2>&1
  fi
  status=$?
  end=$(date +%s.%N)
  # the simulator's own closing report and FIGURE lines do not count as the last line
  verdict=FAIL
  last=$(grep -v -E '^- |^FIGURE |^[[:space:]]*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -E "BENCH FAIL|%Error|%Fatal|Assertion failed" "$log"; then
    verdict=PASS
  fi
  printf '%-22s %s %6.1f s  %s\n' "$name" "$verdict" "$(awk -v a="$start" -v b="$end" 'BEGIN { print b - a }')" "$log" > "$log.verdict"
}

pids=()
for plusargs in "${runs[@]}"; do
  run_one "$plusargs" &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name="${plusargs#+}"
  name="${name//+/,}"
  name="${name// /}"
  verdict_file="$logs/${name//[=,]/_}.log.verdict"
  if [ -f "$verdict_file" ] && grep -q " PASS " "$verdict_file"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  if [ -f "$verdict_file" ]; then
    cat "$verdict_file"
    rm -f "$verdict_file"
  else
    echo "$name FAIL (no verdict)"
  fi
done
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  exit 1
fi
