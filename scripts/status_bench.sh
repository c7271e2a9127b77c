#!/usr/bin/env bash
# Runs the status-handshake testbench on one RTL folder, or on a netlist with
# the kit's cell models, at each ring_clk period of a list
# usage: SIMULATOR_CMD=... scripts/status_bench.sh RTL_DIR|NETLIST.v WORK_DIR "PERIODS" [CORE_PERIOD_NS]
# A netlist needs KIT_MODELS, the folder of the kit's RVT cell models.
set -u

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: scripts/status_bench.sh RTL_DIR|NETLIST.v WORK_DIR \"PERIODS\" [CORE_PERIOD_NS]"
  exit 2
fi
if [ -z "${SIMULATOR_CMD:-}" ]; then
  echo "SIMULATOR_CMD must name the simulator, as tb/run.sh takes it"
  exit 1
fi
simulator=${SIMULATOR_CMD%% *}
if ! command -v "$simulator" > /dev/null; then
  echo "the simulator $simulator is not on PATH"
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "$1")
work=$(realpath -m "$2")
periods="$3"
core_period="${4:-0.9042}"
if [ -z "${periods// /}" ]; then
  echo "no ring periods given"
  exit 2
fi
for period in $periods $core_period; do
  if ! [[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "$period is not a period in ns"
    exit 2
  fi
done

mkdir -p "$work/logs"

# RTL: package first, then the design, the RTL's cell models and the testbench.
# A netlist: the kit's models, which cover the RVT cells alone and differ from
# the other flavors in timing only, under the LVT and SLVT names, then the
# SRAM's model, the netlist and the testbench.
if [ -f "$rtl" ]; then
  if [ -z "${KIT_MODELS:-}" ] || ! ls "$KIT_MODELS"/asap7sc7p5t_*_RVT_TT_*.v > /dev/null 2>&1; then
    echo "KIT_MODELS must name the folder of the kit's RVT cell models"
    exit 1
  fi
  mkdir -p "$work/models"
  sources=()
  for model in "$KIT_MODELS"/asap7sc7p5t_*_RVT_TT_*.v; do
    for flavor in L SL; do
      target="$work/models/$(basename "$model" | sed "s/_RVT_/_${flavor}_/")"
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$model" > "$target"
      sources+=("$target")
    done
  done
  sources+=("$root"/tb/models/fakeram_*.sv "$rtl" "$root/tb/tambour_pmd_tb_pkg.sv" "$root/tests/tambour_pmd_status_tb.sv")
else
  if [ ! -f "$rtl/tambour_pmd_pkg.sv" ]; then
    echo "$rtl holds no tambour_pmd_pkg.sv"
    exit 1
  fi
  sources=("$rtl/tambour_pmd_pkg.sv")
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/tambour_pmd_pkg.sv" ] || sources+=("$file")
  done
  sources+=("$root/tb/tambour_pmd_tb_pkg.sv" "$root"/tb/models/*.sv "$root/tests/tambour_pmd_status_tb.sv")
fi
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    exit 1
  fi
done

list="$work/sources.f"
summary="$work/summary.txt"
printf '%s\n' --timescale 1ns/1ps "${sources[@]}" > "$list"
: > "$summary"

# A run passes as tb/run.sh judges the bench: exit 0, BENCH PASS as the last line other than
# the simulator's own report, and no failure anywhere in the log.
passing=()
failing=()
for period in $periods; do
  log="$work/logs/ring_${period}ns.log"
  # shellcheck disable=SC2086
  ${SIMULATOR_CMD} -f "$list" --top tambour_pmd_status_tb --seed 1 "+ring_period_ns=$period" "+period_ns=$core_period" \
    > "$log" 2>&1
  code=$?
  last=$(grep -v -E '^- |^FIGURE |^[[:space:]]*$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -E "BENCH FAIL|%Error|%Fatal|Assertion failed" "$log"; then
    echo "ring $period ns: PASS" >> "$summary"
    passing+=("$period")
  else
    first=$(grep -m 1 -E '^BENCH FAIL .|%Error|%Fatal|Assertion failed' "$log")
    echo "ring $period ns: FAIL ${first:-exit $code, last line: $last}" >> "$summary"
    failing+=("$period")
  fi
done

slowest=none
if [ ${#passing[@]} -gt 0 ]; then
  slowest="$(printf '%s\n' "${passing[@]}" | sort -g | tail -n 1) ns"
fi
first_failing=none
if [ ${#failing[@]} -gt 0 ]; then
  first_failing="$(printf '%s\n' "${failing[@]}" | sort -g | head -n 1) ns"
fi
echo "core $core_period ns: slowest passing ring period $slowest, first failing $first_failing" >> "$summary"
cat "$summary"
[ ${#failing[@]} -eq 0 ]
