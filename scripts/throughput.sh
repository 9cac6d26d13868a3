#!/bin/bash
# Update engine throughput at full lookup load

set -uo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$source_dir/.." && pwd)
out=$project/build/throughput
sizes="1 2 3 4 5"
patterns="fixed_same fixed_staggered random_phase random1 random2 random3 random5 random10 random25 random_run90 random_run95 random_run97 random_run99"
seeds=100
first_seed=1
limit=16.0
lookups=hit
preload=600
threads=4
batches=60
run_timeout=120
plusargs=
case_file=

usage() {
  cat <<EOF
usage: $0 [options]
  --sizes "1 2 3 4 5"     batch sizes, installs a batch (1 to 5)
  --patterns "LIST"       fixed_same, fixed_staggered, random_phase, randomN (a gap drawn from 1 to 8
                          in N% of the free slots, random alone for 1%), random_runN (a lookup in a
                          cycle at N%, never after 7 in a row, random_run alone for 97%), random_frame
  --lookups hit|miss      lookups on labels of the preload, each a hit, or at random offsets with the
                          preload left out (default $lookups)
  --preload N             labels installed and committed before the lookups start, for hit (default $preload)
  --seeds N               seeds a random pattern runs, from the first seed (default $seeds)
  --first-seed S          first seed, also the seed of the fixed patterns (default $first_seed)
  --limit CYCLES          most cycles a command that passes (default $limit)
  --batches M             batches a run, the first 4 of them warm-up (default $batches)
  --threads N             threads for the build and parallel runs (default $threads)
  --timeout SECONDS       time limit of one run (default $run_timeout)
  --plusargs "ARGS"       extra plusargs for every run
  --case FILE             read options from a case file, one "option value" a line
  --out DIR               output folder (default build/throughput)
EOF
}

# Stop with status 2, which tells a run that could not be made from a missed limit.
give_up() {
  echo "throughput: ERROR $*"
  exit 2
}

set_option() {
  case $1 in
    sizes) sizes=$2 ;;
    patterns) patterns=$2 ;;
    seeds) seeds=$2 ;;
    first-seed) first_seed=$2 ;;
    limit) limit=$2 ;;
    lookups) lookups=$2 ;;
    preload) preload=$2 ;;
    batches) batches=$2 ;;
    threads) threads=$2 ;;
    timeout) run_timeout=$2 ;;
    plusargs) plusargs=$2 ;;
    out) out=$(realpath -ms "$2") ;;
    *) usage; give_up "unknown option $1" ;;
  esac
}

while [ $# -gt 0 ]; do
  case $1 in
    -h|--help) usage; exit 0 ;;
    --case)
      [ $# -ge 2 ] || give_up "--case needs a file"
      case_file=$(realpath -ms "$2")
      [ -r "$case_file" ] || give_up "missing case: $case_file"
      while read -r key value || [ -n "$key" ]; do
        [ -z "$key" ] || [[ $key == \#* ]] || set_option "$key" "$value"
      done < "$case_file"
      shift 2
      ;;
    --*)
      [ $# -ge 2 ] || give_up "$1 needs a value"
      set_option "${1#--}" "$2"
      shift 2
      ;;
    *) usage; give_up "unknown argument $1" ;;
  esac
done

# check the options
for size in $sizes; do
  [[ $size =~ ^[1-5]$ ]] || give_up "batch size $size is not 1 to 5"
done
for pattern in $patterns; do
  [[ $pattern =~ ^(fixed_same|fixed_staggered|random[0-9]*|random_phase|random_run[0-9]*|random_frame)$ ]] || give_up "unknown pattern $pattern"
done
case $lookups in
  hit)
    [[ $preload =~ ^[0-9]+$ ]] && [ "$preload" -ge 10 ] && [ "$preload" -le 1920 ] ||
      give_up "a preload of $preload labels is not 10 to 1920"
    lookup_args="+preload=$preload +hits=1"
    ;;
  miss) lookup_args="+preload=0 +hits=0" ;;
  *) give_up "lookups must be hit or miss, not $lookups" ;;
esac
[ -n "$sizes" ] && [ -n "$patterns" ] || give_up "no batch size or no pattern to run"
[[ $seeds =~ ^[1-9][0-9]*$ ]] || give_up "seeds must be a positive number"
[[ $first_seed =~ ^[0-9]+$ ]] || give_up "the first seed must be a number"
[[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || give_up "the limit must be a number of cycles"
[[ $batches =~ ^[1-9][0-9]*$ ]] && [ "$batches" -ge 6 ] || give_up "batches must be a number of at least 6"
[[ $threads =~ ^[1-9][0-9]*$ ]] || give_up "threads must be a positive number"
[[ $run_timeout =~ ^[1-9][0-9]*$ ]] || give_up "the timeout must be a number of seconds"

# check the tools
for tool in verilator python3 awk timeout; do
  command -v "$tool" >/dev/null || give_up "missing tool: $tool"
done
echo "throughput: $(verilator --version)"

# collect the sources
cd "$project" || give_up "cannot enter $project"
[ -r design.json ] || give_up "missing design.json"
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"]:
    print(name)
for macro in design["macros"]:
    print("rtl/macro_models/" + macro + ".sv")
') || give_up "cannot read the file and macro lists of design.json"
[ ${#sources[@]} -gt 0 ] || give_up "design.json lists no RTL"
bench=$source_dir/throughput_tb.sv
for file in "${sources[@]}" "$bench"; do
  [ -r "$file" ] || give_up "missing file: $file"
done
[ -z "$case_file" ] || echo "throughput: case $(basename "$case_file")"

# build the simulator
mkdir -p "$out" || give_up "cannot create $out"
rm -rf "$out/obj" "$out/runs"
mkdir -p "$out/runs"
echo "throughput: building with Verilator into $out/obj"
started=$SECONDS
timeout 1800 verilator --binary --timing -j "$threads" --timescale 1ns/1ps --top-module throughput_tb \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" -o throughput_sim \
  "${sources[@]}" "$bench" > "$out/verilator.log" 2>&1 ||
  { tail -20 "$out/verilator.log"; give_up "Verilator did not build, see $out/verilator.log"; }
simulator=$out/obj/throughput_sim
[ -x "$simulator" ] || give_up "Verilator wrote no simulator"
build_seconds=$((SECONDS - started))
echo "throughput: built in $build_seconds s"

# list the runs
runs=()
for size in $sizes; do
  for pattern in $patterns; do
    count=1
    [[ $pattern != random* ]] || count=$seeds
    for ((seed = first_seed; seed < first_seed + count; seed++)); do
      runs+=("$size $pattern $seed")
    done
  done
done

# Name the bench's pattern of a listed one, which drops its number (drift or issue percent)
bench_pattern() {
  if [[ $1 =~ ^random[0-9]+$ ]]; then
    echo random
  elif [[ $1 =~ ^random_run[0-9]+$ ]]; then
    echo random_run
  else
    echo "$1"
  fi
}

# Read one run's log. A run counts only with a clean end and exactly one figure of each kind for its
# own case.
read_log() {
  awk -v size="$1" -v pattern="$(bench_pattern "$2")" -v seed="$3" '
    /^FIGURE / {
      if (NF == 9 && ($2 == "cycles_per_command" || $2 == "cycles_per_install") && $3 ~ /^[0-9]+(\.[0-9]+)?$/ &&
          $4 == "batch" && $5 == size && $6 == "pattern" && $7 == pattern && $8 == "seed" && $9 == seed)
        figure[$2] = figure[$2] == "" ? $3 : "twice"
      else
        bad = bad == "" ? $0 : bad
    }
    /^throughput_tb: ERROR/ && error == "" { error = $0 }
    /^throughput_tb: done$/ { done = 1 }
    END {
      if (bad != "") print "unparsed line: " bad
      else if (error != "") print error
      else if (!done) print "no end of run"
      else if (figure["cycles_per_command"] !~ /^[0-9]/ || figure["cycles_per_install"] !~ /^[0-9]/)
        print "not exactly one figure of each kind"
      else print "ok", figure["cycles_per_command"], figure["cycles_per_install"]
    }' "$4"
}

# Run one case, read its log beside the others, and print its figure or the reason that it has none.
run_case() {
  local size=$1 pattern=$2 seed=$3
  local log=$out/runs/batch${size}_${pattern}_seed${seed}.log
  local status=0
  local drift=
  local reading
  [[ ! $pattern =~ ^random([0-9]+)$ ]] || drift=+shift_percent=${BASH_REMATCH[1]}
  [[ ! $pattern =~ ^random_run([0-9]+)$ ]] || drift=+issue_percent=${BASH_REMATCH[1]}
  # The drift and the extra plusargs go first, because the bench takes the first match of each.
  # shellcheck disable=SC2086
  timeout "$run_timeout" "$simulator" $drift $plusargs $lookup_args +batch="$size" +pattern="$(bench_pattern "$pattern")" \
    +seed="$seed" +batches="$batches" > "$log" 2>&1 || status=$?
  reading=$(read_log "$size" "$pattern" "$seed" "$log")
  echo "$reading" > "$log.reading"
  echo "$status" > "$log.status"
  if [ "$status" -eq 124 ]; then
    echo "throughput: batch $size $pattern seed $seed timed out after $run_timeout s"
  elif [[ $reading == ok* ]]; then
    read -r _ figure _ <<< "$reading"
    echo "throughput: batch $size $pattern seed $seed $figure cycles a command"
  else
    echo "throughput: batch $size $pattern seed $seed $reading"
  fi
}

# run the cases in parallel
echo "throughput: ${#runs[@]} runs, $threads at a time, limit $limit cycles a command, lookups $lookups ($lookup_args)"
trap 'jobs -pr | xargs -r kill 2>/dev/null' EXIT
started=$SECONDS
for run in "${runs[@]}"; do
  while [ "$(jobs -pr | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  # shellcheck disable=SC2086
  run_case $run &
done
wait
trap - EXIT
run_seconds=$((SECONDS - started))

# Collect the readings. A run without a status or a reading has none.
: > "$out/figures.txt"
problems=0
for run in "${runs[@]}"; do
  read -r size pattern seed <<< "$run"
  log=$out/runs/batch${size}_${pattern}_seed${seed}.log
  status=missing
  reading="no reading"
  [ -r "$log.status" ] && read -r status < "$log.status"
  [ -r "$log.reading" ] && read -r reading < "$log.reading"
  if [ "$status" = 124 ]; then
    echo "throughput: ERROR batch $size $pattern seed $seed timed out, see $log"
    problems=$((problems + 1))
  elif [ "$status" != 0 ] || [[ $reading != ok* ]]; then
    echo "throughput: ERROR batch $size $pattern seed $seed ended with status $status: $reading, see $log"
    problems=$((problems + 1))
  else
    echo "$size $pattern $seed ${reading#ok }" >> "$out/figures.txt"
  fi
done

# tabulate worst and best by batch size and pattern
awk -v limit="$limit" '
  {
    key = $1 " " $2
    if (!(key in runs)) { order[++keys] = key; worst[key] = -1; best[key] = 1e9 }
    runs[key]++
    if ($4 > worst[key]) { worst[key] = $4; worst_seed[key] = $3; worst_install[key] = $5 }
    if ($4 < best[key]) best[key] = $4
    if (!($1 in size_worst) || $4 > size_worst[$1]) { size_worst[$1] = $4; size_case[$1] = $2 " seed " $3 }
    if ($4 > limit + 0) over[$1]++
  }
  END {
    printf "%-6s %-16s %5s %9s %9s %11s %18s\n", "batch", "pattern", "runs", "worst", "best", "worst seed", "worst per install"
    for (i = 1; i <= keys; i++) {
      split(order[i], part, " ")
      printf "%-6s %-16s %5d %9.3f %9.3f %11s %18.3f\n", part[1], part[2], runs[order[i]], worst[order[i]],
             best[order[i]], worst_seed[order[i]], worst_install[order[i]]
    }
    for (size = 1; size <= 5; size++)
      if (size in size_worst)
        printf "batch %d worst %.3f cycles a command (%s), %s\n", size, size_worst[size], size_case[size],
               over[size] ? over[size] " runs over the limit" : "within the limit"
  }' "$out/figures.txt" > "$out/table.txt"
sed 's/^/throughput: /' "$out/table.txt"
awk -v limit="$limit" '$4 > limit + 0 {
  printf "throughput: FAIL batch %s %s seed %s, %s cycles a command over %s\n", $1, $2, $3, $4, limit }' \
  "$out/figures.txt"
echo "throughput: build $build_seconds s, ${#runs[@]} runs in $run_seconds s"

# give the verdict
[ "$problems" -eq 0 ] || give_up "$problems of ${#runs[@]} runs gave no figure"
over=$(awk -v limit="$limit" '$4 > limit + 0' "$out/figures.txt" | wc -l)
if [ "$over" -ne 0 ]; then
  echo "throughput: FAIL $over of ${#runs[@]} runs over $limit cycles a command"
  exit 1
fi
echo "throughput: PASS ${#runs[@]} runs, every one at most $limit cycles a command"
