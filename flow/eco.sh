#!/bin/sh
# Runs the routed-database repair a step a session: extraction, repair in func_a, hold repair in
# scan_shift, routing of the changed nets, and extraction and timing of the result.
set -e
# Sign-off's fast corner read hold 20 to 30 ps below the repair's own extraction in run dev-1, so the
# margin is 0.11 ns for about 0.08 at sign-off.
export ECO_HOLD_MARGIN="${ECO_HOLD_MARGIN:-0.11}"
# The hold round on the routed wires is timed on sign-off's scaled extraction. On release 1.0's routed
# database a margin of 0.12 ns read +0.120 ns before the new buffers were routed and +0.109 ns on the nominal
# extraction after, about 10 ps above sign-off's reading. With 0.13 ns, release-6 read +0.117 ns in the
# repair's last check and +0.0994 ns at sign-off, on an input port (apb_addr[11] to u_apb_regs.access_gain,
# func_a fast): an input's budget counts from the register that at_mean_arrival picks, the one nearest the
# mean clock arrival over the corners loaded, and sign-off loads one corner a session where the repair loads
# two, so the two can time such paths from different registers (runs/layout_1_1.rst, release-6). 0.15 ns
# covers that difference. The round may take setup down to 0.15 ns, the release's +0.174 ns less 20 ps and
# some margin.
export ECO_HOLD_MARGIN_ROUTED="${ECO_HOLD_MARGIN_ROUTED:-0.15}"
export ECO_SETUP_MARGIN_ROUTED="${ECO_SETUP_MARGIN_ROUTED:-0.15}"
# Ahead of the hold round, setup in func_a is repaired on the same wires up to 0.22 ns, above release 1.0's
# +0.174 ns (runs/layout_1_1.rst, setup-1).
export ECO_SETUP_TARGET_ROUTED="${ECO_SETUP_TARGET_ROUTED:-0.22}"
scripts="$(dirname "$0")/../scripts"
for step in ${ECO_STEPS:-extract func scan route extract_routed hold_func hold_scan route_hold check check_scan}; do
  ECO_STEP=$step openroad -no_init -exit -threads "${ECO_THREADS:-8}" "$(dirname "$0")/eco.tcl"
  # Nets whose extraction the check step found split, though their wires connect, get the same wires written
  # in another order and are extracted again: first with the via paths ahead, then in reverse
  # (scripts/reorder_wires.py; runs/layout_1_1.rst, dev-6 and split-1). Nets still split after both are
  # named in the log, and sign-off's parasitics check will find them.
  if [ "$step" = check ]; then
    for order in vias_first reverse; do
      python3 "$scripts/spef_split_nets.py" "$ECO_WORK.routed.spef" --out "$ECO_WORK.split.txt"
      [ -s "$ECO_WORK.split.txt" ] || break
      openroad -python -exit "$scripts/reorder_wires.py" "$ECO_OUT" "$ECO_WORK.reordered.odb" \
        "$ECO_WORK.split.txt" $order
      mv "$ECO_WORK.reordered.odb" "$ECO_OUT"
      ECO_STEP=check openroad -no_init -exit -threads "${ECO_THREADS:-8}" "$(dirname "$0")/eco.tcl"
    done
    python3 "$scripts/spef_split_nets.py" "$ECO_WORK.routed.spef" --out "$ECO_WORK.split.txt"
    if [ -s "$ECO_WORK.split.txt" ]; then
      echo "eco: nets still split by the extraction: $(tr '\n' ' ' < "$ECO_WORK.split.txt")"
    fi
  fi
done
