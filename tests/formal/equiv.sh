#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/own_checks/formal}
seq=${EQUIV_SEQ:-4}
steps=${EQUIV_STEPS:-12}
limit=${EQUIV_TIMEOUT:-1800}
export TMPDIR=${TMPDIR:-/tmp}
cd "$root"

mkdir -p "$out"
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))") || {
  echo "FAIL sources design.json cannot be read"
  exit 1
}
models=(rtl/macros/*.sv tb/models/icg_cell.sv)
failures=0

# ONE CHECK
# Copies the RTL, applies one edit to one line, and proves every signal that the two designs share
# by name equal, except those named in the blacklist. The check fails when the outcome is not the
# expected one, so a mutant that changes a port must come out different. A cut wire loses its driver
# and becomes an input that both designs share, and a check may give its own step counts.
check() {
  local name=$1 expect=$2 harness=$3 tops=$4 file=$5 line=$6 original=$7 mutated=$8 blacklist=$9
  local cut=${10:-} steps=${11:-$steps} seq=${12:-$seq}
  local folder=$out/$name
  local script=$folder/equiv.ys
  local text

  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp -r rtl/. "$folder/rtl/"

  # mutant
  text=$(sed -n "${line}p" "$file")
  if [[ $text != *"$original"* ]]; then
    printf 'FAIL %-22s line %s of %s no longer holds "%s"\n' "$name" "$line" "$file" "$original"
    failures=$((failures + 1))
    return
  fi
  python3 - "$folder/$file" "$line" "$original" "$mutated" <<'EOF'
import sys
path, line, original, mutated = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
lines[line - 1] = lines[line - 1].replace(original, mutated, 1)
open(path, "w").write("\n".join(lines))
EOF

  # proof script
  {
    for side in gold gate; do
      if [[ $side == gold ]]; then source_root=$root; else source_root=$folder; fi
      printf 'read_slang --ignore-assertions'
      for top in $tops; do
        printf ' --top %s' "$top"
      done
      for file_name in "${files[@]}" "${models[@]}"; do
        case $file_name in
          rtl/macros/*|tb/*) printf ' %s' "$root/$file_name" ;;
          *) printf ' %s' "$source_root/$file_name" ;;
        esac
      done
      echo
      echo "read_verilog -formal -icells $root/tests/formal/$harness.v"
      echo "hierarchy -top $harness"
      echo "proc"
      echo "flatten"
      if [[ -n $cut ]]; then
        echo "expose -input w:$cut"
        echo "memory -nomap"
      fi
      echo "clk2fflogic"
      echo "opt_clean"
      echo "rename $harness $side"
      echo "design -stash $side"
    done
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "equiv_make -blacklist $root/tests/formal/$blacklist gold gate equiv"
    echo "hierarchy -top equiv"
    echo "design -save unproved"

    # Induction assumes every shared point equal for seq - 1 steps, so at least as many steps
    # are checked first from a start of zeros. Two solver steps make one clock cycle.
    echo "equiv_miter -trigger miter equiv"
    echo "hierarchy -top miter"
    echo "sat -verify -seq $steps -set-init-zero -prove trigger 0 miter"
    echo "design -load unproved"
    echo "equiv_induct -seq $seq"
    echo "equiv_status -assert"
  } > "$script"

  # verdict
  # A counterexample from zeros makes the mutant different. An induction that does not close leaves it
  # unproved, and a crash or a time-out fails the check whatever was expected.
  local outcome
  if timeout "$limit" yosys -q -l "$folder/equiv.log" -s "$script" > /dev/null 2>&1; then
    outcome=equivalent
  elif grep -q 'SAT proof finished - model found' "$folder/equiv.log"; then
    outcome=different
  elif grep -q 'unproven \$equiv cells' "$folder/equiv.log"; then
    outcome=unproved
  else
    printf 'FAIL %-22s the proof did not finish within %s s, see %s\n' "$name" "$limit" "$folder/equiv.log"
    failures=$((failures + 1))
    return
  fi
  if [[ $outcome == "$expect" ]]; then
    printf 'PASS %-22s %s\n' "$name" "$outcome"
  else
    printf 'FAIL %-22s expected %s, found %s, see %s\n' "$name" "$expect" "$outcome" "$folder/equiv.log"
    failures=$((failures + 1))
  fi
}

# SURVIVORS
check lane_read_enable equivalent lane_harness hsr_zs_lane rtl/hsr_zs_lane.sv 113 \
  "stage0_valid && !stage0_half" "1'b1 && !stage0_half" lane_read.blacklist

# The tag array's read data is cut, which covers every word that it can return and leaves no array for
# equiv_make. The induction closes at ten steps and not at eight, so twelve steps are checked from zeros,
# enough for the control below to show its difference.
check scoreboard_bypass equivalent scoreboard_harness hsr_scoreboard rtl/hsr_scoreboard.sv 165 \
  "update_qx == stage1_qx" "1'b0" scoreboard_bypass.blacklist u_scoreboard.read_data 12 10

# CONTROL
# A swapped bank select in the same lane changes sample_pass, so the check must find it different.
check lane_bank_select different lane_harness hsr_zs_lane rtl/hsr_zs_lane.sv 146 \
  "(stage1_half ? high_read_data" "(!stage1_half ? high_read_data" lane_read.blacklist

# The same term on the stored branch stops every kill that does not take the bypass, so the check must
# find it different.
check scoreboard_stored_position different scoreboard_harness hsr_scoreboard rtl/hsr_scoreboard.sv 167 \
  "history_qx[slot] == stage1_qx" "1'b0" scoreboard_bypass.blacklist u_scoreboard.read_data 12 10

if [[ $failures -gt 0 ]]; then
  echo "formal: $failures failed"
  exit 1
fi
echo "formal: all passed"
