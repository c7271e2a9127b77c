#!/usr/bin/env bash
# Runs the bench of tb/ in a scratch copy of the project: its twelve runs by
# its own script at 904.2 ps, all twelve at each of PERIODS, then SWEEP_RUNS
# at each of SWEEP_PERIODS; PATCH names planted faults to apply to the copy
# first, none runs the project as it is
# usage: SIMULATOR_CMD=... scripts/bench_sweep.sh "PATCH..."|none WORK_DIR PERIODS SWEEP_RUNS SWEEP_PERIODS
set -u

patch_files="$1"
work=$(realpath -m "$2")
periods="$3"
sweep_runs="$4"
sweep_periods="$5"
if [ -z "${SIMULATOR_CMD:-}" ]; then
  echo "SIMULATOR_CMD must name the simulator, as tb/run.sh takes it"
  exit 1
fi

root=$(pwd)
copy="$work/project"
summary="$work/summary.txt"
rm -rf "$work"
mkdir -p "$copy"

# scratch copy of the tracked files, with the planted faults on top
git ls-files -z | xargs -0 cp --parents -t "$copy"
if [ "$patch_files" != none ]; then
  for patch_file in $patch_files; do
    if ! patch -p1 --no-backup-if-mismatch -d "$copy" < "$root/$patch_file" >> "$work/patch.log" 2>&1; then
      cat "$work/patch.log"
      echo "$patch_file does not apply"
      exit 1
    fi
    sha256sum "$patch_file" >> "$work/patch.sha256"
  done
fi
cd "$copy"
mkdir -p "$work/logs"

# every run at the bench's own period, as its script runs them; this also writes the source list
tb/run.sh -j 4 > "$work/run_sh.log" 2>&1
status=$?
cat "$work/run_sh.log"
echo "tb/run.sh exit $status" > "$summary"

# A run passes as the bench's script judges it: exit 0, BENCH PASS as the last line
# other than FIGURE lines and the simulator's own report, and no failure anywhere.
run_at() {
  local test="$1" period="$2"
  local log="$work/logs/${test}_${period}.log"
  local verdict=FAIL last code
  # shellcheck disable=SC2086
  ${SIMULATOR_CMD} -f build/bench/sources.f --top tambour_pmd_tb --seed 1 "+test=$test" "+period_ns=$period" \
    > "$log" 2>&1
  code=$?
  last=$(grep -v -E '^- |^FIGURE |^[[:space:]]*$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -E "BENCH FAIL|%Error|%Fatal|Assertion failed" "$log"; then
    verdict=PASS
  fi
  echo "$period $test $verdict" > "$log.verdict"
}

all_runs="workload partial idle rs_patterns backpressure bank_conflict extremes isolated core_reset ring_reset errors enable"
cases=()
for period in $periods; do
  for test in $all_runs; do
    cases+=("$test $period")
  done
done
for period in $sweep_periods; do
  for test in $sweep_runs; do
    cases+=("$test $period")
  done
done

# four at a time
for entry in "${cases[@]}"; do
  # shellcheck disable=SC2086
  run_at $entry &
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
done
wait

for entry in "${cases[@]}"; do
  set -- $entry
  if [ -f "$work/logs/${1}_${2}.log.verdict" ]; then
    cat "$work/logs/${1}_${2}.log.verdict" >> "$summary"
  else
    echo "$2 $1 FAIL (no verdict)" >> "$summary"
  fi
done

passes=$(grep -c ' PASS$' "$summary")
fails=$(grep -c ' FAIL' "$summary")
echo "$passes runs passed, $fails failed" >> "$summary"
grep ' FAIL' "$summary"
tail -n 1 "$summary"
if [ "$fails" -ne 0 ] || [ "$status" -ne 0 ]; then
  exit 1
fi
