#!/usr/bin/env bash
# =============================================================================
# shift_models.sh
# Timing models against their netlists
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
script=$root/scripts/shift_models.tcl

fail() {
  echo "SHIFT_MODELS FAIL: $*"
  exit 1
}

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------

build=$root/build
work=""
mode=shift

while [ $# -gt 0 ]; do
  case $1 in
    --work) work=${2:?}; shift ;;
    --mode) mode=${2:?}; shift ;;
    -*)     fail "unknown option $1 (--work DIR, --mode func|shift, then the build root)" ;;
    *)      build=$1 ;;
  esac
  shift
done

[ -d "$build" ] || fail "no build root $build"
build=$(cd "$build" && pwd)
case $mode in
  func|shift) ;;
  *) fail "mode $mode is neither func nor shift" ;;
esac
work=${work:-$root/build/shift_models/$mode}
mkdir -p "$work"
work=$(cd "$work" && pwd)

for tool in openroad tclsh timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
echo "SHIFT_MODELS: $mode models, build root $build, work $work"
start=$SECONDS

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

levels=(phlox_part phlox_top)
corners=(slow typ fast)

# One thread each, four side by side
pids=()
names=()

wait_sessions() {
  local status=0
  for index in "${!pids[@]}"; do
    if ! wait "${pids[$index]}"; then
      grep '^SHIFT_MODELS FAIL' "$work/${names[$index]}.log" || tail -n 5 "$work/${names[$index]}.log"
      echo "SHIFT_MODELS: session ${names[$index]} failed, see $work/${names[$index]}.log"
      status=1
    fi
  done
  pids=()
  names=()
  return $status
}

failed=0
for level in "${levels[@]}"; do
  for corner in "${corners[@]}"; do
    for kind in netlist model; do
      name=${level}_${corner}_$kind
      rm -f "$work/$name.data"
      SHIFT_ACTION=$kind SHIFT_MODE=$mode SHIFT_LEVEL=$level SHIFT_CORNER=$corner SHIFT_BUILD=$build \
        SHIFT_WORK=$work SHIFT_DATA=$work/$name.data \
        timeout 1800 openroad -exit -no_init -threads 1 "$script" > "$work/$name.log" 2>&1 &
      pids+=($!)
      names+=("$name")
      if [ ${#pids[@]} -eq 4 ]; then
        wait_sessions || failed=1
      fi
    done
  done
done
wait_sessions || failed=1
[ $failed -eq 0 ] || fail "a session failed"

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

pairs=()
for level in "${levels[@]}"; do
  for corner in "${corners[@]}"; do
    pairs+=("$work/${level}_${corner}_netlist.data" "$work/${level}_${corner}_model.data")
  done
done

SHIFT_ACTION=table SHIFT_PAIRS="${pairs[*]}" tclsh "$script" > "$work/table.log" 2>&1
status=$?
grep '^SHIFT_MODELS' "$work/table.log" || tail -n 5 "$work/table.log"
case $status in
  0) echo "SHIFT_MODELS PASS: 12 sessions in $((SECONDS - start)) s" ;;
  2) echo "SHIFT_MODELS FAIL: a model departs from its netlist beyond the tolerance"; exit 1 ;;
  *) fail "no table, see $work/table.log" ;;
esac
