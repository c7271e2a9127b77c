#!/usr/bin/env bash
# Runs the two-macro bank of tambour_pmd_sram64 against its behavioral reference
# usage: SIMULATOR_CMD=... scripts/sram64_bank_bench.sh WORK_DIR [WRAPPER.sv]
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/sram64_bank_bench.sh WORK_DIR [WRAPPER.sv]"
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
work=$(realpath -m "$1")
wrapper=$(realpath -m "${2:-$root/rtl/sram64/tambour_sram.sv}")

sources=("$root/tb/models/fakeram_256x64.sv" "$wrapper" "$root/tests/sram64/tambour_sram64_tb.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    exit 1
  fi
done

mkdir -p "$work"
list="$work/sources.f"
log="$work/sram64_bank.log"
printf '%s\n' --timescale 1ns/1ps "${sources[@]}" > "$list"

# shellcheck disable=SC2086
(cd "$work" && ${SIMULATOR_CMD} -f "$list" --top tambour_sram64_tb --seed 1) > "$log" 2>&1
code=$?

# A pass needs exit 0 and the PASS line, so a bench that stops early fails.
verdict=$(grep -m 1 -E '^sram64 bank: (PASS|FAIL)' "$log")
if [ $code -eq 0 ] && grep -q -E '^sram64 bank: PASS [0-9]+ cycles$' "$log"; then
  echo "$verdict"
  exit 0
fi
first=$(grep -m 1 -i -E 'error|fatal' "$log")
echo "${verdict:-sram64 bank: FAIL, no verdict in the log}"
echo "exit $code${first:+, first report: $first}"
echo "log: $log"
exit 1
