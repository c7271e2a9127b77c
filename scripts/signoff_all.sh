#!/usr/bin/env bash
# Sign-off of the released layout (1.0), of its scan_en ECO (1.1), of the
# status ECO (1.5) on 1.1's layout, of the compact derivative and its status
# ECO (1.9), of the speed
# grade, of the spare layouts of 1.5 and of the speed grade (1.6) and of the
# speed grade's metal-only ECO, of the derivative with 256x64 SRAMs and of
# the low-power derivative, the
# timing of scan_en before and after the
# ECOs, and the project's own figures of each layout after 1.0; one line a
# step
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

# The own checks read the ECO's layout, which release 1.1 hands off, and
# the compact derivative's, each with sign-off's parasitics of it.
eco_dir="$build/eco/flow"
eco_parasitics="$build/signoff/tambour_pmd_eco/parasitics"
on_eco="THREADS=$threads BUILD=$build CHECK_DIR=$eco_dir CHECK_PARASITICS=$eco_parasitics"
compact_def="$build/compact/flow/final.def"
on_compact="THREADS=$threads VARIANT=compact BUILD=$build/compact CHECK_PARASITICS=$build/signoff/tambour_pmd_compact/parasitics"
status_dir="$build/status_eco/flow"
status_parasitics="$build/signoff/tambour_pmd_status_eco/parasitics"
# the status ECO's new scan flops, one row each after the header
status_flops=$(( $(wc -l < "$build/status_eco/flow/reports/eco_scan.tsv" 2>/dev/null || echo 0) - 1 ))
on_status="THREADS=$threads BUILD=$build CHECK_DIR=$status_dir CHECK_PARASITICS=$status_parasitics CHECK_OUT=$build/status_eco"
compact_status_dir="$build/compact/status_eco/flow"
compact_status_parasitics="$build/signoff/tambour_pmd_compact_status_eco/parasitics"
compact_status_flops=$(( $(wc -l < "$compact_status_dir/reports/eco_scan.tsv" 2>/dev/null || echo 0) - 1 ))
on_compact_status="THREADS=$threads VARIANT=compact BUILD=$build/compact CHECK_DIR=$compact_status_dir CHECK_PARASITICS=$compact_status_parasitics CHECK_OUT=$build/compact/status_eco"
compact_status_timing="THREADS=$threads VARIANT=compact BUILD=$build/compact ECO_TIMING_DB=$compact_status_dir/eco.odb ECO_TIMING_DIR=$build/compact/status_eco/timing RELEASED_PARASITICS=$build/signoff/tambour_pmd_compact/parasitics ECO_PARASITICS=$compact_status_parasitics"
fast_def="$build/fast/flow/final.def"
on_fast="THREADS=$threads VARIANT=fast BUILD=$build/fast CHECK_DIR=$build/fast/flow CHECK_PARASITICS=$build/signoff/tambour_pmd_fast/parasitics"
spare_dir="$build/spare/flow"
on_spare="THREADS=$threads BUILD=$build CHECK_DIR=$spare_dir CHECK_PARASITICS=$build/signoff/tambour_pmd_spare/parasitics CHECK_OUT=$build/spare"
fast_spare_dir="$build/fast/spare/flow"
on_fast_spare="THREADS=$threads VARIANT=fast BUILD=$build/fast CHECK_DIR=$fast_spare_dir CHECK_PARASITICS=$build/signoff/tambour_pmd_fast_spare/parasitics CHECK_OUT=$build/fast/spare"
metal_dir="$build/fast/metal_eco/flow"
on_metal="THREADS=$threads VARIANT=fast BUILD=$build/fast CHECK_DIR=$metal_dir CHECK_PARASITICS=$build/signoff/tambour_pmd_fast_metal_eco/parasitics CHECK_OUT=$build/fast/metal_eco"
lp_dir="$build/lp/flow"
lp_parasitics="$build/signoff/tambour_pmd_lp/parasitics"
on_lp="THREADS=$threads VARIANT=lp BUILD=$build/lp CHECK_DIR=$lp_dir CHECK_PARASITICS=$lp_parasitics"
sram64_dir="$build/sram64/flow"
sram64_parasitics="$build/signoff/tambour_pmd_sram64/parasitics"
on_sram64="THREADS=$threads VARIANT=sram64 BUILD=$build/sram64 CHECK_DIR=$sram64_dir CHECK_PARASITICS=$sram64_parasitics"

steps=(
  "power-sources|power_sources $build/flow/final.def signoff/power_sources.toml"
  "signoff|signoff_run tambour_pmd"
  "eco-power-sources|power_sources $eco_dir/final.def signoff/power_sources.toml"
  "eco-signoff|signoff_run tambour_pmd_eco"
  "eco-timing|make eco-timing THREADS=$threads BUILD=$build"
  "eco-timing-case|make eco-timing-case THREADS=$threads BUILD=$build"
  "power|make power $on_eco"
  "power-worst|make power-worst $on_eco"
  "check-floorplan|make check-floorplan $on_eco"
  "clock-report|make clock-report $on_eco CLOCK_SPEF_DIR=$eco_parasitics"
  "gating-share|make gating-share $on_eco"
  "slvt-share|make slvt-share $on_eco"
  "scan-shift|make scan-shift $on_eco"
  "scan-shift-cases|make scan-shift-cases $on_eco"
  "reset-check|make reset-check THREADS=$threads BUILD=$build"
  "reset-check-fault|make reset-check-fault THREADS=$threads BUILD=$build"
  "views|make views $on_eco"
  "status-power-sources|power_sources $status_dir/final.def signoff/power_sources.toml"
  "status-signoff|signoff_run tambour_pmd_status_eco"
  "status-equivalence|make status-equivalence THREADS=$threads BUILD=$build"
  "status-bench|make status-bench THREADS=$threads BUILD=$build"
  "status-bench-netlists|make status-bench-netlists THREADS=$threads BUILD=$build"
  "status-eco-timing|make eco-timing THREADS=$threads BUILD=$build ECO_TIMING_DB=$status_dir/eco.odb ECO_PARASITICS=$status_parasitics ECO_TIMING_DIR=$build/status_eco/timing ECO_ADDED_SCAN_FLOPS=$status_flops"
  "status-power|make power $on_status"
  "status-power-worst|make power-worst $on_status"
  "status-check-floorplan|make check-floorplan $on_status"
  "status-clock-report|make clock-report $on_status CLOCK_SPEF_DIR=$status_parasitics"
  "status-gating-share|make gating-share $on_status"
  "status-slvt-share|make slvt-share $on_status"
  "status-scan-shift|make scan-shift $on_status"
  "status-scan-shift-cases|make scan-shift-cases $on_status"
  "status-reset-check|make reset-check THREADS=$threads BUILD=$build RESET_CHECK_RTL=$build/status_eco/rtl RESET_CHECK_DIR=$build/status_eco/reset_check"
  "status-views|make views $on_status"
  "compact-power-sources|power_sources $compact_def signoff/power_sources_compact.toml"
  "compact-signoff|signoff_run tambour_pmd_compact"
  "compact-power|make power $on_compact"
  "compact-power-worst|make power-worst $on_compact"
  "compact-check-floorplan|make check-floorplan $on_compact"
  "compact-clock-report|make clock-report $on_compact CLOCK_SPEF_DIR=$build/signoff/tambour_pmd_compact/parasitics"
  "compact-gating-share|make gating-share $on_compact"
  "compact-slvt-share|make slvt-share $on_compact"
  "compact-scan-shift|make scan-shift $on_compact"
  "compact-scan-shift-cases|make scan-shift-cases $on_compact"
  "compact-views|make views $on_compact"
  "compact-status-power-sources|power_sources $compact_status_dir/final.def signoff/power_sources_compact.toml"
  "compact-status-signoff|signoff_run tambour_pmd_compact_status_eco"
  "compact-status-case|make status-case-released THREADS=$threads VARIANT=compact BUILD=$build/compact"
  "compact-status-equivalence|make status-equivalence THREADS=$threads VARIANT=compact BUILD=$build/compact"
  "compact-status-bench|make status-bench THREADS=$threads VARIANT=compact BUILD=$build/compact"
  "compact-status-bench-final|make status-bench-final THREADS=$threads VARIANT=compact BUILD=$build/compact"
  "compact-status-eco-timing|make eco-timing $compact_status_timing ECO_ADDED_SCAN_FLOPS=$compact_status_flops"
  "compact-status-eco-timing-case|make eco-timing-flops-case $compact_status_timing ECO_ADDED_SCAN_FLOPS=$compact_status_flops"
  "compact-status-power|make power $on_compact_status"
  "compact-status-power-worst|make power-worst $on_compact_status"
  "compact-status-check-floorplan|make check-floorplan $on_compact_status"
  "compact-status-clock-report|make clock-report $on_compact_status CLOCK_SPEF_DIR=$compact_status_parasitics"
  "compact-status-gating-share|make gating-share $on_compact_status"
  "compact-status-slvt-share|make slvt-share $on_compact_status"
  "compact-status-scan-shift|make scan-shift $on_compact_status"
  "compact-status-scan-shift-cases|make scan-shift-cases $on_compact_status"
  "compact-status-reset-check|make reset-check THREADS=$threads BUILD=$build RESET_CHECK_RTL=$build/compact/status_eco/rtl RESET_CHECK_DIR=$build/compact/status_eco/reset_check"
  "compact-status-ir-map|make ir-map THREADS=$threads BUILD=$build IR_CONFIG=tambour_pmd_compact_status_eco IR_DEF=$compact_status_dir/final.def IR_AGAINST=tambour_pmd_compact IR_AGAINST_DEF=$compact_def"
  "compact-status-views|make views $on_compact_status"
  "compact-status-views-cases|make views-cases $on_compact_status"
  "fast-power-sources|power_sources $fast_def signoff/power_sources.toml"
  "fast-signoff|signoff_run tambour_pmd_fast"
  "fast-power|make power $on_fast"
  "fast-power-worst|make power-worst $on_fast"
  "fast-check-floorplan|make check-floorplan $on_fast"
  "fast-clock-report|make clock-report $on_fast CLOCK_SPEF_DIR=$build/signoff/tambour_pmd_fast/parasitics"
  "fast-gating-share|make gating-share $on_fast"
  "fast-slvt-share|make slvt-share $on_fast"
  "fast-scan-shift|make scan-shift $on_fast"
  "fast-scan-shift-cases|make scan-shift-cases $on_fast"
  "fast-views|make views $on_fast"
  "fast-ir-map|make ir-map THREADS=$threads BUILD=$build"
  "spare-power-sources|power_sources $spare_dir/final.def signoff/power_sources.toml"
  "spare-signoff|signoff_run tambour_pmd_spare"
  "spare-bench-netlist|make spare-bench-netlist THREADS=$threads BUILD=$build"
  "spare-power|make power $on_spare"
  "spare-power-worst|make power-worst $on_spare"
  "spare-check-floorplan|make check-floorplan $on_spare"
  "spare-clock-report|make clock-report $on_spare CLOCK_SPEF_DIR=$build/signoff/tambour_pmd_spare/parasitics"
  "spare-gating-share|make gating-share $on_spare"
  "spare-slvt-share|make slvt-share $on_spare"
  "spare-scan-shift|make scan-shift $on_spare"
  "spare-scan-shift-cases|make scan-shift-cases $on_spare"
  "spare-views|make views $on_spare"
  "spare-power-split|make power-split $on_spare CHECK_CONFIG=tambour_pmd_spare"
  "fast-spare-power-sources|power_sources $fast_spare_dir/final.def signoff/power_sources.toml"
  "fast-spare-signoff|signoff_run tambour_pmd_fast_spare"
  "fast-spare-power|make power $on_fast_spare"
  "fast-spare-power-worst|make power-worst $on_fast_spare"
  "fast-spare-check-floorplan|make check-floorplan $on_fast_spare"
  "fast-spare-clock-report|make clock-report $on_fast_spare CLOCK_SPEF_DIR=$build/signoff/tambour_pmd_fast_spare/parasitics"
  "fast-spare-gating-share|make gating-share $on_fast_spare"
  "fast-spare-slvt-share|make slvt-share $on_fast_spare"
  "fast-spare-scan-shift|make scan-shift $on_fast_spare"
  "fast-spare-scan-shift-cases|make scan-shift-cases $on_fast_spare"
  "metal-power-sources|power_sources $metal_dir/final.def signoff/power_sources.toml"
  "metal-signoff|signoff_run tambour_pmd_fast_metal_eco"
  "metal-equivalence|make metal-equivalence THREADS=$threads VARIANT=fast BUILD=$build/fast"
  "metal-bench-netlists|make metal-bench-netlists THREADS=$threads VARIANT=fast BUILD=$build/fast"
  "metal-power|make power $on_metal"
  "metal-power-worst|make power-worst $on_metal"
  "metal-check-floorplan|make check-floorplan $on_metal"
  "metal-clock-report|make clock-report $on_metal CLOCK_SPEF_DIR=$build/signoff/tambour_pmd_fast_metal_eco/parasitics"
  "metal-gating-share|make gating-share $on_metal"
  "metal-slvt-share|make slvt-share $on_metal"
  "metal-scan-shift|make scan-shift $on_metal"
  "metal-scan-shift-cases|make scan-shift-cases $on_metal"
  "metal-views|make views $on_metal"
  "sram64-power-sources|power_sources $sram64_dir/final.def signoff/power_sources.toml"
  "sram64-signoff|signoff_run tambour_pmd_sram64"
  "sram64-bank-bench|make sram64-bank-bench BUILD=$build"
  "sram64-bank-fault|make sram64-bank-fault BUILD=$build"
  "sram64-bench-netlist|make sram64-bench-netlist $on_sram64"
  "sram64-power|make power $on_sram64"
  "sram64-power-worst|make power-worst $on_sram64"
  "sram64-check-floorplan|make check-floorplan $on_sram64"
  "sram64-check-floorplan-case|make check-floorplan-seam-case $on_sram64"
  "sram64-clock-report|make clock-report $on_sram64 CLOCK_SPEF_DIR=$sram64_parasitics"
  "sram64-read-path|make read-path $on_sram64"
  "spare-read-path|make read-path $on_spare"
  "sram64-gating-share|make gating-share $on_sram64"
  "sram64-slvt-share|make slvt-share $on_sram64"
  "sram64-scan-shift|make scan-shift $on_sram64"
  "sram64-scan-shift-cases|make scan-shift-cases $on_sram64"
  "sram64-reset-check|make reset-check THREADS=$threads BUILD=$build RESET_CHECK_RTL=$build/sram64/rtl RESET_CHECK_DIR=$build/sram64/reset_check"
  "sram64-spare-distance|make spare-distance $on_sram64"
  "sram64-ir-map|make ir-map THREADS=$threads BUILD=$build IR_CONFIG=tambour_pmd_sram64 IR_DEF=$sram64_dir/final.def IR_AGAINST=tambour_pmd_status_eco IR_AGAINST_DEF=$status_dir/final.def"
  "sram64-views|make views $on_sram64"
  "lp-power-sources|power_sources $lp_dir/final.def signoff/power_sources.toml"
  "lp-signoff|signoff_run tambour_pmd_lp"
  "lp-rtl-compare|make lp-rtl-compare THREADS=$threads BUILD=$build"
  "lp-rtl-compare-fault|make lp-rtl-compare-fault THREADS=$threads BUILD=$build"
  "lp-equivalence|make equivalence $on_lp EQUIV_STAGE=detail_route"
  "lp-bench-netlist|make lp-bench-netlist $on_lp"
  "lp-power|make power $on_lp"
  "lp-power-worst|make power-worst $on_lp"
  "lp-power-split|make power-split $on_lp CHECK_CONFIG=tambour_pmd_lp POWER_SPLIT_AGAINST_DIR=$spare_dir POWER_SPLIT_AGAINST_OUT=$build/spare POWER_SPLIT_AGAINST_CONFIG=tambour_pmd_spare"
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
  "lp-ir-map|make ir-map THREADS=$threads BUILD=$build IR_CONFIG=tambour_pmd_lp IR_DEF=$lp_dir/final.def IR_AGAINST=tambour_pmd_spare IR_AGAINST_DEF=$spare_dir/final.def"
  "lp-views|make views $on_lp"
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
