#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
if [[ -f build/flow/6_final.odb ]]; then
  database=${SCAN_DB:-build/flow/6_final.odb}
else
  database=${SCAN_DB:-build/flow/4_place.odb}
fi
report=${SCAN_REPORT:-build/flow/reports/scan_chains.txt}
out=${OUT:-build/own_checks/scan_shift}
threads=${NUM_THREADS:-4}
export TMPDIR=${TMPDIR:-/tmp} LC_ALL=C

fail() {
  printf 'FAIL %-9s %s\n' "$1" "$2"
  echo "scan shift: failed"
  exit 1
}

mkdir -p "$out"
rm -f "$out"/chains.hex "$out"/scan_shift.vvp "$out"/simulation.log

# NETLIST
# NETLIST names a netlist to use in place of the one written from the database.
if [[ -n ${NETLIST:-} ]]; then
  netlist=$NETLIST
  [[ -f $netlist ]] || fail netlist "$netlist not found"
else
  [[ -f $database ]] || fail netlist "$database not built yet"
  netlist=$out/netlist.v
  echo "read_db $database
write_verilog $netlist" > "$out/write_netlist.tcl"
  openroad -no_init -exit -threads "$threads" "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    fail netlist "write_verilog failed, see $out/write_netlist.log"
fi

echo "note: netlist ${NETLIST:-written from $database}"

# CHAINS
# Every SDFH flop passes SI to QN inverted and takes one shift cycle. The DLLx1 lockup latch is
# open while its clock is low, so it neither inverts nor adds a cycle. Any other cell in a
# chain stops the check.
python3 - "$report" "$out/chains.hex" > "$out/chains.txt" <<'EOF' || { cat "$out/chains.txt"; fail report "$report not as expected"; }
import sys

chains = {}
with open(sys.argv[1]) as report:
    header = report.readline().split()
    if header[:6] != ["#", "chain", "position", "instance", "cell", "clock"]:
        sys.exit(f"unexpected header: {' '.join(header)}")
    for number, line in enumerate(report, 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            sys.exit(f"line {number}: {line.strip()}")
        chain, position, instance, cell, clock = fields
        elements = chains.setdefault(int(chain), [])
        if int(position) != len(elements):
            sys.exit(f"line {number}: chain {chain} position {position} out of order")
        elements.append(cell)

if sorted(chains) != list(range(16)):
    sys.exit(f"chains {sorted(chains)}, 16 planned")
with open(sys.argv[2], "w") as words:
    for chain in range(16):
        flops = sum(cell.startswith("SDFH") for cell in chains[chain])
        latches = sum(cell.startswith("DLL") for cell in chains[chain])
        if flops + latches != len(chains[chain]):
            sys.exit(f"chain {chain} holds cells other than SDFH flops and DLL latches")
        words.write(f"{flops * 2 + flops % 2:08x}\n")
        print(f"chain {chain}: {flops} flops, {latches} lockup latches")
EOF

# CELL MODELS
# Functional models come from the kit's Liberty, one set for each threshold voltage in the
# netlist. Yosys leaves out the clock gates, which take the project's own model, renamed.
flavors=$(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL|R) ' "$netlist" | sed 's/.*_75t_//' | sort -u)
[[ -n $flavors ]] || fail models "no ASAP7 cell in $netlist"
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
models=()
for flavor in $flavors; do
  case $flavor in
    L) vt=LVT ;;
    SL) vt=SLVT ;;
    R) vt=RVT ;;
  esac
  model=$out/cells_$flavor.v
  if [[ ! -s $model ]]; then
    {
      for group in AO OA INVBUF SIMPLE SEQ; do
        for file in "$liberty"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
          echo "read_liberty -ignore_miss_func $file"
        done
      done
      echo "write_verilog -noattr $model"
    } > "$out/cells_$flavor.ys"
    yosys -q -s "$out/cells_$flavor.ys" > "$out/cells_$flavor.log" 2>&1 ||
      { rm -f "$model"; fail models "Yosys cannot read the $vt Liberty, see $out/cells_$flavor.log"; }
  fi
  # One copy of the gate's model for each drive strength in the netlist, since the tree stage resizes them.
  for cell in $(grep -oE "ICGx[0-9a-zA-Z]+_ASAP7_75t_$flavor" "$netlist" | sort -u); do
    sed "s/ICGx1_ASAP7_75t_L/$cell/" tb/models/icg_cell.sv
  done > "$out/icg_$flavor.sv"
  models+=("$model" "$out/icg_$flavor.sv")
done

# Taps, fill and decap have no pins and no Liberty function.
grep -hoE '^module [A-Za-z0-9_]+' "${models[@]}" rtl/macros/*.sv | cut -d' ' -f2 | sort -u > "$out/defined.txt"
grep -oE '^ *[A-Za-z0-9_]+ +[^ (]+ +\( *\);' "$netlist" | awk '{print $1}' | sort -u > "$out/pinless.txt"
comm -23 "$out/pinless.txt" "$out/defined.txt" | sed 's/.*/module &();\nendmodule/' > "$out/pinless.v"

# SIMULATION
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "$netlist" "${models[@]}" "$out/pinless.v" \
  rtl/macros/*.sv tests/scan_shift/scan_shift_tb.sv > "$out/compile.log" 2>&1 ||
  { grep -m5 -i error "$out/compile.log"; fail compile "see $out/compile.log"; }
vvp -n "$out/scan_shift.vvp" +chains="$out/chains.hex" > "$out/simulation.log" 2>&1
grep -E '^(PASS|FAIL) ' "$out/simulation.log"
if grep -q '^FAIL ' "$out/simulation.log" || ! grep -q '^scan shift: 0 failed$' "$out/simulation.log"; then
  grep -m1 '^scan shift:' "$out/simulation.log" || echo "scan shift: no result, see $out/simulation.log"
  exit 1
fi
echo "scan shift: all passed"
