#!/bin/bash
# Idle power check
set -euo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
check=idle_power
source "$source_dir/common.sh"

out=$project/build/power/idle
window=2000
seed=1
limit=15

usage() {
  echo "usage: $0 [--database FILE.odb] [--spef FILE.spef] [--out DIR] [--simulator DIR] [--case FILE.args]"
  echo "       [--window CYCLES] [--seed N] [--threads N]"
}

parse_options "database spef out simulator case window seed threads" "$@"
[[ $window =~ ^[0-9]+$ && $seed =~ ^[0-9]+$ && $threads =~ ^[0-9]+$ ]] || give_up "window, seed and threads must be numbers"
[ "$window" -ge 500 ] || give_up "a window of $window cycles is too short to measure"
simulator=${simulator:-$out/simulator}

check_inputs "$database" "$source_dir/design.tcl" "$source_dir/idle_power.tcl" "$source_dir/breakdown.tcl" \
  "$source_dir/breakdown.awk" "$source_dir/power_tb.sv" "$project/constraints/func.sdc"
start_run "$out"/*.vcd "$out"/*.log "$out"/*.breakdown "$out/idle_power.rpt" "$out/idle_breakdown.rpt"

# Take the plusargs of a case, which alter the idle run only
case_args=()
if [ -n "$case_file" ]; then
  while read -r line; do
    case $line in
      ''|'#'*) ;;
      +*) case_args+=("$line") ;;
      *) give_up "unparsed line in $case_file: $line" ;;
    esac
  done < "$case_file"
  echo "$check: case $(basename "$case_file") adds ${case_args[*]:-nothing} to the idle run"
fi

build_simulator "$simulator" "$database" "$threads"

# Simulate the idle and the full-load window
for run in idle full; do
  echo "$check: simulating the $run window of $window cycles"
  extra=()
  [ "$run" = idle ] && extra=("${case_args[@]}")
  run_simulator "$simulator" "$out/$run.sim.log" +mode=$run +vcd="$out/$run.vcd" +window="$window" \
    +seed="$seed" "${extra[@]}"
  read_traffic $run "$out/$run.sim.log" $run
  declare "${run}_traffic=$lookups $answered $transfers $statuses $rejects"
done

release_simulator

read -r lookups answered transfers statuses rejects <<< "$full_traffic"
check_full_load

# Report the power of each window
for run in idle full; do
  echo "$check: power of the $run window with OpenROAD"
  POWER_CHECK=$check POWER_RUN=$run POWER_PROJECT=$project POWER_DATABASE=$database POWER_SPEF=$spef \
    POWER_SDC=$project/constraints/func.sdc POWER_MACRO_LIBERTY=1 POWER_VCD=$out/$run.vcd \
    POWER_BREAKDOWN=$out/$run.breakdown \
    run_openroad 1200 idle_power.tcl "$out/$run.power.log" "report the $run power"
  check_annotation "$out/$run.power.log" $run " for the $run window"
  line=$(grep "^POWER $run " "$out/$run.power.log") || give_up "no power figures for the $run window"
  declare "${run}_power=$(echo "$line" | awk '{ print $4, $6, $8, $10 }')"
  grep -q "^END $run\$" "$out/$run.breakdown" 2>/dev/null || give_up "no complete breakdown of the $run window"
  rm -f "$out/$run.vcd"
done

# Judge the idle share of standard-cell power
read -r idle_total idle_macro idle_cells parasitics <<< "$idle_power"
read -r full_total full_macro full_cells _ <<< "$full_power"
parasitics=${parasitics//_/ }
verdict=$(awk -v idle="$idle_cells" -v full="$full_cells" -v limit=$limit 'BEGIN {
  if (full <= 0) { print "none"; exit }
  share = 100 * idle / full
  printf "%s %.2f %.4f %.4f\n", (share <= limit ? "PASS" : "FAIL"), share, 1e3 * idle, 1e3 * full }')
[ "$verdict" != none ] || give_up "full-load standard-cell power is not positive"
read -r result share idle_mw full_mw <<< "$verdict"

# Write the report
read -r idle_lookups idle_answered idle_transfers idle_statuses _ <<< "$idle_traffic"
{
  echo "Idle power check"
  echo
  echo "Database     $database"
  echo "Parasitics   ${spef:-estimated from placement, no SPEF given}"
  echo "Corner       TT, typical NLDM Liberty of LVT, RVT and SLVT cells, platform macro Liberty"
  echo "Window       $window cycles of clk_core, seed $seed${case_file:+, case $(basename "$case_file")}"
  echo
  printf "%-6s %9s %9s %10s %9s %12s %12s %12s\n" run lookups results commands statuses "total (mW)" "macro (mW)" "cells (mW)"
  printf "%-6s %9s %9s %10s %9s %12.4f %12.4f %12.4f\n" idle $idle_lookups $idle_answered $idle_transfers $idle_statuses \
    "$(awk -v v="$idle_total" 'BEGIN { print 1e3 * v }')" "$(awk -v v="$idle_macro" 'BEGIN { print 1e3 * v }')" "$idle_mw"
  printf "%-6s %9s %9s %10s %9s %12.4f %12.4f %12.4f\n" full $lookups $answered $transfers $statuses \
    "$(awk -v v="$full_total" 'BEGIN { print 1e3 * v }')" "$(awk -v v="$full_macro" 'BEGIN { print 1e3 * v }')" "$full_mw"
  echo
  echo "Idle standard-cell power is $share% of full load, limit $limit%: $result"
} > "$out/idle_power.rpt"

# Write the breakdown by unit and class
awk -v database="$database" -v window="$window" -v seed="$seed" -f "$source_dir/breakdown.awk" \
  "$out/idle.breakdown" "$out/full.breakdown" > "$out/idle_breakdown.rpt" ||
  give_up "the breakdown report could not be written, see $out/idle_breakdown.rpt"
grep -A7 '^Largest idle contributors' "$out/idle_breakdown.rpt" | tail -5 | sed "s/^/$check: idle /"
echo "$check: report in $out/idle_power.rpt, breakdown in $out/idle_breakdown.rpt, $((SECONDS - started)) s in all"

summary="idle $share% of full load (idle $idle_mw mW, full $full_mw mW, TT, $parasitics)"
if [ "$result" = PASS ]; then
  echo "$check: PASS $summary"
  exit 0
fi
echo "$check: FAIL $summary, above the $limit% limit"
exit 1
