#!/usr/bin/env bash
# Runs the CI steps in order, one line each, and a closing count
set -u

cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
log_dir="${BUILD:-build}/ci"
mkdir -p "$log_dir"

steps=(
  "model checks|bash model/tests/run.sh"
  "function sign-off|signoff run signoff/tambour_pmd.toml --only lock,design,bench,mutants,coverage -j $threads --out ${BUILD:-build}/signoff/ci_function"
  "flow through global placement|make ci-flow THREADS=$threads"
  "equivalence of that netlist|make equivalence EQUIV_STAGE=scan_stitch THREADS=$threads"
  "early sign-off|make ci-early THREADS=$threads"
  "floorplan and scan plan|make check-floorplan CHECK_DIR=${BUILD:-build}/flow THREADS=$threads"
  "compact floorplan and scan plan|make VARIANT=compact BUILD=${BUILD:-build}/compact check-floorplan THREADS=$threads"
  "speed grade floorplan and scan plan|make VARIANT=fast BUILD=${BUILD:-build}/fast CHECK_DIR=${BUILD:-build}/fast/flow check-floorplan THREADS=$threads"
  "sram64 floorplan and scan plan|make VARIANT=sram64 BUILD=${BUILD:-build}/sram64 CHECK_DIR=${BUILD:-build}/sram64/flow check-floorplan THREADS=$threads"
  "sram64 bank bench and its fault|make sram64-bank-bench sram64-bank-fault"
  "lp floorplan and scan plan|make VARIANT=lp BUILD=${BUILD:-build}/lp CHECK_DIR=${BUILD:-build}/lp/flow check-floorplan THREADS=$threads"
  "lp RTL against 1.5's, and its fault|make lp-rtl-compare lp-rtl-compare-fault THREADS=$threads"
  "four-state reset check|make reset-check"
  "bench, 800 to 1000 ps|make bench-sweep"
  "bench, planted faults|make bench-faults"
  "status bench, patched and 1.1 RTL|make status-bench"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name="${step%%|*}"
  command="${step#*|}"
  log="$log_dir/$(echo "$name" | tr ' ' '_').log"
  start=$(date +%s)
  if bash -c "$command" > "$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
  fi
  printf '%-36s %s  %4d s  %s\n' "$name" "$status" $(( $(date +%s) - start )) "$log"
  if [ "$status" = FAIL ]; then
    tail -25 "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
