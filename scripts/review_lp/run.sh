#!/usr/bin/env bash
# Runs one review Tcl script on the routed lp layout at a corner and mode: run.sh SCRIPT SS|FF func|shift [OUT]
set -eu
if [ $# -lt 3 ]; then echo "usage: run.sh SCRIPT SS|FF func|shift [OUT]"; exit 2; fi
export REVIEW_CORNER=$2 REVIEW_MODE=$3
export REVIEW_NETLIST=${REVIEW_NETLIST:-build/lp/flow/final.v}
export REVIEW_SPEF=${REVIEW_SPEF:-build/signoff/tambour_pmd_lp/parasitics/SS.spef}
export REVIEW_SDC_DIR=${REVIEW_SDC_DIR:-build/lp/constraints}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

[ $# -ge 4 ] && export REVIEW_OUT=$4
openroad -no_splash -threads 4 -exit "$1" 2>&1 | grep -v -e 'STA-1010' -e 'STA-1212'
