#!/usr/bin/env bash
# usage: scripts/check_clock_tree.sh [--tighten INSERTION SKEW] [--func-sdc SDC] [NETLIST [SLOW_SPEF FAST_SPEF]]
set -u -o pipefail

# --tighten lowers both limits, to see the check fail on a layout that meets them
if [[ ${1:-} == --tighten ]]; then
  export CHECK_TIGHTEN="$2 $3"
  shift 3
fi
# a speed grade's functional constraints
export CHECK_FUNC_SDC=${FLOW_SDC:-constraints/ical_top_func.sdc}
if [[ ${1:-} == --func-sdc ]]; then
  CHECK_FUNC_SDC=$2
  shift 2
fi

netlist=${1:-build/ical_top/final/ical_top.v}
declare -A spefs=([slow]=${2:-build/ical_top/handoff/ical_top_slow_1p08V_125C.spef}
                  [fast]=${3:-build/ical_top/handoff/ical_top_fast_1p32V_m40C.spef})
out=build/checks/clock_tree
mkdir -p "$out"

if [[ ! -f $netlist ]]; then
  echo "FAIL no netlist $netlist"
  exit 1
fi

# the sign-off run's parasitics, as the hand-off views hold them
status=0
pids=()
for corner in slow fast; do
  spef=${spefs[$corner]}
  if [[ ! -f $spef ]]; then
    echo "FAIL no parasitics for $corner"
    status=1
    continue
  fi
  echo "$corner: $spef"
  for mode in func shift; do
    CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_NETLIST=$netlist CHECK_SPEF=$spef CHECK_OUT=$out \
      timeout 900 sta -no_init -no_splash -exit scripts/clock_tree.tcl > "$out/${mode}_$corner.log" 2>&1 &
    pids+=("$!:$mode:$corner")
  done
done

for entry in "${pids[@]}"; do
  IFS=: read -r pid mode corner <<< "$entry"
  wait "$pid"
  rc=$?
  log=$out/${mode}_$corner.log
  grep -E '^(func|shift) |^FAIL ' "$log" | head -40
  # a parasitic node that the timer could not place leaves a net's network incomplete
  dropped=$(grep -c 'Warning 1652' "$log")
  if (( dropped > 0 )); then
    echo "FAIL $mode $corner: $dropped parasitic nodes not read, first: $(grep -m1 'Warning 1652' "$log")"
    rc=1
  fi
  if grep -q -E '^Error' "$log"; then
    echo "FAIL $mode $corner: $(grep -m1 -E '^Error' "$log")"
    rc=1
  fi
  if (( rc != 0 )) || ! grep -q "^PASS $mode $corner" "$log"; then
    echo "FAIL $mode $corner (exit $rc, log $log)"
    status=1
  fi
done

(( status == 0 )) && echo "clock tree: PASS" || echo "clock tree: FAIL"
exit $status
