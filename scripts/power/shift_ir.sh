#!/bin/bash
# Shift-mode IR drop check
set -euo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
check=shift_ir
source "$source_dir/common.sh"

out=$project/build/power/shift
sources=
chains=
window=400
supply=0.7
macro_mw=0.05
pad_um=16
scale=1.25
limit=3

usage() {
  echo "usage: $0 [--database FILE.odb] [--spef FILE.spef] [--sources FILE.toml] [--chains FILE.txt]"
  echo "       [--out DIR] [--simulator DIR] [--case FILE.tcl] [--window CYCLES] [--threads N]"
}

parse_options "database spef sources chains out simulator case window threads" "$@"
[[ $window =~ ^[0-9]+$ && $threads =~ ^[0-9]+$ ]] || give_up "window and threads must be numbers"
[ "$window" -ge 40 ] || give_up "a window of $window shift cycles is too short to measure"
simulator=${simulator:-$out/simulator}
sources=${sources:-$(dirname "$database")/bump_sources.toml}
chains=${chains:-$(dirname "$database")/scan_chains.txt}

check_inputs "$database" "$sources" "$chains" "$source_dir/design.tcl" "$source_dir/shift_ir.tcl" \
  "$source_dir/power_tb.sv" "$project/constraints/shift.sdc"
start_run "$out"/*.vcd "$out"/*.log "$out"/*.vsrc "$out"/*.csv "$out"/*.error.rpt "$out/shift_ir.rpt"

# Find the longest chain, which sets how long the chains take to fill
longest=$(awk '
  /^#/ || NF == 0 { next }
  NF != 6 || $1 !~ /^[0-9]+$/ || ($4 != "flop" && $4 != "lockup") { print "unparsed", NR; exit }
  $4 == "flop" { flops[$1]++ }
  END { for (chain in flops) if (flops[chain] > most) most = flops[chain]; print most + 0 }' "$chains")
[[ $longest =~ ^[0-9]+$ ]] || give_up "unparsed line ${longest#unparsed } of $chains"
[ "$longest" -gt 0 ] || give_up "$chains lists no flop"
echo "$check: the longest chain holds $longest flops"

build_simulator "$simulator" "$database" "$threads"

# Shift half-toggled data through every chain
echo "$check: simulating $window shift cycles on all 16 chains"
run_simulator "$simulator" "$out/shift.sim.log" +mode=shift +vcd="$out/shift.vcd" +window="$window" \
  +longest_chain="$longest"

release_simulator

# Analyze both rails
analyze_rails shift "$out/shift.vcd" "$macro_mw"
check_annotation "$out/shift.ir.log" shift
rm -f "$out/shift.vcd"
read_charged_power "$out/shift.ir.log" shift
read_rails "$out/shift.ir.log"

# Judge the drop at 1.25 times the shift power
judge_rails

# Write the report
{
  echo "Shift-mode IR drop check"
  echo
  echo "Database     $database"
  echo "Parasitics   ${spef:-estimated from placement, no SPEF given}"
  echo "Feed points  $sources, pads of $pad_um um${case_file:+, case $(basename "$case_file")}"
  echo "Corner       TT, typical NLDM Liberty, $supply V"
  echo "Activity     $window shift cycles, 16 chains of up to $longest flops, 0011 on every chain"
  echo "Power        cells $cells_mw mW, $macro_count macros at $macro_mw mW, $total_mw mW in all"
  echo "Grid load    $loaded_VDD mW on VDD and $loaded_VSS mW on VSS, the instance power that the analysis placed on each rail"
  echo
  printf "%-5s %16s %18s %18s %8s\n" rail "drop at 1x (mV)" "drop at ${scale}x (mV)" "share at ${scale}x (%)" result
  printf "%-5s %16s %18.3f %18s %8s\n" VDD "$vdd_mv" "$(awk -v v="$vdd_mv" -v s=$scale 'BEGIN { print s * v }')" "$vdd_pct" "$vdd_result"
  printf "%-5s %16s %18.3f %18s %8s\n" VSS "$vss_mv" "$(awk -v v="$vss_mv" -v s=$scale 'BEGIN { print s * v }')" "$vss_pct" "$vss_result"
  echo
  echo "The drop at ${scale}x is scaled linearly from the analysis at the simulated power. Limit $limit% of $supply V."
} > "$out/shift_ir.rpt"
echo "$check: report in $out/shift_ir.rpt, $((SECONDS - started)) s in all"

summary="VDD $vdd_pct%, VSS $vss_pct% of $supply V at ${scale}x shift power (drop at 1x $vdd_mv and $vss_mv mV, scaled linearly; $total_mw mW, TT, $parasitics)"
finish_rails "$summary"
