#!/bin/bash
# A check script of scripts/ in laypnr: its findings on the screen, the tool's messages in a log
# Usage: tools/check.sh SCRIPT LOG THREADS, with the script's settings in the environment
script=$1
log=$2
threads=$3
mkdir -p "$(dirname "$log")"
export CHECK_REPORT=${log%.log}.txt
rm -f "$CHECK_REPORT"

status=0
laypnr -no_init -no_splash -threads "$threads" -exit "scripts/$script.tcl" > "$log" 2>&1 || status=$?
if [ -s "$CHECK_REPORT" ]; then
  cat "$CHECK_REPORT"
fi
if [ $status -ne 0 ] && ! grep -q "^FAIL" "$CHECK_REPORT" 2>/dev/null; then
  echo "FAIL: $script stopped before its verdict (exit $status); the end of $log:"
  tail -5 "$log"
fi
exit $status
