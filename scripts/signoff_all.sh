#!/usr/bin/env bash
# Sign-off of tambour_pmd_lp, the layout handed off, and the project's own
# figures of it; one line a step
# Usage: scripts/signoff_all.sh [STEP ...], every step when none is named
set -u

cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
build="${BUILD:-build}"
log_dir="$build/signoff_all"
mkdir -p "$log_dir"

# The committed feed points must be those of the routed layout, since
# sign-off reads the committed file.
power_sources() {
  local def="$1"
  local committed="$2"
  local fresh="$build/signoff/$(basename "$committed" .toml)_$(basename "$(dirname "$(dirname "$def")")").toml"
  mkdir -p "$(dirname "$fresh")"
  python3 scripts/power_sources.py "$def" "$fresh" || return 1
  if ! cmp -s "$fresh" "$committed"; then
    echo "$committed is not that of $def: commit $fresh as $committed"
    return 1
  fi
  echo "$committed matches $def"
}

# The sign-off configurations name the files under build/, so a run for
# another build folder would judge the wrong layout.
signoff_run() {
  local name="$1"
  if [ "$(realpath -m "$build")" != "$(realpath -m build)" ]; then
    echo "signoff/$name.toml reads build/, not $build"
    return 1
  fi
  # SIGNOFF_ARGS adds options such as --record or --release.
  signoff run "signoff/$name.toml" -j "$threads" --out "$build/signoff/$name" ${SIGNOFF_ARGS:-}
}

# The own checks read the routed layout, with sign-off's parasitics of it.
lp_dir="$build/lp/flow"
lp_parasitics="$build/signoff/tambour_pmd_lp/parasitics"
on_lp="THREADS=$threads VARIANT=lp BUILD=$build/lp CHECK_DIR=$lp_dir CHECK_PARASITICS=$lp_parasitics"

steps=(
  "lp-power-sources|power_sources $lp_dir/final.def signoff/power_sources.toml"
  "lp-signoff|signoff_run tambour_pmd_lp"
  "lp-rtl-compare|make lp-rtl-compare THREADS=$threads BUILD=$build"
  "lp-rtl-compare-fault|make lp-rtl-compare-fault THREADS=$threads BUILD=$build"
  "lp-cases-bench|make cases-bench cases-bench-faults THREADS=$threads BUILD=$build"
  "lp-equivalence|make equivalence $on_lp EQUIV_STAGE=detail_route"
  "lp-bench-netlist|make lp-bench-netlist $on_lp"
  "lp-power|make power $on_lp"
  "lp-power-worst|make power-worst $on_lp"
  "lp-power-split|make power-split $on_lp CHECK_CONFIG=tambour_pmd_lp"
  "lp-power-split-case|make power-split-case $on_lp CHECK_CONFIG=tambour_pmd_lp"
  "lp-check-floorplan|make check-floorplan $on_lp"
  "lp-clock-report|make clock-report $on_lp CLOCK_SPEF_DIR=$lp_parasitics"
  "lp-read-path|make read-path $on_lp"
  "lp-gating-share|make gating-share $on_lp"
  "lp-slvt-share|make slvt-share $on_lp"
  "lp-scan-shift|make scan-shift $on_lp"
  "lp-scan-shift-cases|make scan-shift-cases $on_lp"
  "lp-reset-check|make reset-check THREADS=$threads BUILD=$build RESET_CHECK_RTL=$build/lp/rtl RESET_CHECK_DIR=$build/lp/reset_check"
  "lp-spare-distance|make spare-distance $on_lp"
  "lp-views|make views $on_lp"
  "lp-views-cases|make views-cases $on_lp"
)

# Two lanes: the sign-off runs one after another, and the other steps in
# list order beside them. A step waits for the sign-off run above it in the
# list, whose parasitics and reports it reads, and so for every one before.
chosen=" $* "
lane_dir="$log_dir/lanes"
rm -rf "$lane_dir"
mkdir -p "$lane_dir"

is_signoff() {
  [[ "$1" == signoff || "$1" == *-signoff ]]
}

run_step() {
  local name="$1" command="$2" log="$log_dir/$1.log" start status
  start=$(date +%s)
  if $command > "$log" 2>&1; then status=PASS; else status=FAIL; fi
  echo "$status" > "$lane_dir/$name"
  printf '%-25s %s  %5d s  %s  %s\n' "$name" "$status" $(( $(date +%s) - start )) "$log" \
    "$(grep -v -e '^\s*$' -e '^make' "$log" | tail -n 1 | cut -c1-80)"
  if [ "$status" = FAIL ]; then
    tail -20 "$log" | sed 's/^/    /'
  fi
}

selected=()
for step in "${steps[@]}"; do
  name="${step%%|*}"
  if [ $# -gt 0 ] && [[ "$chosen" != *" $name "* ]]; then
    continue
  fi
  selected+=("$step")
done

# sign-off lane
(
  for step in "${selected[@]}"; do
    name="${step%%|*}"
    if is_signoff "$name"; then
      run_step "$name" "${step#*|}"
    fi
  done
) &
signoff_lane=$!

# the other steps, each after the sign-off run above it
waiting_for=""
for step in "${selected[@]}"; do
  name="${step%%|*}"
  if is_signoff "$name"; then
    waiting_for="$name"
    continue
  fi
  if [ -n "$waiting_for" ]; then
    while [ ! -e "$lane_dir/$waiting_for" ]; do
      if ! kill -0 "$signoff_lane" 2> /dev/null && [ ! -e "$lane_dir/$waiting_for" ]; then
        echo "the sign-off lane ended before $waiting_for"
        break
      fi
      sleep 5
    done
  fi
  run_step "$name" "${step#*|}"
done
wait "$signoff_lane"

passed=0
failed=0
for step in "${selected[@]}"; do
  name="${step%%|*}"
  if [ "$(cat "$lane_dir/$name" 2> /dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

if [ ${#selected[@]} -eq 0 ]; then
  echo "no step named $*"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
