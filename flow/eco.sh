#!/bin/sh
# Runs the routed-database repair a step a session: extraction, repair in func_a, hold repair in
# scan_shift, routing of the changed nets, and extraction and timing of the result.
set -e
export ECO_HOLD_MARGIN="${ECO_HOLD_MARGIN:-0.08}"
for step in ${ECO_STEPS:-extract func scan route check check_scan}; do
  ECO_STEP=$step openroad -no_init -exit -threads "${ECO_THREADS:-8}" "$(dirname "$0")/eco.tcl"
done
