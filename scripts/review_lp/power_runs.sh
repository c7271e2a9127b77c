#!/usr/bin/env bash
# Standard-cell power of a routed lp layout at the three loads, held and random data between transfers, into OUT (4 threads)
set -eu
if [ $# -ne 3 ]; then echo "usage: power_runs.sh LAYOUT_DIR(final.v final.def TT.spef design.json) SDC OUT"; exit 2; fi
layout=$1; sdc=$2; out=$3
kit=/opt/orfs/flow/platforms/asap7
for file in "$layout/final.v" "$layout/final.def" "$layout/TT.spef" "$layout/design.json" "$sdc"; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done
mkdir -p "$out"
common=(--design "$layout/design.json" --netlist "$layout/final.v" --def "$layout/final.def" --spef "$layout/TT.spef"
  --sdc "$sdc" --lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  --lef $kit/lef/fakeram_256x128.lef --macro-model tb/models/fakeram_256x128.sv --kit-models $kit/verilog/stdcell
  --simulator tools/power_sim.sh --threads 4)
PYTHONDONTWRITEBYTECODE=1 python3 scripts/power_report.py "${common[@]}" --out "$out/power" --report "$out/power.txt"
PYTHONDONTWRITEBYTECODE=1 python3 scripts/power_report.py "${common[@]}" --plusarg +between_beats=random --worst-case \
  --out "$out/power_worst" --report "$out/power_worst.txt"
