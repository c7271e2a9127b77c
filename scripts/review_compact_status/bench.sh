#!/usr/bin/env bash
# Status bench at 10 and 100 ns on the compact status ECO's final netlist, at 904.2 ps and 2 ns: bench.sh OUT
set -u
cd "$(dirname "$0")/../.."
if [ $# -ne 1 ] || [ -z "${SIMULATOR_CMD:-}" ]; then
  echo "usage: SIMULATOR_CMD=... bench.sh OUT"
  exit 2
fi
out=$1
mkdir -p "$out"
status=0
for core in 0.9042 2.0; do
  KIT_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell \
    bash scripts/status_bench.sh build/compact/status_eco/flow/final.v "$out/bench_$core" "10 100" "$core" \
    > "$out/bench_$core.out" 2>&1 || status=1
  cat "$out/bench_$core/summary.txt"
done
exit $status
