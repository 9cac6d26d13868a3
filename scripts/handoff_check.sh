#!/bin/bash
# Hand-off view check
set -uo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$source_dir/.." && pwd)
views=$project/build/handoff
out=$project/build/handoff_check
case_file=
threads=2
stages="physical arcs timing ports"
early_corners="slow fast"

usage() {
  echo "usage: $0 [--views DIR] [--out DIR] [--case FILE.sh] [--stages 'physical arcs timing ports'] [--threads N]"
}

# Exit 2 when the check cannot be made, so that a case can tell it from a failed view.
give_up() {
  echo "handoff_check: could not run: $*"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --views) views=$(realpath -ms "$2"); shift 2 ;;
    --out) out=$(realpath -ms "$2"); shift 2 ;;
    --case) case_file=$(realpath -ms "$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; give_up "unknown option $1" ;;
  esac
done

# Check the tools and inputs
for tool in openroad sta python3; do
  command -v "$tool" > /dev/null || give_up "missing tool: $tool"
done
python3 -c 'import klayout.db' 2> /dev/null || give_up "missing Python module klayout"
for name in CHECK_LEFS CHECK_LIBS_slow CHECK_LIBS_typical CHECK_LIBS_fast PLATFORM_DIR; do
  [ -n "${!name:-}" ] || give_up "$name is not set"
done
[ -d "$views" ] || give_up "no views in $views"
[ -z "$case_file" ] || [ -r "$case_file" ] || give_up "missing case $case_file"

started=$SECONDS
rm -rf "$out"
mkdir -p "$out/work"
work=$out/work
echo "handoff_check: views of $views into $out"

# Spoil a copy of the views for a case
if [ -n "$case_file" ]; then
  mkdir -p "$out/views"
  for file in "$views"/*; do
    [ -f "$file" ] && ln -s "$file" "$out/views/$(basename "$file")"
  done
  echo "handoff_check: case $(basename "$case_file")"
  (cd "$out/views" && bash "$case_file") > "$work/case.log" 2>&1 || give_up "the case did not apply, see $work/case.log"
  views=$out/views
fi
export CHECK_VIEWS=$views CHECK_OUT=$work

# Run one session and show its verdicts
session() {
  local name=$1
  shift
  local status=0
  "$@" > "$work/$name.log" 2>&1 || status=$?
  grep '^handoff_check:' "$work/$name.log"
  if [ $status -gt 1 ] || { [ $status -eq 1 ] && ! grep -q '^handoff_check: \S* FAIL' "$work/$name.log"; }; then
    tail -3 "$work/$name.log"
    give_up "session $name ended with status $status, see $work/$name.log"
  fi
}

openroad_session() {
  local name=$1 kind=$2
  shift 2
  session "$name" env CHECK_SESSION="$kind" "$@" openroad -no_splash -no_init -threads "$threads" -exit "$source_dir/handoff_check.tcl"
}

stage() {
  [[ " $stages " == *" $1 "* ]]
}

# The netlist session writes the port list and the top level that the later stages read.
echo "handoff_check: netlists and scan chains"
openroad_session netlist netlist
session compared python3 "$source_dir/handoff_check.py" compared --views "$views" --work "$work"
expected="netlist scan"

if stage physical; then
  echo "handoff_check: netlist with supplies, abstract and layout"
  openroad_session pg pg
  openroad_session lef lef
  session gds python3 "$source_dir/handoff_check.py" gds --views "$views" --work "$work"
  expected="$expected pg_netlist lef gds"
fi

if stage arcs; then
  echo "handoff_check: Liberty arcs"
  session liberty_arcs python3 "$source_dir/handoff_check.py" liberty --views "$views" --work "$work"
  for mode in func shift; do
    for corner in slow typical fast; do
      expected="$expected liberty_${mode}_$corner"
    done
    for corner in $early_corners; do
      expected="$expected liberty_${mode}_${corner}_early"
    done
  done
fi

if stage timing; then
  echo "handoff_check: constraints and parasitics, written against sign-off, at every corner"
  for mode in func shift; do
    for kind in reference handoff; do
      openroad_session "timing_${mode}_$kind" timing CHECK_MODE=$mode CHECK_KIND=$kind \
        CHECK_SOURCE_SDC="$project/constraints/$mode.sdc"
    done
  done
  session compare_sdc python3 "$source_dir/handoff_check.py" constraints --views "$views" --work "$work"
  expected="$expected spef sdc_func sdc_shift"
fi

if stage ports; then
  echo "handoff_check: port timing of the block and of each Liberty view"
  for mode in func shift; do
    for corner in slow typical fast; do
      libraries=CHECK_LIBS_$corner
      openroad_session "block_${mode}_$corner" block CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_LIBS="${!libraries}"
      session "liberty_${mode}_$corner" env CHECK_SESSION=liberty CHECK_MODE=$mode CHECK_CORNER=$corner \
        sta -no_splash -exit "$source_dir/handoff_check.tcl"
      expected="$expected ports_${mode}_$corner"
    done
    for corner in $early_corners; do
      session "early_${mode}_$corner" env CHECK_SESSION=liberty CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_EARLY=1 \
        sta -no_splash -exit "$source_dir/handoff_check.tcl"
      expected="$expected ports_${mode}_${corner}_early"
    done
  done
  session compare_ports python3 "$source_dir/handoff_check.py" ports --views "$views" --work "$work" --record "$out/port_comparison.txt"
fi

# Judge the views
cat "$work"/*.log | grep -o '^handoff_check: \S* \(PASS\|FAIL\)' | awk '{ print $2, $3 }' > "$work/verdicts.txt"
failed=()
for view in $expected; do
  verdicts=$(awk -v view="$view" '$1 == view { print $2 }' "$work/verdicts.txt" | sort -u)
  case $verdicts in
    PASS) ;;
    *FAIL*) failed+=("$view") ;;
    *) give_up "no verdict for $view" ;;
  esac
done
echo "handoff_check: $((SECONDS - started)) s in all"
if [ ${#failed[@]} -gt 0 ]; then
  echo "handoff_check: FAIL ${failed[*]}"
  exit 1
fi
echo "handoff_check: PASS every view"
