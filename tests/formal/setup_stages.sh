#!/usr/bin/env bash
# The coarse setup stage, rebalanced after run r05 (corner values and plane offsets moved to stage 1, the
# plane sums to stage 2), against its frozen form (hsr_coarse_setup_frozen.sv, from commit bc93b25).
#
# With both stages loading in every cycle, every register and latch is made a wire (transparent.v), so each
# side's result is the combinational function of the descriptor it was loaded from: out_triangle as stage 2
# of stage 1 of in_cmd and in_data. ABC's cec proves the two functions equal for every input. The ready, valid
# and busy logic is the same text in both forms and is compared here only in this transparent form. What the
# check covers is the data function; that each descriptor is taken and handed on in the same cycles rests on
# the unchanged control logic and on the bench.
# With MUTATE=1 the check runs on a copy with one constant changed, and must find the two different.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/own_checks/setup_stages}
limit=${SETUP_TIMEOUT:-600}
export TMPDIR=${TMPDIR:-/tmp}
cd "$root"
rm -rf "$out"
mkdir -p "$out"

source_file=$root/rtl/hsr_coarse_setup.sv
expect=equivalent
if [[ ${MUTATE:-0} == 1 ]]; then
  expect=different
  if ! grep -q "37'sd511" "$source_file"; then
    echo "FAIL setup_stages: the constant to mutate is no longer in $source_file"
    exit 1
  fi
  sed "s/37'sd511/37'sd510/" "$source_file" > "$out/hsr_coarse_setup_mutated.sv"
  source_file=$out/hsr_coarse_setup_mutated.sv
fi

status=0
for side in new frozen; do
  define=""
  [[ $side == frozen ]] && define="-D FROZEN"
  cat > "$out/$side.ys" <<YS
read_slang --ignore-assertions $define --top setup_comb rtl/hsr_pkg.sv rtl/hsr_front_pkg.sv rtl/hsr_clock_gate.sv \
  tb/models/icg_cell.sv $source_file tests/formal/hsr_coarse_setup_frozen.sv tests/formal/setup_wrap.sv
hierarchy -check -top setup_comb
proc
flatten
opt -nodffe -nosdff
techmap -map tests/formal/transparent.v
opt_clean
check -assert
select -assert-none t:\$*dff* t:\$*latch* t:\$ff t:\$mem*
techmap
opt -fast
abc -g AND
opt_clean
write_aiger $out/$side.aig
YS
  if ! yosys -q -l "$out/$side.log" -s "$out/$side.ys" > /dev/null 2>&1; then
    echo "FAIL setup_stages: the $side side did not build, see $out/$side.log"
    status=1
  fi
done
[[ $status == 0 ]] || exit 1

timeout "$limit" yosys-abc -c "cec $out/new.aig $out/frozen.aig" > "$out/cec.log" 2>&1
if grep -q 'Networks are equivalent' "$out/cec.log"; then
  outcome=equivalent
elif grep -q 'Verification failed\|Networks are NOT EQUIVALENT' "$out/cec.log"; then
  outcome=different
else
  echo "FAIL setup_stages: cec gave no verdict within $limit s, see $out/cec.log"
  exit 1
fi
if [[ $outcome == "$expect" ]]; then
  echo "PASS setup_stages: $outcome ($(grep -o 'Time = *[0-9.]* sec' "$out/cec.log" | head -1))"
else
  echo "FAIL setup_stages: expected $expect, found $outcome, see $out/cec.log"
  exit 1
fi
