#!/bin/bash
# Functional-mode IR drop check
set -euo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
check=func_ir
source "$source_dir/common.sh"

out=$project/build/power/func
sources=
window=2000
seed=1
supply=0.7
pad_um=16
scale=1.25
limit=3
macros=required
macro_mw="fakeram7_2048x39 3.0 fakeram_256x128 1.5 fakeram7_256x32 0.8 fakeregfile_128x64 0.8"

usage() {
  echo "usage: $0 [--database FILE.odb] [--spef FILE.spef] [--sources FILE.toml] [--out DIR]"
  echo "       [--simulator DIR] [--case FILE.tcl] [--window CYCLES] [--seed N] [--threads N]"
  echo "       [--macros required|liberty]"
}

parse_options "database spef sources out simulator case window seed threads macros" "$@"
[[ $window =~ ^[0-9]+$ && $seed =~ ^[0-9]+$ && $threads =~ ^[0-9]+$ ]] || give_up "window, seed and threads must be numbers"
[ "$window" -ge 500 ] || give_up "a window of $window cycles is too short to measure"
case $macros in
  required) charge=$macro_mw; charged_as="at the required figures" ;;
  liberty) charge=liberty; charged_as="at their platform Liberty power" ;;
  *) give_up "macros must be required or liberty, not $macros" ;;
esac
simulator=${simulator:-$out/simulator}
sources=${sources:-$(dirname "$database")/bump_sources.toml}

check_inputs "$database" "$sources" "$source_dir/design.tcl" "$source_dir/shift_ir.tcl" "$source_dir/power_tb.sv" \
  "$project/constraints/func.sdc"
start_run "$out"/*.vcd "$out"/*.log "$out"/*.vsrc "$out"/*.csv "$out"/*.error.rpt "$out/func_ir.rpt"

build_simulator "$simulator" "$database" "$threads"

# Simulate the full-load window
echo "$check: simulating the full-load window of $window cycles, all ports at full issue with bulk install"
run_simulator "$simulator" "$out/full.sim.log" +mode=full +vcd="$out/full.vcd" +window="$window" +seed="$seed"
read_traffic full "$out/full.sim.log" full-load

release_simulator

check_full_load
echo "$check: full-load window carried $lookups lookups, $answered results and $transfers update commands"

# Analyze both rails
analyze_rails func "$out/full.vcd" "$charge"
check_annotation "$out/func.ir.log" full-load
rm -f "$out/full.vcd"
read_charged_power "$out/func.ir.log" func
echo "$check: standard cells $cells_mw mW, $macro_count macros $macro_mw_total mW, $total_mw mW in all"
read_rails "$out/func.ir.log"

# Check that the grid carries the charged power
# The analysis prints its total to three digits, hence the 1% tolerance. Note that this total
# leaves out a figure that is set on top of Liberty macro power, so a wrong mix shows here.
for net in VDD VSS; do
  loaded=loaded_$net
  awk -v loaded="${!loaded}" -v total="$total_mw" 'BEGIN { exit !(loaded >= 0.99 * total && loaded <= 1.01 * total) }' ||
    give_up "the analysis placed ${!loaded} mW on $net against the $total_mw mW charged"
done
echo "$check: grid load $loaded_VDD mW on VDD and $loaded_VSS mW on VSS matches the $total_mw mW charged"

# Judge the drop at 1.25 times the full-load power
judge_rails

# Write the report
{
  echo "Functional-mode IR drop check"
  echo
  echo "Database     $database"
  echo "Parasitics   ${spef:-estimated from placement, no SPEF given}"
  echo "Feed points  $sources, pads of $pad_um um${case_file:+, case $(basename "$case_file")}"
  echo "Corner       TT, typical NLDM Liberty, $supply V"
  echo "Activity     $window cycles of clk_core at full load, seed $seed, $lookups lookups and $transfers update commands"
  echo "Power        standard cells $cells_mw mW, $macro_count macros $macro_mw_total mW $charged_as, $total_mw mW in all"
  echo "Grid load    $loaded_VDD mW on VDD and $loaded_VSS mW on VSS, the instance power that the analysis placed on each rail"
  echo
  printf "%-20s %6s %10s\n" macro count "mW each"
  grep "^$check: [0-9]* x " "$out/func.ir.log" | awk '{ printf "%-20s %6s %10s\n", $4, $2, $6 }'
  if [ "$macros" = liberty ]; then
    echo
    grep "^$check: .* mW, enable duty " "$out/func.ir.log" | sed "s/^$check: //"
  fi
  echo
  printf "%-5s %16s %18s %18s %8s\n" rail "drop at 1x (mV)" "drop at ${scale}x (mV)" "share at ${scale}x (%)" result
  printf "%-5s %16s %18s %18s %8s\n" VDD "$vdd_mv" "$vdd_scaled" "$vdd_pct" "$vdd_result"
  printf "%-5s %16s %18s %18s %8s\n" VSS "$vss_mv" "$vss_scaled" "$vss_pct" "$vss_result"
  echo
  echo "The drop at ${scale}x is scaled linearly from the analysis at the simulated power. Limit $limit% of $supply V."
} > "$out/func_ir.rpt"
echo "$check: report in $out/func_ir.rpt, $((SECONDS - started)) s in all"

summary="VDD $vdd_pct%, VSS $vss_pct% of $supply V at ${scale}x full-load power (drop at 1x $vdd_mv and $vss_mv mV, scaled linearly; cells $cells_mw mW, macros $macro_mw_total mW $charged_as, TT, $parasitics)"
finish_rails "$summary"
