# Power check common steps

# The drivers source this file after they set check and source_dir.

project=$(cd "$source_dir/../.." && pwd)
database=$project/build/cunner_ilm/results/asap7/cunner_ilm/base/6_final.odb
spef=
simulator=
case_file=
threads=4

# Exit 2 when the run cannot be made, so that a case can tell it from a failed check.
give_up() {
  echo "$check: FAIL could not run: $*"
  exit 2
}
trap 'give_up "the command on line $LINENO failed"' ERR

source "$source_dir/simulation.sh"

# Parse the command line, accepting only the options named in $1
parse_options() {
  local accepted=" $1 " name
  shift
  while [ $# -gt 0 ]; do
    case $1 in
      -h|--help) usage; exit 0 ;;
    esac
    name=${1#--}
    if [[ $1 != --* || $accepted != *" $name "* ]]; then
      usage
      give_up "unknown option $1"
    fi
    case $name in
      spef|reference) printf -v "$name" '%s' "${2:+$(realpath -ms "$2")}" ;;
      case) case_file=$(realpath -ms "$2") ;;
      window|seed|threads|macros) printf -v "$name" '%s' "$2" ;;
      *) printf -v "$name" '%s' "$(realpath -ms "$2")" ;;
    esac
    shift 2
  done
}

# Check the tools and the listed inputs
check_inputs() {
  local tool file inputs=("$@")
  for tool in openroad awk timeout; do
    command -v "$tool" >/dev/null || give_up "missing tool: $tool"
  done
  [ -z "$spef" ] || inputs+=("$spef")
  [ -z "$case_file" ] || inputs+=("$case_file")
  for file in "${inputs[@]}"; do
    [ -r "$file" ] || give_up "missing file: $file"
  done
}

# Clear the listed results of an earlier run
start_run() {
  started=$SECONDS
  mkdir -p "$out" && rm -f "$@" || give_up "could not clear $out"
  echo "$check: $database into $out"
}

# Read the traffic of window $1 from the simulation log $2
read_traffic() {
  local run=$1 log=$2 label=$3
  read -r cycles lookups answered transfers statuses rejects ready < <(awk -v run="$run" \
    '$1 == "RESULT" && $2 == run { print $4, $6, $8, $10, $12, $14, $16 }' "$log") || true
  [ -n "${ready:-}" ] || give_up "the $label simulation printed no RESULT line"
}

# Check the full-load traffic
# Every lookup is answered 8 cycles later and the bulk install draws no reject, so a window that
# breaks either rule, or carries no traffic, comes from a simulation that went wrong.
check_full_load() {
  [ "$answered" -gt 0 ] || give_up "the full-load window returned no lookup result"
  [ "$statuses" -gt 0 ] || give_up "the full-load window gave no update status"
  [ $((lookups - answered)) -le 40 ] && [ $((answered - lookups)) -le 40 ] ||
    give_up "the full-load window answered $answered of $lookups lookups"
  [ "$rejects" -eq 0 ] || give_up "the full-load stream drew $rejects rejects"
}

# Run an OpenROAD script with a time limit and show its progress
run_openroad() {
  local seconds=$1 script=$2 log=$3 task=$4
  timeout "$seconds" openroad -exit -no_init -threads "$threads" "$source_dir/$script" > "$log" 2>&1 ||
    { grep "^$check:\|ERROR" "$log" | tail -5 || true; give_up "OpenROAD did not $task, see $log"; }
  grep "^$check:\|^case:" "$log" | grep -v ' FAIL ' || true
}

# Check how much of the design the VCD annotated
# Pins without activity count as quiet, which would understate the window.
check_annotation() {
  local log=$1 label=$2 context=${3:-} annotated unannotated
  annotated=$(awk '$1 == "vcd" { print $2 }' "$log")
  unannotated=$(awk '$1 == "unannotated" { print $2 }' "$log")
  [[ ${annotated:-} =~ ^[0-9]+$ && ${unannotated:-} =~ ^[0-9]+$ ]] || give_up "no activity annotation report$context"
  [ "$annotated" -gt 0 ] || give_up "the $label VCD annotated no pin"
  if [ $((unannotated * 100)) -gt "$annotated" ]; then
    give_up "the $label VCD left $unannotated of $((annotated + unannotated)) pins unannotated"
  fi
  echo "$check: $label VCD annotated $annotated pins, $unannotated left out"
}

# Analyze both rails of a mode
# Figures of "liberty" charge each macro its platform Liberty power at the simulated activity.
analyze_rails() {
  local mode=$1 vcd=$2 figures=$3 liberty=0
  [ "$figures" != liberty ] || liberty=1
  echo "$check: power and IR drop with OpenROAD"
  POWER_CHECK=$check POWER_MODE=$mode POWER_PROJECT=$project POWER_DATABASE=$database POWER_SPEF=$spef \
    POWER_SDC=$project/constraints/$mode.sdc POWER_MACRO_LIBERTY=$liberty POWER_VCD=$vcd \
    POWER_MACRO_MW=$figures POWER_SOURCES=$sources POWER_CASE=$case_file POWER_OUT=$out \
    POWER_SUPPLY=$supply POWER_PAD_UM=$pad_um \
    run_openroad 1800 shift_ir.tcl "$out/$mode.ir.log" "finish the analysis"
}

# Take the charged power from the analysis log
read_charged_power() {
  local log=$1 mode=$2
  read -r cell_power macro_count macro_power parasitics < <(awk -v mode="$mode" \
    '$1 == "POWER" && $2 == mode { print $4, $6, $8, $10 }' "$log") || true
  [ -n "${parasitics:-}" ] || give_up "no power figures in $log"
  parasitics=${parasitics//_/ }
  [ "$macro_count" -gt 0 ] || give_up "the database holds no macro"
  read -r cells_mw macro_mw_total total_mw < <(awk -v cells="$cell_power" -v macros="$macro_count" -v each="$macro_power" \
    'BEGIN { printf "%.4f %.4f %.4f\n", 1e3 * cells, 1e3 * macros * each, 1e3 * (cells + macros * each) }')
}

# Take each rail's worst drop and load from the analysis log
read_rails() {
  local log=$1 net drop loaded
  for net in VDD VSS; do
    drop=$(awk -v net=$net '
      $1 == "IR_NET" && $2 == net { inside = 1; next }
      $1 == "IR_END" && $2 == net { inside = 0 }
      inside && /^Worstcase IR drop/ { print $(NF - 1); count++ }
      END { if (count != 1) print "missing" }' "$log" | tail -1)
    [[ $drop =~ ^[-0-9.eE+]+$ ]] || give_up "no worst-case drop reported for $net"
    declare -g "drop_$net=$drop"
    loaded=$(awk -v net=$net '
      $1 == "IR_NET" && $2 == net { inside = 1; next }
      $1 == "IR_END" && $2 == net { inside = 0 }
      inside && /^Total power/ { printf "%.4f\n", 1e3 * $(NF - 1) }' "$log")
    [[ $loaded =~ ^[0-9.]+$ ]] || give_up "no total power reported for $net"
    declare -g "loaded_$net=$loaded"
  done
}

# Judge each rail's drop at the scaled power
# Static drop on a resistive grid with current loads is linear in the load, so the drop at
# the scaled power is the drop analyzed at the simulated power times the scale.
judge_rails() {
  local verdict
  verdict=$(awk -v vdd="$drop_VDD" -v vss="$drop_VSS" -v supply=$supply -v scale=$scale -v limit=$limit 'BEGIN {
    vdd_pct = 100 * scale * vdd / supply
    vss_pct = 100 * scale * vss / supply
    printf "%s %s %.3f %.3f %.3f %.3f %.3f %.3f\n", (vdd_pct <= limit ? "PASS" : "FAIL"), (vss_pct <= limit ? "PASS" : "FAIL"),
      vdd_pct, vss_pct, 1e3 * vdd, 1e3 * vss, 1e3 * scale * vdd, 1e3 * scale * vss }')
  read -r vdd_result vss_result vdd_pct vss_pct vdd_mv vss_mv vdd_scaled vss_scaled <<< "$verdict"
}

# Print the verdict on both rails and exit with it
finish_rails() {
  local summary=$1 net result failed=()
  if [ "$vdd_result" = PASS ] && [ "$vss_result" = PASS ]; then
    echo "$check: PASS $summary"
    exit 0
  fi
  for net in VDD VSS; do
    result=${net,,}_result
    if [ "${!result}" = FAIL ]; then
      failed+=("$net")
    fi
  done
  echo "$check: FAIL ${failed[*]} above the $limit% limit: $summary"
  exit 1
}
