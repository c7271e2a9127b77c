#!/usr/bin/env bash
# Builds and runs the reference model checks in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/model_checks
mkdir -p "$build"

# the known answers against the specification's formulas
python3 "$root/model/tests/known_answers.py" "$root/model/tests/model_checks.sv"

verilator --binary --timing -j 4 --assert -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module model_checks --Mdir "$build" -o model_checks \
  "$root/model/tambour_pmd_model_pkg.sv" "$root/model/tests/model_checks.sv"

"$build/model_checks" | tee "$build/model_checks.log"

# a run that stops early has no closing line
if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$build/model_checks.log"; then
  echo "model checks did not complete" >&2
  exit 1
fi
