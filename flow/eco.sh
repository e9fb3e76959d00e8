#!/bin/sh
# Runs the routed-database repair a step a session: extraction, repair in func_a, hold repair in
# scan_shift, routing of the changed nets, and extraction and timing of the result.
set -e
# Sign-off's fast corner read hold 20 to 30 ps below the repair's own extraction in run dev-1, so the
# margin is 0.11 ns for about 0.08 at sign-off.
export ECO_HOLD_MARGIN="${ECO_HOLD_MARGIN:-0.11}"
for step in ${ECO_STEPS:-extract func scan route check check_scan}; do
  ECO_STEP=$step openroad -no_init -exit -threads "${ECO_THREADS:-8}" "$(dirname "$0")/eco.tcl"
done
