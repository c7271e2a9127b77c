#!/usr/bin/env bash
# Runs the CI steps in order, one line each, and a closing count
set -u

cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
log_dir="${BUILD:-build}/ci"
mkdir -p "$log_dir"

# The steps judge tambour_pmd_lp, the layout handed off: its RTL copy,
# constraints and placed netlist under build/lp.
lp="VARIANT=lp BUILD=${BUILD:-build}/lp THREADS=$threads"
steps=(
  "model checks|bash model/tests/run.sh"
  "function sign-off|make ci-function $lp"
  "flow through global placement|make ci-flow $lp"
  "equivalence of that netlist|make equivalence EQUIV_STAGE=scan_stitch $lp"
  "early sign-off|make ci-early $lp"
  "floorplan and scan plan|make check-floorplan CHECK_DIR=${BUILD:-build}/lp/flow $lp"
  "lp RTL against 1.5's, and its fault|make lp-rtl-compare lp-rtl-compare-fault THREADS=$threads"
  "four-state reset check|make reset-check RESET_CHECK_RTL=${BUILD:-build}/lp/rtl RESET_CHECK_DIR=${BUILD:-build}/lp/reset_check"
  "bench, 800 to 1000 ps|make bench-sweep"
  "bench, planted faults|make bench-faults"
  "status bench, patched and 1.1 RTL|make status-bench"
  "directed cases, and their faults|make cases-bench cases-bench-faults THREADS=$threads"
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
