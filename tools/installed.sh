#!/usr/bin/env bash
# Fails when one of the flow's tools is not installed on this machine
status=0
for tool in gatesyn laypnr poppy eqcheck openroad verilator klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "$tool is not installed"
    status=1
  fi
done
exit $status
