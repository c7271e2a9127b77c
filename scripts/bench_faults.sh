#!/usr/bin/env bash
# Each planted fault of tests/faults/bench_*.patch must fail the bench's run
# named for it, at each period named for it, first on the check that the
# cleared ERRORS bits stay clear ("after a clear of")
# usage: SIMULATOR_CMD=... scripts/bench_faults.sh WORK_DIR
set -u

work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work"
missed=0

# fault, run, periods at which it must fail
while read -r fault run periods; do
  bash scripts/bench_sweep.sh "tests/faults/bench_$fault.patch" "$work/$fault" "" "$run" "$periods" \
    > "$work/$fault.log" 2>&1
  for period in $periods; do
    log="$work/$fault/logs/${run}_$period.log"
    first=$(grep -m 1 "BENCH FAIL" "$log" 2>/dev/null)
    if [[ "$first" == *"after a clear of"* ]]; then
      echo "$fault, $run at $period ns: caught, $first"
    else
      echo "$fault, $run at $period ns: not caught by the check after a clear (${first:-no failure})"
      missed=$((missed + 1))
    fi
  done
done <<'LIST'
errors_clear_lost errors 0.9042 0.8138
release_range_late errors 0.9042 0.8138
core_reset_twice ring_reset 0.9042
LIST

echo "$missed missed"
[ "$missed" -eq 0 ]
