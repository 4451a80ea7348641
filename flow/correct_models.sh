#!/usr/bin/env bash
# =============================================================================
# correct_models.sh
# Timing models aligned with their netlist
# =============================================================================
set -uo pipefail

level=${1:?level}
views=${2:?views folder}
build=${3:?build root}
script=$(cd "$(dirname "$0")/.." && pwd)/scripts/shift_models.tcl
work=$views/correction
mkdir -p "$work"

# Netlist, raw model and correction of one mode and corner
correct() {
  local mode=$1 corner=$2
  local name=${level}_${mode}_$corner
  local settings="SHIFT_MODE=$mode SHIFT_LEVEL=$level SHIFT_CORNER=$corner SHIFT_BUILD=$build SHIFT_WORK=$work/$mode"
  mkdir -p "$work/$mode"
  env $settings SHIFT_ACTION=netlist SHIFT_DATA=$work/$name.netlist.data \
    openroad -exit -no_init -threads 1 "$script" > "$work/$name.netlist.log" 2>&1 || return 1
  env $settings SHIFT_ACTION=model SHIFT_DATA=$work/$name.model.data SHIFT_MODEL=$views/raw/$name.lib \
    openroad -exit -no_init -threads 1 "$script" > "$work/$name.model.log" 2>&1 || return 1
  SHIFT_ACTION=correct SHIFT_RAW=$views/raw/$name.lib SHIFT_OUTPUT=$views/$name.lib \
    SHIFT_NETLIST_DATA=$work/$name.netlist.data SHIFT_MODEL_DATA=$work/$name.model.data \
    tclsh "$script" > "$work/$name.correct.log" 2>&1
}

# Six single-thread jobs side by side
pids=()
names=()
for mode in func shift; do
  for corner in slow typ fast; do
    rm -f "$views/${level}_${mode}_$corner.lib"
    correct $mode $corner &
    pids+=($!)
    names+=(${level}_${mode}_$corner)
  done
done
status=0
for index in "${!pids[@]}"; do
  name=${names[$index]}
  if wait "${pids[$index]}"; then
    tail -n 1 "$work/$name.correct.log"
  else
    echo "correct_models: $name failed"
    cat "$work/$name".*.log 2>/dev/null | grep 'SHIFT_MODELS FAIL' || tail -n 5 "$work/$name".*.log
    status=1
  fi
done
exit $status
