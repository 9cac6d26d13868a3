#!/bin/bash
# Idle power check
set -euo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
check=idle_power
source "$source_dir/common.sh"

out=$project/build/power/idle
reference=
window=2000
seed=1
limit=5
full_limit_mw=17.66
runs=(enabled disabled full)

usage() {
  echo "usage: $0 [--database FILE.odb] [--spef FILE.spef] [--out DIR] [--simulator DIR] [--case FILE.args]"
  echo "       [--reference FILE.breakdown] [--window CYCLES] [--seed N] [--threads N]"
}

parse_options "database spef out simulator case reference window seed threads" "$@"
[[ $window =~ ^[0-9]+$ && $seed =~ ^[0-9]+$ && $threads =~ ^[0-9]+$ ]] || give_up "window, seed and threads must be numbers"
[ "$window" -ge 500 ] || give_up "a window of $window cycles is too short to measure"
simulator=${simulator:-$out/simulator}

inputs=("$database" "$source_dir/design.tcl" "$source_dir/idle_power.tcl" "$source_dir/breakdown.tcl"
  "$source_dir/breakdown.awk" "$source_dir/power_tb.sv" "$project/constraints/func.sdc")
[ -z "$reference" ] || inputs+=("$reference")
check_inputs "${inputs[@]}"
start_run "$out"/*.vcd "$out"/*.log "$out"/*.breakdown "$out/idle_power.rpt" "$out/idle_breakdown.rpt"

# Take the idle state and the plusargs of a case
# A case alters the one idle window that it names.
case_state=
case_args=()
if [ -n "$case_file" ]; then
  while read -r line; do
    case $line in
      '# state: '*) case_state=${line#'# state: '} ;;
      ''|'#'*) ;;
      +*) case_args+=("$line") ;;
      *) give_up "unparsed line in $case_file: $line" ;;
    esac
  done < "$case_file"
  [[ $case_state == enabled || $case_state == disabled ]] ||
    give_up "$(basename "$case_file") names no idle state (# state: enabled or disabled)"
  echo "$check: case $(basename "$case_file") adds ${case_args[*]:-nothing} to the $case_state idle window"
fi

build_simulator "$simulator" "$database" "$threads"

# Simulate both idle windows and the full-load window
for run in "${runs[@]}"; do
  echo "$check: simulating the $run window of $window cycles"
  extra=()
  [ "$run" = "$case_state" ] && extra=("${case_args[@]}")
  run_simulator "$simulator" "$out/$run.sim.log" +mode=$run +vcd="$out/$run.vcd" +window="$window" \
    +seed="$seed" "${extra[@]}"
  read_traffic $run "$out/$run.sim.log" $run
  declare "${run}_traffic=$lookups $answered $transfers $statuses $rejects $ready"
done

release_simulator

# Check that each window is in its state
# update_ready is high at every edge of an enabled idle slice and low at every edge of a disabled
# one, so a window that breaks this was not simulated in the state it names.
read -r _ _ _ _ _ ready <<< "$disabled_traffic"
[ "$ready" -eq 0 ] || give_up "update_ready was high in $ready cycles of the disabled window"
if [ "$case_state" != enabled ]; then
  read -r _ _ _ _ _ ready <<< "$enabled_traffic"
  [ "$ready" -ge "$window" ] || give_up "update_ready was high in only $ready of $window cycles of the enabled window"
fi
read -r lookups answered transfers statuses rejects _ <<< "$full_traffic"
check_full_load

# Report the power of each window
for run in "${runs[@]}"; do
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

# Judge each idle share and the full-load power
read -r _ _ full_cells parasitics <<< "$full_power"
parasitics=${parasitics//_/ }
verdict=$(awk -v full="$full_cells" -v limit=$limit -v full_limit=$full_limit_mw \
  -v enabled="$(echo "$enabled_power" | cut -d' ' -f3)" -v disabled="$(echo "$disabled_power" | cut -d' ' -f3)" 'BEGIN {
  if (full <= 0 || enabled <= 0 || disabled <= 0) { print "none"; exit }
  enabled_share = 100 * enabled / full
  disabled_share = 100 * disabled / full
  printf "%s %s %s %.2f %.2f %.4f %.4f %.4f\n", (enabled_share <= limit ? "PASS" : "FAIL"),
    (disabled_share <= limit ? "PASS" : "FAIL"), (1e3 * full <= full_limit ? "PASS" : "FAIL"),
    enabled_share, disabled_share, 1e3 * enabled, 1e3 * disabled, 1e3 * full }')
[ "$verdict" != none ] || give_up "a window's standard-cell power is not positive"
read -r enabled_result disabled_result full_result enabled_share disabled_share enabled_mw disabled_mw full_mw <<< "$verdict"

# Write the report
{
  echo "Idle power check"
  echo
  echo "Database     $database"
  echo "Parasitics   ${spef:-estimated from placement, no SPEF given}"
  echo "Corner       TT, typical NLDM Liberty of LVT, RVT and SLVT cells, platform macro Liberty"
  echo "Window       $window cycles of clk_core, seed $seed${case_file:+, case $(basename "$case_file") in the $case_state window}"
  echo "States       enabled: CONTROL.SLICE_ENABLE 1, no traffic after the preload batch"
  echo "             disabled: SLICE_ENABLE written 0 after the preload batch, no traffic"
  echo
  printf "%-9s %9s %9s %10s %9s %9s %12s %12s %12s\n" run lookups results commands statuses ready \
    "total (mW)" "macro (mW)" "cells (mW)"
  for run in "${runs[@]}"; do
    traffic=${run}_traffic
    power=${run}_power
    read -r run_lookups run_answered run_transfers run_statuses _ run_ready <<< "${!traffic}"
    read -r run_total run_macro run_cells _ <<< "${!power}"
    printf "%-9s %9s %9s %10s %9s %9s %12.4f %12.4f %12.4f\n" $run $run_lookups $run_answered $run_transfers \
      $run_statuses $run_ready "$(awk -v v="$run_total" 'BEGIN { print 1e3 * v }')" \
      "$(awk -v v="$run_macro" 'BEGIN { print 1e3 * v }')" "$(awk -v v="$run_cells" 'BEGIN { print 1e3 * v }')"
  done
  echo
  echo "Idle standard-cell power, slice enabled, is $enabled_share% of full load, limit $limit%: $enabled_result"
  echo "Idle standard-cell power, slice disabled, is $disabled_share% of full load, limit $limit%: $disabled_result"
  echo "Full-load standard-cell power is $full_mw mW, limit $full_limit_mw mW: $full_result"
} > "$out/idle_power.rpt"

# Write the breakdown by unit and class
breakdowns=()
for run in "${runs[@]}"; do
  breakdowns+=("$out/$run.breakdown")
done
[ -z "$reference" ] || breakdowns+=("$reference")
awk -v database="$database" -v window="$window" -v seed="$seed" -v runs="${runs[*]}" \
  -f "$source_dir/breakdown.awk" "${breakdowns[@]}" > "$out/idle_breakdown.rpt" ||
  give_up "the breakdown report could not be written, see $out/idle_breakdown.rpt"
for run in enabled disabled; do
  grep -A7 "^Largest idle contributors, slice $run" "$out/idle_breakdown.rpt" | tail -5 | sed "s/^/$check: $run /"
done
[ -z "$reference" ] || awk -v check=$check '/^full load, all cells/ {
  printf "%s: full load %s mW, release 1.1 %s mW, change %s mW\n", check, $6, $5, $7 }' "$out/idle_breakdown.rpt"
echo "$check: report in $out/idle_power.rpt, breakdown in $out/idle_breakdown.rpt, $((SECONDS - started)) s in all"

summary="enabled $enabled_share%, disabled $disabled_share% of full load (idle $enabled_mw and $disabled_mw mW,\
 full $full_mw mW, TT, $parasitics)"
failed=()
[ "$enabled_result" = PASS ] || failed+=("enabled idle above the $limit% limit")
[ "$disabled_result" = PASS ] || failed+=("disabled idle above the $limit% limit")
[ "$full_result" = PASS ] || failed+=("full load above $full_limit_mw mW")
if [ ${#failed[@]} -eq 0 ]; then
  echo "$check: PASS $summary"
  exit 0
fi
printf -v reasons '%s, ' "${failed[@]}"
echo "$check: FAIL ${reasons%, }: $summary"
exit 1
