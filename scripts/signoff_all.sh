#!/usr/bin/env bash
# =============================================================================
# signoff_all.sh
# Sign-off of both levels and the own checks
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# The run's name goes into the generated flat timing table
if [ -z "${RUN:-}" ]; then
  echo "signoff_all.sh: name the run, as in make signoff RUN=R16" >&2
  exit 2
fi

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
  output=$(signoff run "signoff/$1.toml" 2>&1)
  status=$?
  echo "$output"
  [ $status -eq 0 ] && echo "$output" | tail -n 1 | grep -q "SIGNOFF PASS"
}

# The strict antenna check of the flat top GDS takes over half an hour on
# four threads, so it runs beside the sign-off runs and is collected last
antenna_log=build/signoff/logs/antenna-strict.run.log
python3 scripts/antenna_strict.py --gds build/phlox_top/6_final_flat.gds --top phlox_top \
  --work build/signoff/antenna_strict --threads 4 > "$antenna_log" 2>&1 &
antenna_pid=$!

# The partition first, since the top's levels check reads its report
step phlox_part     signoff_level phlox_part
step phlox_top      signoff_level phlox_top

# Own checks of what the command does not measure
step scan-shift     scripts/scan_shift.sh
step reset-sim      scripts/reset_sim.sh
step reset-final    scripts/reset_sim.sh --final
step bin-latency    python3 scripts/bin_latency.py
step flat-timing    scripts/flat_timing.sh --run "$RUN"
step floorplan      make --no-print-directory check-floorplan TOP_CHECK_STAGE=6_final \
                     PART_PLACED=build/phlox_part/6_final.odb TOP_CHECK_LEF=build/handoff/phlox_top/phlox_top.lef

# The step's time is the wait for it
antenna_result() {
  wait $antenna_pid
  local status=$?
  cat "$antenna_log"
  return $status
}
step antenna-strict antenna_result

echo
if [ ${#failures[@]} -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
echo "all steps passed"
