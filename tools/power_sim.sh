#!/bin/bash
# A run of the bench on the routed netlist in poppy, for the power report
# Usage: tools/power_sim.sh SOURCES TOP THREADS LOG PLUSARGS..., with ACTIVITY_FILE,
# ACTIVITY_SCOPE, ACTIVITY_FROM_PS and ACTIVITY_TO_PS set for a window of activity
sources=$1
top=$2
threads=$3
log=$4
shift 4
mkdir -p "$(dirname "$log")"

command=(poppy sim -f "$sources" --top "$top" --seed 1 -nospecify --threads "$threads" --build-threads "$threads")
if [ -z "${ACTIVITY_FILE:-}" ]; then
  "${command[@]}" "$@" > "$log" 2>&1
  exit $?
fi

# The run stops at the window's end, so only the status tells a finished
# window from a fault. It gives the time of the last event before that end.
status_file=${log%.log}.status
rm -f "$status_file" "$ACTIVITY_FILE"
"${command[@]}" --activity "$ACTIVITY_FILE" --activity-scope "$ACTIVITY_SCOPE" \
  --activity-from "$ACTIVITY_FROM_PS" -timeout "$ACTIVITY_TO_PS" \
  --status "$status_file" --status-ended "$@" > "$log" 2>&1
if ! grep -qx "timeout [0-9]*" "$status_file" 2>/dev/null || [ ! -s "$ACTIVITY_FILE" ]; then
  echo "power_sim: the run did not reach $ACTIVITY_TO_PS ps with its activity written" >> "$log"
  cat "$status_file" >> "$log" 2>/dev/null
  exit 1
fi
exit 0
