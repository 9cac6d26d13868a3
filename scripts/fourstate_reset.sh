#!/bin/bash
# Four-state reset simulation

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/fourstate
case_file=

usage() {
  echo "usage: $0 [--case tests/cases/NAME.patch] [--build DIR]"
  exit 2
}

# Stop with status 2, which tells a run that could not be made from a failed check.
give_up() {
  echo "fourstate: ERROR $*"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --case) [ $# -ge 2 ] || usage; case_file=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || usage; build=$2; shift 2 ;;
    *) usage ;;
  esac
done

# check tools
for tool in iverilog vvp python3 patch timeout; do
  command -v "$tool" >/dev/null || give_up "missing tool: $tool"
done
[ -n "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"
echo "fourstate: $(iverilog -V 2>/dev/null | head -n 1)"

# collect the sources
cd "$root" || give_up "cannot enter $root"
[ -f design.json ] || give_up "missing design.json"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || give_up "cannot read the file list of design.json"
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))') \
  || give_up "cannot read the macro list of design.json"
[ ${#rtl[@]} -gt 0 ] || give_up "design.json lists no RTL"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tests/cases/fourstate_tb.sv
models=()
for macro in "${macros[@]}"; do
  models+=("rtl/macro_models/$macro.sv")
done
for file in "${rtl[@]}" "${models[@]}" "$cells" "$bench"; do
  [ -f "$file" ] || give_up "missing file: $file"
done

# prepare the work folder
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || give_up "missing case: $case_file"
  case_file=$(cd "$(dirname "$case_file")" && pwd)/$(basename "$case_file")
  work=$build/case_$(basename "$case_file" .patch)
else
  work=$build/reset
fi
rm -rf "$work"
mkdir -p "$work" || give_up "cannot create $work"
echo "fourstate: building in $work"

# Compile the design from rtl/ itself, and only a case from a patched copy.
sources=("${rtl[@]}")
if [ -n "$case_file" ]; then
  sources=()
  for file in "${rtl[@]}"; do
    mkdir -p "$work/$(dirname "$file")"
    cp "$file" "$work/$file" || give_up "cannot copy $file"
    sources+=("$work/$file")
  done

  # apply the case
  echo "fourstate: applying case $(basename "$case_file")"
  patch --directory="$work" --strip=1 --fuzz=0 --no-backup-if-mismatch < "$case_file" \
    || give_up "case $(basename "$case_file") does not apply to the RTL"
fi

# compile the RTL and the bench
compile() {
  iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" \
    "${sources[@]}" "${models[@]}" "$cells" "$bench" > "$work/$1" 2>&1
}

# Icarus before 13 leaves the delayed nets of the cells' timing checks undriven, and every kit flop then stays at X.
check_cells() {
  if grep -q "delayed signal .* will not be driven" "$work/$1"; then
    give_up "this Icarus does not drive the timing-check nets of the kit cells, see $work/$1"
  fi
}

# compile
start=$SECONDS
echo "fourstate: compiling ${#sources[@]} RTL files, ${#models[@]} macro models and the kit cells"
if ! compile compile.log; then
  grep -E "error|assert|syntax" "$work/compile.log" | sed 's/^/    /'
  give_up "Icarus refuses the RTL, see $work/compile.log"
fi
check_cells compile.log
compile_seconds=$((SECONDS - start))

# simulate
start=$SECONDS
echo "fourstate: simulating"
timeout 600 vvp -n "$work/fourstate.vvp" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
simulate_seconds=$((SECONDS - start))
echo "fourstate: compile ${compile_seconds} s, simulation ${simulate_seconds} s"

# give the verdict
[ "$status" -ne 124 ] || give_up "simulation timed out after 600 s"
if grep -q "^fourstate_tb: FAIL" "$work/sim.log"; then
  echo "fourstate: FAIL"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "^fourstate_tb: PASS" "$work/sim.log"; then
  give_up "simulation ended with status $status and no verdict"
fi
echo "fourstate: PASS"
