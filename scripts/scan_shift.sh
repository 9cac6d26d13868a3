#!/bin/bash
# Scan shift simulation
set -euo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$source_dir/.." && pwd)
database=$project/build/cunner_ilm/results/asap7/cunner_ilm/base/3_place.odb
out=$project/build/scan_shift
case_file=
seed=1
margin=64
threads=4

usage() {
  echo "usage: $0 [--database FILE.odb] [--case FILE.tcl] [--out DIR] [--seed N] [--margin N] [--threads N]"
}

# Exit 2 when the run cannot be made, so that a case can tell it from a failed chain.
give_up() {
  echo "scan_shift: FAIL $*"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --database) database=$(realpath -ms "$2"); shift 2 ;;
    --case) case_file=$(realpath -ms "$2"); shift 2 ;;
    --out) out=$(realpath -ms "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --margin) margin=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; give_up "unknown option $1" ;;
  esac
done
[[ $seed =~ ^[0-9]+$ && $margin =~ ^[0-9]+$ && $threads =~ ^[0-9]+$ ]] || give_up "seed, margin and threads must be numbers"
[ "$margin" -ge 16 ] || give_up "a margin of $margin cycles is too short to measure a chain"

# Check the tools and inputs
for tool in openroad yosys verilator awk; do
  command -v "$tool" >/dev/null || give_up "missing tool: $tool"
done
[ -d "${FLOW_HOME:-}/platforms/asap7/lib/NLDM" ] || give_up "FLOW_HOME does not hold the ASAP7 platform"
chain_list=$(dirname "$database")/scan_chains.txt
inputs=("$database" "$chain_list" "$source_dir/scan_shift.tcl" "$source_dir/scan_shift_tb.sv")
[ -z "$case_file" ] || inputs+=("$case_file")
for file in "${inputs[@]}"; do
  [ -r "$file" ] || give_up "missing file: $file"
done

started=$SECONDS
mkdir -p "$out"
rm -rf "$out/obj" "$out/netlist.v" "$out/simulation.log"
echo "scan_shift: $database into $out"

# Take the length and polarity of each chain from the list
# The last flop of a chain drives scan_out, so its polarity is the chain's. Lockup latches add no cycle.
awk -v out="$out/chains.expected" '
  /^#/ || NF == 0 { next }
  NF != 6 || $1 !~ /^[0-9]+$/ || ($4 != "flop" && $4 != "lockup") || ($6 != 0 && $6 != 1) {
    print "scan_shift: FAIL unparsed chain list line " NR ": " $0; failed = 1; exit
  }
  $4 == "flop" { length_of[$1]++; polarity_of[$1] = $6; flops++ }
  END {
    if (failed) exit 1
    if (flops == 0) { print "scan_shift: FAIL the chain list holds no flop"; exit 1 }
    for (chain in length_of) print chain, length_of[chain], polarity_of[chain] > out
  }' "$chain_list" || exit 2
sort -n -o "$out/chains.expected" "$out/chains.expected"
echo "scan_shift: chain list gives $(wc -l < "$out/chains.expected") chains of $(awk '{ printf "%d ", $2 }' "$out/chains.expected")flops"

# Write the netlist
echo "scan_shift: writing the netlist with OpenROAD"
SCAN_DATABASE=$database SCAN_NETLIST=$out/netlist.v SCAN_MASTERS=$out/masters.txt \
  SCAN_CASE=$case_file SCAN_CHAIN_FILE=$chain_list \
  openroad -exit -no_init -threads "$threads" "$source_dir/scan_shift.tcl" > "$out/netlist.log" 2>&1 ||
  { tail -5 "$out/netlist.log"; give_up "OpenROAD did not write the netlist, see $out/netlist.log"; }
grep '^scan_shift:\|^case:' "$out/netlist.log"
[ -s "$out/netlist.v" ] && [ -s "$out/masters.txt" ] || give_up "OpenROAD wrote no netlist"

# Build cell models from the typical Liberty of every threshold voltage
# Yosys models the functions, flops and latches of Liberty but not a statetable, so the
# clock gate is written below.
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2>/dev/null) ||
  give_up "missing typical ASAP7 Liberty files"
cells=$(awk '$2 == "cell" { printf "%s ", $1 }' "$out/masters.txt")
echo "scan_shift: modelling $(echo "$cells" | wc -w) cell masters from Liberty"
{
  for library in $libraries; do
    echo "read_liberty -ignore_miss_func $library"
  done
  echo "select -set used $cells"
  echo "delete @used %n"
  echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
yosys -q -l "$out/cells.log" -s "$out/cells.ys" > /dev/null 2>&1 || give_up "Yosys did not write the cell models, see $out/cells.log"

# Add the masters that Liberty does not model
models=("$out/cells.v")
: > "$out/extra_cells.v"
while read -r name kind count; do
  case $kind in
    cell)
      grep -q "^module $name(" "$out/cells.v" && continue
      [[ $name == ICG* ]] || give_up "no model for cell $name ($count instances)"
      cat >> "$out/extra_cells.v" <<EOF
module $name (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
      ;;
    physical)
      echo "module $name; endmodule" >> "$out/extra_cells.v"
      ;;
    macro)
      [ -r "$project/rtl/macro_models/$name.sv" ] || give_up "no model for macro $name"
      models+=("$project/rtl/macro_models/$name.sv")
      ;;
  esac
done < "$out/masters.txt"
models+=("$out/extra_cells.v")

# Build the simulator
echo "scan_shift: building the simulator with Verilator"
build_start=$SECONDS
verilator --binary --timing -j "$threads" --timescale 1ps/1ps --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-COMBDLY -Wno-UNOPTFLAT \
  --Mdir "$out/obj" -o scan_shift_sim \
  "$source_dir/scan_shift_tb.sv" "$out/netlist.v" "${models[@]}" > "$out/verilator.log" 2>&1 ||
  { tail -20 "$out/verilator.log"; give_up "Verilator did not build, see $out/verilator.log"; }
echo "scan_shift: simulator built in $((SECONDS - build_start)) s"

# Shift the pattern
simulation_start=$SECONDS
set +e
"$out/obj/scan_shift_sim" +chains="$out/chains.expected" +seed="$seed" +margin="$margin" 2>&1 | tee "$out/simulation.log"
status=${PIPESTATUS[0]}
set -e
echo "scan_shift: simulation ran in $((SECONDS - simulation_start)) s"

# Judge the run from its own report
chains=$(wc -l < "$out/chains.expected")
passed=$(grep -c '^scan_shift: chain [0-9]* PASS' "$out/simulation.log" || true)
failed=$(grep -c '^scan_shift: chain [0-9]* FAIL' "$out/simulation.log" || true)
echo "scan_shift: $((SECONDS - started)) s in all"
if [ "$status" -eq 0 ] && [ "$passed" -eq "$chains" ] && [ "$failed" -eq 0 ] &&
   grep -q '^scan_shift: PASS all' "$out/simulation.log"; then
  echo "scan_shift: PASS $passed of $chains chains"
  exit 0
fi
if [ "$failed" -eq 0 ]; then
  give_up "the simulation ended with status $status and judged no chain"
fi
echo "scan_shift: FAIL $failed of $chains chains"
exit 1
