#!/bin/sh
# Usage: formal/prove.sh PROOF          the kept tasks of one proof, which must all pass
#        formal/prove.sh VARIANT.patch  a variant of tests/cases/formal, which must give a counterexample
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
variant=""
case $1 in
  *.patch)
    variant=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
    set -- $(sed -n 's/^Proof: *//p' "$variant")
    ;;
esac
name=$1
shift
tasks=${*:-}

# MUTANTS
# Each survivor is made from the RTL at run time, so the proof always sees the current source.
kit=""
case $name in
  head_slot)
    source=pna_gap_filler
    edit="s/if (close_valid & (close_level == 4'd0)) begin/if (~close_valid \& (close_level == 4'd0)) begin/"
    kept="prove cover"
    ;;
  acc_active)
    source=pna_averager
    edit="/^  assign \(acc_start\|clear_start\|grant_start\) /s/acc_active/1'b0/"
    kept="prove"
    ;;
  record_release)
    source=pna_record_writer
    edit="s/assign release_seen = announced & record_release;/assign release_seen = announced \& 1'b1;/"
    kept="prove"
    ;;
  cordic_angle)
    source=pna_cordic
    edit="s/z\[j+1\] <= z\[j\] \([+-]\) angle(j);/z[j+1] <= (z[j] \& ~20'(j == 7)) \1 angle(j);/"
    kept="prove cover"
    ;;
  twiddle_read)
    source=pna_sram_1p_256x32
    edit="s/end else if (read_pending) begin/end else if (1'b1) begin/"
    kept="prove"
    kit="RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    ;;
  *)
    echo "unknown proof $name"
    exit 1
    ;;
esac
tasks=${tasks:-$kept}

work=${FORMAL_WORK:-$root/build/formal}/$name
if [ -n "$variant" ]; then
  work=$work.$(basename "$variant" .patch)
fi
rm -rf "$work"
mkdir -p "$work/rtl" "$work/mutant" "$work/formal" "$work/kit"
cp "$root"/rtl/*.sv "$work/rtl/"
cp "$root/formal/$name.sby" "$root/formal/${name}_miter.sv" "$root"/formal/sg13g2_slgcp_1*.sv "$work/formal/"

# KIT MODELS
# SRAM models are read from the installed kit and linked into the work folder only.
for model in $kit; do
  path=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$model
  if [ ! -f "$path" ]; then
    echo "FAIL $name: kit model $path not found"
    exit 1
  fi
  ln -s "$path" "$work/kit/$model"
done

sed -e "s/^module $source \(#\?(\)/module ${source}_mutant \1/" -e "$edit" "$root/rtl/$source.sv" > "$work/mutant/${source}_mutant.sv"
changed=$(diff "$root/rtl/$source.sv" "$work/mutant/${source}_mutant.sv" | grep -c '^>')
if [ "$changed" -lt 2 ] || ! grep -q "^module ${source}_mutant " "$work/mutant/${source}_mutant.sv"; then
  echo "FAIL $name: the mutant edit no longer matches rtl/$source.sv"
  exit 1
fi

if [ -n "$variant" ]; then
  patch -s -d "$work" -p1 < "$variant" || { echo "FAIL $name: $variant does not apply"; exit 1; }
fi
cp "$work/formal/$name.sby" "$work/$name.sby"

# RUNS
# One task at a time, each solver on one thread.
status=0
for task in $tasks; do
  (cd "$work" && TMPDIR=${TMPDIR:-/tmp} sby -f -j 1 "$name.sby" "$task" > "$task.log" 2>&1)
  code=$?
  grep -E "summary: +(failed|reached|successful)|DONE" "$work/$task.log" | sed "s/^SBY [0-9:]* //"
  if [ -n "$variant" ]; then
    if [ $code -eq 2 ]; then
      echo "PASS $name $task: counterexample on $(basename "$variant")"
    else
      echo "FAIL $name $task: no counterexample on $(basename "$variant") (sby returned $code)"
      status=1
    fi
  elif [ $code -eq 0 ]; then
    echo "PASS $name $task"
  else
    echo "FAIL $name $task (sby returned $code, see $work/$task.log)"
    status=1
  fi
done
exit $status
