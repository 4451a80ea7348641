#!/usr/bin/env bash
# =============================================================================
# signoff_all.sh
# Sign-off of both levels and the own checks
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# The run's name goes into the generated flat timing table. The partition's
# phase can run while the top is still being built, and the top's phase
# follows it; with no phase named, both run. RELEASE=1 adds the release bars
# of each level's ECO configuration.
if [ -z "${RUN:-}" ]; then
  echo "signoff_all.sh: name the run, as in make signoff RUN=R16" >&2
  exit 2
fi
phase=${1:-all}
case $phase in
  part|top|all) ;;
  *) echo "signoff_all.sh: phase is part, top or all" >&2; exit 2 ;;
esac
jobs=${SIGNOFF_JOBS:-7}

mkdir -p build/signoff/logs
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff/logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    printf "PASS  %-20s %6d s  %s\n" "$name" $((SECONDS - start)) "$(tail -n 1 "$log")"
  else
    failures+=("$name")
    printf "FAIL  %-20s %6d s  %s\n" "$name" $((SECONDS - start)) "$(tail -n 1 "$log")"
  fi
}

# OPEN also exits 0, so only a last line of SIGNOFF PASS counts
signoff_level() {
  local output status
  output=$(signoff run "signoff/$1.toml" -j "$jobs" 2>&1)
  status=$?
  echo "$output"
  [ $status -eq 0 ] && echo "$output" | tail -n 1 | grep -q "SIGNOFF PASS"
}

# The frozen RTL fails the bench run that the ECO of eco/ fixes, so its two
# configurations end OPEN on the rows of signoff/pending
signoff_frozen() {
  local output status
  output=$(signoff run "signoff/$1.toml" -j "$jobs" 2>&1)
  status=$?
  echo "$output"
  [ $status -eq 0 ] && echo "$output" | tail -n 1 | grep -Eq "SIGNOFF (PASS|OPEN)"
}

# Two sign-off runs side by side. The first one's verdict line waits in a
# file, since its step runs in a subshell.
step_pair() {
  local line=build/signoff/logs/$1.line
  step "$1" $2 "$1" > "$line" &
  local first=$!
  step "$3" $4 "$3"
  wait $first
  cat "$line"
  grep -q '^PASS' "$line" || failures+=("$1")
}

# The release bars, with nothing open
signoff_release() {
  local output status
  output=$(signoff run "signoff/$1.toml" --release -j "$jobs" --out "build/signoff/release_$1" 2>&1)
  status=$?
  echo "$output"
  [ $status -eq 0 ] && echo "$output" | tail -n 1 | grep -q "SIGNOFF PASS"
}

finish() {
  echo
  if [ ${#failures[@]} -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
  fi
  echo "all steps passed"
  exit 0
}

# Each partition run before the top that reads its report
if [ "$phase" != top ]; then
  step_pair phlox_part signoff_frozen phlox_part_eco signoff_level
  if [ "${RELEASE:-0}" = 1 ]; then
    step release-part signoff_release phlox_part_eco
  fi
fi
if [ "$phase" = part ]; then
  finish
fi

# The strict antenna check of the flat top GDS takes over half an hour on
# four threads, so it runs beside the sign-off runs and is collected last.
# It reads the released top, the one with the ECO.
antenna_log=build/signoff/logs/antenna-strict.run.log
python3 scripts/antenna_strict.py --gds build/phlox_top_eco/6_final_flat.gds --top phlox_top \
  --work build/signoff/antenna_strict --threads 4 > "$antenna_log" 2>&1 &
antenna_pid=$!

step_pair phlox_top signoff_frozen phlox_top_eco signoff_level

# The top's release bars run beside the own checks
if [ "${RELEASE:-0}" = 1 ]; then
  step release-top signoff_release phlox_top_eco > build/signoff/logs/release-top.line &
  release_pid=$!
fi

# Own checks of what the command does not measure, on the released top
eco_top=build/phlox_top_eco
step reference      scripts/check_reference.sh --build build/eco_tree --handoff build/handoff
step scan-shift     scripts/scan_shift.sh --top-netlist $eco_top/6_final.v
step reset-sim      scripts/reset_sim.sh --rtl $eco_top/rtl
step reset-final    scripts/reset_sim.sh --final --top-netlist $eco_top/6_final.v
step bin-latency    python3 scripts/bin_latency.py
step models-func    scripts/shift_models.sh --mode func build/eco_tree
step models-shift   scripts/shift_models.sh --mode shift build/eco_tree
step flat-timing    scripts/flat_timing.sh --top-dir build/signoff/phlox_top_eco --run "$RUN"
step floorplan      make --no-print-directory -f flow/phlox_top/Makefile eco_check \
                     PART_PLACED=build/phlox_part/6_final.odb TOP_CHECK_LEF=build/handoff/phlox_top/phlox_top.lef

# The step's time is the wait for it
antenna_result() {
  wait $antenna_pid
  local status=$?
  cat "$antenna_log"
  return $status
}
step antenna-strict antenna_result

if [ "${RELEASE:-0}" = 1 ]; then
  wait $release_pid
  cat build/signoff/logs/release-top.line
  grep -q '^PASS' build/signoff/logs/release-top.line || failures+=(release-top)
fi
finish
