#!/bin/bash
# MBIST planted-fault sweep
set -euo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$source_dir/.." && pwd)
database=$project/build/cunner_ilm/results/asap7/cunner_ilm/base/6_final.odb
out=$project/build/mbist_faults
case_file=
only=
threads=2

# Each macro with its bit in MBIST_STATUS.FAIL, its words and its bits a word
macros=(
  "g_port[0].u_index_ram.u_macro 0 2048 39"
  "g_port[1].u_index_ram.u_macro 1 2048 39"
  "g_port[2].u_index_ram.u_macro 2 2048 39"
  "g_port[3].u_index_ram.u_macro 3 2048 39"
  "g_port[0].u_pool_ram.u_macro 4 2048 39"
  "g_port[1].u_pool_ram.u_macro 5 2048 39"
  "g_port[2].u_pool_ram.u_macro 6 2048 39"
  "g_port[3].u_pool_ram.u_macro 7 2048 39"
  "u_free_ram.u_macro 8 256 128"
  "u_retire_ram.u_macro 9 256 32"
  "u_buffer_ram.u_macro 10 128 64"
)

usage() {
  echo "usage: $0 [--database FILE.odb] [--case FILE.tcl] [--macro INSTANCE] [--out DIR] [--threads N]"
}

# Exit 2 when the run cannot be made, so that a case can tell it from a missed fault.
give_up() {
  echo "mbist_faults: ERROR $*" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --database) [ $# -ge 2 ] || give_up "--database needs a file"; database=$(realpath -ms "$2"); shift 2 ;;
    --case) [ $# -ge 2 ] || give_up "--case needs a file"; case_file=$(realpath -ms "$2"); shift 2 ;;
    --macro) [ $# -ge 2 ] || give_up "--macro needs an instance"; only=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || give_up "--out needs a folder"; out=$(realpath -ms "$2"); shift 2 ;;
    --threads) [ $# -ge 2 ] || give_up "--threads needs a number"; threads=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; give_up "unknown option $1" ;;
  esac
done
[[ $threads =~ ^[1-9][0-9]*$ ]] || give_up "threads must be a number"

# check the tools and inputs
for tool in openroad yosys verilator awk; do
  command -v "$tool" >/dev/null || give_up "missing tool: $tool"
done
[ -d "${FLOW_HOME:-}/platforms/asap7/lib/NLDM" ] || give_up "FLOW_HOME does not hold the ASAP7 platform"
inputs=("$database" "$source_dir/scan_shift.tcl" "$source_dir/mbist_faults_tb.sv")
[ -z "$case_file" ] || inputs+=("$case_file")
for file in "${inputs[@]}"; do
  [ -r "$file" ] || give_up "missing file: $file"
done
if [ -n "$only" ]; then
  selected=()
  for entry in "${macros[@]}"; do
    [ "${entry%% *}" != "$only" ] || selected+=("$entry")
  done
  [ ${#selected[@]} -eq 1 ] || give_up "no macro $only"
  macros=("${selected[@]}")
fi

started=$SECONDS
rm -rf "$out"
mkdir -p "$out"
echo "mbist_faults: $database into $out"

# Write the netlist with the scan check's script, which also applies a case
echo "mbist_faults: writing the netlist with OpenROAD"
SCAN_DATABASE=$database SCAN_NETLIST=$out/netlist.v SCAN_MASTERS=$out/masters.txt SCAN_CASE=$case_file \
  openroad -exit -no_init -threads "$threads" "$source_dir/scan_shift.tcl" > "$out/netlist.log" 2>&1 ||
  { tail -5 "$out/netlist.log"; give_up "OpenROAD did not write the netlist, see $out/netlist.log"; }
grep '^case:' "$out/netlist.log" || true
[ -s "$out/netlist.v" ] && [ -s "$out/masters.txt" ] || give_up "OpenROAD wrote no netlist"

# Model the cells from the typical Liberty of every threshold voltage
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2>/dev/null) ||
  give_up "missing typical ASAP7 Liberty files"
cells=$(awk '$2 == "cell" { printf "%s ", $1 }' "$out/masters.txt")
echo "mbist_faults: modelling $(echo "$cells" | wc -w) cell masters from Liberty"
{
  for library in $libraries; do
    echo "read_liberty -ignore_miss_func $library"
  done
  echo "select -set used $cells"
  echo "delete @used %n"
  echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
yosys -q -l "$out/cells.log" -s "$out/cells.ys" > /dev/null 2>&1 || give_up "Yosys did not write the cell models, see $out/cells.log"

# Add the clock gate, which Liberty gives as a statetable, and the macro models
models=("$out/cells.v" "$out/extra_cells.v")
: > "$out/extra_cells.v"
while read -r name kind count; do
  case $kind in
    cell)
      grep -q "^module $name(" "$out/cells.v" && continue
      [[ $name == ICG* ]] || give_up "no model for cell $name ($count instances)"
      printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  reg enable_latch;\n  always_latch if (!CLK) enable_latch = ENA | SE;\n  assign GCLK = CLK & enable_latch;\nendmodule\n' \
        "$name" >> "$out/extra_cells.v"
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

# Build the simulator
echo "mbist_faults: building the simulator with Verilator"
build_start=$SECONDS
verilator --binary --timing -j "$threads" --timescale 1ps/1ps --top-module mbist_faults_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-COMBDLY -Wno-UNOPTFLAT \
  --Mdir "$out/obj" -o mbist_faults_sim \
  "$source_dir/mbist_faults_tb.sv" "$out/netlist.v" "${models[@]}" > "$out/verilator.log" 2>&1 ||
  { tail -20 "$out/verilator.log"; give_up "Verilator did not build, see $out/verilator.log"; }
echo "mbist_faults: simulator built in $((SECONDS - build_start)) s"

# Run MBIST and list the macros that it reports
run_mbist() {
  local log=$1
  shift
  "$out/obj/mbist_faults_sim" "$@" > "$log" 2>&1 || true
  grep -q '^mbist_faults: done' "$log" || { tail -5 "$log" >&2; give_up "the run in $log ended without a verdict"; }
  awk '/^mbist_faults: macro [0-9]+ FAIL$/ { printf "%s ", $3 }' "$log"
}

# run the design unchanged
errors=0
reported=$(run_mbist "$out/clean.log")
if [ -z "$reported" ]; then
  echo "mbist_faults: no fault planted, every macro passes"
else
  echo "mbist_faults: FAIL no fault planted, macros ${reported}reported"
  errors=$((errors + 1))
fi

# Plant one stuck-at cell in each macro in turn, at a word, bit and value that vary by macro
for entry in "${macros[@]}"; do
  read -r instance bit words width <<< "$entry"
  address=$(( (bit * 613 + 5) % words ))
  position=$(( (bit * 7 + 3) % width ))
  value=$(( bit % 2 ))
  reported=$(run_mbist "$out/fault_$bit.log" +stuck_macro="$instance" +stuck_address=$address \
    +stuck_bit=$position +stuck_value=$value)
  grep -q "u_macro: bit $position of word $address stuck at $value" "$out/fault_$bit.log" ||
    give_up "the model of $instance did not take the fault, see $out/fault_$bit.log"
  if [ "$reported" = "$bit " ]; then
    echo "mbist_faults: $instance PASS, word $address bit $position stuck at $value reported as macro $bit"
  else
    echo "mbist_faults: $instance FAIL, word $address bit $position stuck at $value reported as macros [${reported% }], expected $bit"
    errors=$((errors + 1))
  fi
done

echo "mbist_faults: $((SECONDS - started)) s in all"
if [ $errors -ne 0 ]; then
  echo "mbist_faults: FAIL $errors of $(( ${#macros[@]} + 1 )) runs"
  exit 1
fi
echo "mbist_faults: PASS $(( ${#macros[@]} + 1 )) runs"
