#!/usr/bin/env bash
# Runs one review script on a compact layout (start|eco) at a corner and mode: run.sh SCRIPT start|eco SS|FF func|shift OUT
set -eu
if [ $# -ne 5 ]; then echo "usage: run.sh SCRIPT start|eco SS|FF func|shift OUT"; exit 2; fi
cd "$(dirname "$0")/../.."
case $2 in
  start) netlist=build/compact/flow/final.v; spef=build/signoff/tambour_pmd_compact/parasitics/$3.spef ;;
  eco) netlist=build/compact/status_eco/flow/final.v; spef=build/signoff/tambour_pmd_compact_status_eco/parasitics/$3.spef ;;
  *) echo "layout $2 is neither start nor eco"; exit 2 ;;
esac
export REVIEW_LAYOUT=$2 REVIEW_CORNER=$3 REVIEW_MODE=$4 REVIEW_NETLIST=$netlist REVIEW_SPEF=$spef REVIEW_OUT=$5
export REVIEW_SDC_DIR=build/compact/constraints
openroad -no_splash -threads "${REVIEW_THREADS:-1}" -exit "scripts/review_compact_status/$(basename "$1")" 2>&1 \
  | grep -v -e 'STA-1010' -e 'STA-1212'
