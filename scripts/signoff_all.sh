#!/usr/bin/env bash
# Sign-off of the routed layout and the project's own figures, one line a step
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
  local fresh="$build/signoff/power_sources.toml"
  mkdir -p "$(dirname "$fresh")"
  python3 scripts/power_sources.py "$build/flow/final.def" "$fresh" || return 1
  if ! cmp -s "$fresh" signoff/power_sources.toml; then
    echo "signoff/power_sources.toml is not that of the routed layout: commit $fresh as signoff/power_sources.toml"
    return 1
  fi
  echo "signoff/power_sources.toml matches the routed layout"
}

# The sign-off configuration names the files under build/, so a run for
# another build folder would judge the wrong layout.
signoff_run() {
  if [ "$(realpath -m "$build")" != "$(realpath -m build)" ]; then
    echo "signoff/tambour_pmd.toml reads build/, not $build"
    return 1
  fi
  # SIGNOFF_ARGS adds options such as --record or --release.
  signoff run signoff/tambour_pmd.toml -j "$threads" --out "$build/signoff/tambour_pmd" ${SIGNOFF_ARGS:-}
}

steps=(
  "power-sources|power_sources"
  "signoff|signoff_run"
  "power|make power THREADS=$threads BUILD=$build POWER_SPEF=$build/signoff/tambour_pmd/parasitics/TT.spef"
  "power-worst|make power-worst THREADS=$threads BUILD=$build POWER_SPEF=$build/signoff/tambour_pmd/parasitics/TT.spef"
  "check-floorplan|make check-floorplan THREADS=$threads BUILD=$build"
  "clock-report|make clock-report THREADS=$threads BUILD=$build CLOCK_SPEF_DIR=$build/signoff/tambour_pmd/parasitics"
  "gating-share|make gating-share THREADS=$threads BUILD=$build"
  "slvt-share|make slvt-share THREADS=$threads BUILD=$build"
  "scan-shift|make scan-shift THREADS=$threads BUILD=$build"
  "scan-shift-cases|make scan-shift-cases THREADS=$threads BUILD=$build"
  "reset-check|make reset-check THREADS=$threads BUILD=$build"
  "reset-check-fault|make reset-check-fault THREADS=$threads BUILD=$build"
  "views|make views THREADS=$threads BUILD=$build"
)

chosen=" $* "
passed=0
failed=0
for step in "${steps[@]}"; do
  name="${step%%|*}"
  command="${step#*|}"
  if [ $# -gt 0 ] && [[ "$chosen" != *" $name "* ]]; then
    continue
  fi
  log="$log_dir/$name.log"
  start=$(date +%s)
  if $command > "$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
  fi
  printf '%-18s %s  %5d s  %s  %s\n' "$name" "$status" $(( $(date +%s) - start )) "$log" "$(grep -v -e '^\s*$' -e '^make' "$log" | tail -n 1 | cut -c1-80)"
  if [ "$status" = FAIL ]; then
    tail -20 "$log" | sed 's/^/    /'
  fi
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "no step named $*"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
