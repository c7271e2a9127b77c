#!/bin/bash
# Equivalence of a layout stage's netlist with the RTL, by eqcheck
# Usage: tools/eqcheck.sh STAGE FLOW_DIR SYNTH_DIR WORK_DIR THREADS RTL_FILES..
set -euo pipefail

stage=$1
flow_dir=$2
synth_dir=$3
work_dir=$4
threads=$5
shift 5
rtl_files=("$@")

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the resolved folder with everything it reads one folder below.
# The folder is emptied first, so it must be the stage's own.
work=$(realpath -m "$work_dir")
if [ "$(basename "$work")" != "$stage" ] || [ "$(basename "$(dirname "$work")")" != equivalence ]; then
  echo "eqcheck: refusing to empty $work, which is not an equivalence/$stage folder" >&2
  exit 1
fi
inputs=$work/in
rm -rf "$work"
mkdir -p "$inputs"

stages=$(realpath "$synth_dir")/stages
if [ ! -f "$stages/hints.lec" ]; then
  echo "eqcheck: $stages holds no stages of synthesis; run make synth again" >&2
  exit 1
fi
cp -r "$stages" "$inputs/stages"

mapfile -t libs < <(tclsh <<'EOF'
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) } else { source flow/settings.tcl }
foreach lib [concat $slow_libs [list $sram_lib]] { puts $lib }
EOF
)
lib_flags=()
lib_list=""
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
  lib_list+="${lib_list:+, }'$lib'"
done

# reference from the RTL, scan outputs left out
gatesyn ref --top tambour_pmd "${lib_flags[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$inputs/ref.findings" -o "$inputs/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# the stage's netlist, scan outputs left out
EQUIV_STAGE_DB=$flow_dir/$stage.odb EQUIV_NETLIST=$inputs/net.v \
  laypnr -no_init -no_splash -threads "$threads" -exit scripts/equivalence_netlist.tcl \
  > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }

# Both clocks are listed, so the rule on pulses between them is off. Scan
# enable and scan mode are held low, as in the functional mode.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: tambour_pmd
verilog_design2_top: tambour_pmd
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, ring_clk]
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 1800
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | tail -1 || true
case $status in
  0) echo "eqcheck: the $stage netlist equals the RTL" ;;
  1) echo "eqcheck: FAIL, the $stage netlist differs from the RTL (see $work/eqcheck.log)" ;;
  2) echo "eqcheck: FAIL, no answer within the budget for the $stage netlist (see $work/eqcheck.log)" ;;
  *) echo "eqcheck: FAIL, the check could not run (exit $status, see $work/run.log)" ;;
esac
exit $status
