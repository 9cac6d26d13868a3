#!/bin/bash
# Update engine throughput at full lookup load

set -uo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$source_dir/.." && pwd)
out=$project/build/throughput
sizes="1 2 3 4 5"
patterns="fixed_same fixed_staggered random_phase random1 random2 random3 random5 random10 random25 random_run90 random_run95 random_run97 random_run99 bound_random"
bound_wait=7
bound_sizes=
repeating=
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
  --sizes "1 2 3 4 5"     batch sizes, installs a batch (1 to 128)
  --patterns "LIST"       fixed_same, fixed_staggered, random_phase, randomN (a gap drawn from 1 to 8
                          in N% of the free slots, random alone for 1%), random_runN (a lookup in a
                          cycle at N%, never after 7 in a row, random_run alone for 97%), random_frame,
                          bound_random (every engine access waits 0 to the bound's wait, drawn at random),
                          or none for the bound alone
  --repeating FILE        repeating gap lists, one "name gaps starts shifts" a line, each run at every
                          phase of the update stream against it as the pattern repeat_NAME
  --bound-wait W|none     the bound: every engine access waits W cycles for its macro (default
                          $bound_wait), run at every size; no run's batch may last longer than it
  --bound-sizes "LIST"    more batch sizes for the bound alone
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
    repeating) repeating=$(realpath -ms "$2") ;;
    bound-wait) bound_wait=$2 ;;
    bound-sizes) bound_sizes=$2 ;;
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
for size in $sizes $bound_sizes; do
  [[ $size =~ ^[1-9][0-9]*$ ]] && [ "$size" -le 128 ] || give_up "batch size $size is not 1 to 128"
done
[ "$patterns" != none ] || patterns=
for pattern in $patterns; do
  [[ $pattern =~ ^(fixed_same|fixed_staggered|random[0-9]*|random_phase|random_run[0-9]*|random_frame|bound_random)$ ]] ||
    give_up "unknown pattern $pattern"
done
if [ "$bound_wait" = none ]; then
  [ -z "$bound_sizes" ] || give_up "--bound-sizes needs a bound"
  [[ " $patterns " != *" bound_random "* ]] || give_up "bound_random needs a bound"
else
  [[ $bound_wait =~ ^[0-9]+$ ]] && [ "$bound_wait" -le 16 ] || give_up "the bound's wait $bound_wait is not 0 to 16 or none"
fi

# Read the repeating patterns. A gap list repeats on every port, each port from its own place in the
# list (starts) and with its own first free slot (shifts), and every gap is 1 to 8 cycles.
declare -A repeat_args repeat_period
repeat_names=()
if [ -n "$repeating" ]; then
  [ -r "$repeating" ] || give_up "missing repeating patterns: $repeating"
  while read -r name gaps starts shifts extra || [ -n "$name" ]; do
    [ -z "$name" ] || [[ $name == \#* ]] || {
      [ -z "$extra" ] && [[ $name =~ ^[a-z0-9_]+$ ]] && [[ $gaps =~ ^[1-8](,[1-8])*$ ]] &&
        [[ $starts =~ ^[0-9]+,[0-9]+,[0-9]+,[0-9]+$ ]] && [[ $shifts =~ ^[0-7],[0-7],[0-7],[0-7]$ ]] ||
        give_up "unparsed line of $repeating: $name $gaps $starts $shifts $extra"
      [ -z "${repeat_args[$name]:-}" ] || give_up "repeating pattern $name is listed twice"
      length=$(tr ',' '\n' <<< "$gaps" | wc -l)
      for start in ${starts//,/ }; do
        [ "$start" -lt "$length" ] || give_up "repeating pattern $name starts a port at gap $start of $length"
      done
      repeat_args[$name]="+gaps=$gaps +gap_start=$starts +gap_shift=$shifts"
      repeat_period[$name]=$(( ${gaps//,/+} ))
      repeat_names+=("$name")
    }
  done < "$repeating"
  [ ${#repeat_names[@]} -gt 0 ] || give_up "no repeating pattern in $repeating"
fi
case $lookups in
  hit)
    [[ $preload =~ ^[0-9]+$ ]] && [ "$preload" -ge 10 ] && [ "$preload" -le 1920 ] ||
      give_up "a preload of $preload labels is not 10 to 1920"
    lookup_args="+preload=$preload +hits=1"
    ;;
  miss) lookup_args="+preload=0 +hits=0" ;;
  *) give_up "lookups must be hit or miss, not $lookups" ;;
esac
[ -n "$sizes" ] || give_up "no batch size to run"
[ -n "$patterns" ] || [ "$bound_wait" != none ] || give_up "no pattern and no bound to run"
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

# List the runs. A random pattern runs its seeds, a repeating pattern every phase of the stream against
# it (the seed is the phase), and the bound one run of seed 0 at each size.
runs=()
bound_list=
if [ "$bound_wait" != none ]; then
  bound_list=$(tr ' ' '\n' <<< "$sizes $bound_sizes" | sed '/^$/d' | sort -n -u | tr '\n' ' ')
  for size in $bound_list; do
    runs+=("$size bound 0")
  done
fi
for size in $sizes; do
  for pattern in $patterns "${repeat_names[@]/#/repeat_}"; do
    first=$first_seed
    count=1
    [[ $pattern != random* && $pattern != bound_random ]] || count=$seeds
    # the seeds of bound_random start at 1, because seed 0 is the bound itself
    [[ $pattern != bound_random ]] || [ "$first" -gt 0 ] || first=1
    if [[ $pattern == repeat_* ]]; then
      first=0
      count=${repeat_period[${pattern#repeat_}]}
    fi
    for ((seed = first; seed < first + count; seed++)); do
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
  elif [[ $1 == repeat_* ]]; then
    echo gaps
  elif [[ $1 == bound_random ]]; then
    echo bound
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
    /^throughput_tb: batches after the warm-up last / {
      if (NF == 10 && $7 ~ /^[0-9]+$/ && $8 == "to" && $9 ~ /^[0-9]+$/ && $10 == "cycles") longest = longest == "" ? $9 : "twice"
      else bad = bad == "" ? $0 : bad
    }
    /^throughput_tb: ERROR/ && error == "" { error = $0 }
    /^throughput_tb: done$/ { done = 1 }
    END {
      if (bad != "") print "unparsed line: " bad
      else if (error != "") print error
      else if (!done) print "no end of run"
      else if (figure["cycles_per_command"] !~ /^[0-9]/ || figure["cycles_per_install"] !~ /^[0-9]/ || longest !~ /^[0-9]/)
        print "not exactly one figure of each kind and one longest batch"
      else print "ok", figure["cycles_per_command"], figure["cycles_per_install"], longest
    }' "$4"
}

# Run one case, read its log beside the others, and print its figure or the reason that it has none.
run_case() {
  local size=$1 pattern=$2 seed=$3
  local log=$out/runs/batch${size}_${pattern}_seed${seed}.log
  local status=0
  local drift=
  local reading
  local run_batches=$batches
  [[ ! $pattern =~ ^random([0-9]+)$ ]] || drift=+shift_percent=${BASH_REMATCH[1]}
  [[ ! $pattern =~ ^random_run([0-9]+)$ ]] || drift=+issue_percent=${BASH_REMATCH[1]}
  [[ $pattern != repeat_* ]] || drift="${repeat_args[${pattern#repeat_}]} +stream_delay=$seed"
  if [[ $pattern == bound* ]]; then
    drift=+bound_wait=$bound_wait
    # The bound repeats exactly from batch to batch, so 8 batches measure it at every size.
    [ "$pattern" = bound_random ] || run_batches=8
  fi
  # The drift and the extra plusargs go first, because the bench takes the first match of each.
  # shellcheck disable=SC2086
  timeout "$run_timeout" "$simulator" $drift $plusargs $lookup_args +batch="$size" +pattern="$(bench_pattern "$pattern")" \
    +seed="$seed" +batches="$run_batches" > "$log" 2>&1 || status=$?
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

# The bound of each size is its bound run's longest batch, and its figure a command that batch over the
# batch's commands, the commit counted.
awk '$2 == "bound" { printf "%s %s %.3f\n", $1, $6, $6 / ($1 + 1) }' "$out/figures.txt" > "$out/bound.txt"
for size in $bound_list; do
  grep -q "^$size " "$out/bound.txt" || { echo "throughput: ERROR no bound for batch size $size"; problems=$((problems + 1)); }
done

# Tabulate by batch size and pattern. The worst of a size is that of the legal patterns; the bound and
# its random waits are no lookup pattern and stand apart.
awk -v limit="$limit" -v bounds="$out/bound.txt" '
  BEGIN { while ((getline line < bounds) > 0) { split(line, part, " "); bound[part[1]] = part[2]; bound_figure[part[1]] = part[3] } }
  {
    key = $1 " " $2
    if (!(key in runs)) { order[++keys] = key; worst[key] = -1; best[key] = 1e9; longest[key] = 0 }
    runs[key]++
    if ($4 > worst[key]) { worst[key] = $4; worst_seed[key] = $3; worst_install[key] = $5 }
    if ($4 < best[key]) best[key] = $4
    if ($6 > longest[key]) longest[key] = $6
    if ($2 != "bound" && $2 != "bound_random") {
      if (!($1 in size_worst) || $4 > size_worst[$1]) { size_worst[$1] = $4; size_case[$1] = $2 " seed " $3 }
      if (!($1 in size_longest) || $6 > size_longest[$1]) { size_longest[$1] = $6; longest_case[$1] = $2 " seed " $3 }
      if ($4 > limit + 0) over[$1]++
    }
  }
  END {
    printf "%-6s %-26s %5s %9s %9s %11s %18s %14s\n", "batch", "pattern", "runs", "worst", "best", "worst seed",
           "worst per install", "longest batch"
    for (i = 1; i <= keys; i++) {
      split(order[i], part, " ")
      printf "%-6s %-26s %5d %9.3f %9.3f %11s %18.3f %14d\n", part[1], part[2], runs[order[i]], worst[order[i]],
             best[order[i]], worst_seed[order[i]], worst_install[order[i]], longest[order[i]]
    }
    for (size = 1; size <= 128; size++) {
      if (size in size_worst)
        printf "batch %d worst %.3f cycles a command (%s), %s; longest batch %d cycles (%s)\n", size, size_worst[size],
               size_case[size], over[size] ? over[size] " runs over the limit" : "within the limit", size_longest[size],
               longest_case[size]
      if (size in bound)
        printf "batch %d bound %d cycles a batch, %.3f cycles a command, %s\n", size, bound[size], bound_figure[size],
               (bound_figure[size] > limit + 0) ? "over the limit" : "within the limit"
    }
  }' "$out/figures.txt" > "$out/table.txt"
sed 's/^/throughput: /' "$out/table.txt"

# No run may have a batch longer than the bound of its size, and neither a legal pattern nor the bound
# may pass the limit.
awk -v limit="$limit" -v bounds="$out/bound.txt" '
  BEGIN { while ((getline line < bounds) > 0) { split(line, part, " "); bound[part[1]] = part[2]; bound_figure[part[1]] = part[3] } }
  $2 == "bound" {
    if (bound_figure[$1] > limit + 0)
      printf "throughput: FAIL batch %s bound of %s cycles a batch, %s cycles a command over %s\n", $1, bound[$1],
             bound_figure[$1], limit
    next
  }
  ($1 in bound) && $6 > bound[$1] + 0 {
    printf "throughput: FAIL batch %s %s seed %s has a batch of %s cycles, longer than the bound of %s\n", $1, $2, $3,
           $6, bound[$1]
  }
  $2 != "bound_random" && $4 > limit + 0 {
    printf "throughput: FAIL batch %s %s seed %s, %s cycles a command over %s\n", $1, $2, $3, $4, limit
  }' "$out/figures.txt" > "$out/failures.txt"
cat "$out/failures.txt"
echo "throughput: build $build_seconds s, ${#runs[@]} runs in $run_seconds s"

# give the verdict
[ "$problems" -eq 0 ] || give_up "$problems problems in ${#runs[@]} runs: a run without a figure or a size without a bound"
failures=$(wc -l < "$out/failures.txt")
if [ "$failures" -ne 0 ]; then
  echo "throughput: FAIL $failures failures in ${#runs[@]} runs: over $limit cycles a command or longer than the bound"
  exit 1
fi
echo "throughput: PASS ${#runs[@]} runs, every one at most $limit cycles a command and within the bound"
