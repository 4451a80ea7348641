#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Landing checks of both levels
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -rf build/ci/status
mkdir -p build/ci/status
begin=$SECONDS

# Each step writes its log and a status file, and prints its verdict line
# when it ends. A failed step's line and log tail go out in one write, so
# that lanes running side by side cannot split them.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local verdict=FAIL
  if "$@" > "$log" 2>&1; then
    verdict=PASS
  fi
  local seconds=$((SECONDS - start))
  echo "$verdict $seconds $((start - begin))" > "build/ci/status/$name"
  local line
  line=$(printf "%-4s  %-26s %5d s   started at %4d s" "$verdict" "$name" "$seconds" $((start - begin)))
  if [ $verdict = FAIL ]; then
    line+=$'\n'$(tail -n 25 "$log" | sed 's/^/      /')
  fi
  printf '%s\n' "$line"
}

# The ECO's configurations list nothing in signoff/pending, so any open or
# failed item on their verdict line fails the step, and OPEN does not pass
eco_checks() {
  local output status
  output=$(signoff run "$@" 2>&1)
  status=$?
  echo "$output"
  [ $status -eq 0 ] || return 1
  echo "$output" | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL) .*[0-9]+ passed' || return 1
  ! echo "$output" | tail -n 1 | grep -Eq 'open:|fail'
}

# Coverage of both levels, side by side. The frozen configurations cannot
# measure it while their estimate run fails (signoff/pending); the ECO's
# configurations, named by the argument _eco, measure it on the patched copy
# and are held to eco_checks.
coverage_both() {
  local suffix=${1:-}
  local run="signoff run"
  if [ -n "$suffix" ]; then
    run=eco_checks
  fi
  $run "signoff/phlox_part$suffix.toml" -j 2 --only coverage --out "build/signoff/ci_part${suffix}_coverage" &
  local part=$!
  $run "signoff/phlox_top$suffix.toml" -j 2 --only coverage --out "build/signoff/ci_top${suffix}_coverage"
  local top=$?
  wait $part
  local status=$?
  [ $top -eq 0 ] && [ $status -eq 0 ]
}

# The ECO's steps wait for its patched copy of the RTL
wait_eco_rtl() {
  while [ ! -f build/ci/status/eco-rtl ]; do
    sleep 5
  done
  grep -q '^PASS' build/ci/status/eco-rtl
}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

# Four lanes share the fifteen cores: four for placement, five each for the
# ECO's two function runs, and the frozen configurations' function and
# coverage runs, which stop at the estimate run's listed failure and so run
# no mutants, in the rest. OpenROAD is held at four threads by
# flow/common.mk and signoff by -j, so that no lane goes over its share.
# Note that a signoff run starts both of its Verilator builds at four threads
# each, which takes it over its -j for the first minute or two; each of those
# builds spends most of its time compiling one file on one core.

# Placement and the checks on it
placement_lane() {
  step part-place-gate    make --no-print-directory ci-place-part
  step part-place         make --no-print-directory place-part
  step top-place          make --no-print-directory place-top PART_VIEW_STAGE=3_3_detail_place
  step floorplan-check    make --no-print-directory check-floorplan
  step scan-shift         scripts/scan_shift.sh --placed &
  step top-early          signoff run signoff/phlox_top.toml -j 2 --early build/phlox_top/3_3_detail_place.odb \
                            --out build/signoff/ci_top_early
  step lint-lags          scripts/lint_lags.sh
  step reset-sim          scripts/reset_sim.sh
  step antenna-selftest   python3 scripts/antenna_strict.py --selftest --threads 2 --work build/ci/antenna_strict
  wait
}

# The ECO's patched copy of the RTL, then the partition's bench and mutants
# on it, then the coverage of both levels on it
partition_eco_lane() {
  step eco-rtl            make --no-print-directory eco-rtl
  step part-eco-function  eco_checks signoff/phlox_part_eco.toml -j 5 --only lock,design,bench,mutants \
                            --out build/signoff/ci_part_eco_function
  step eco-coverage       coverage_both _eco
}

# The top's bench and mutants on the patched copy; then the partition's early
# sign-off, which reads the gate's database; then the unit checks, and the
# bench's runs at LAGS = 1 on the patched copy, whose estimator there has no
# adjacent lag (a build that the sign-off bench, which overrides no
# parameter, cannot make)
top_eco_lane() {
  local placement=$1
  if wait_eco_rtl; then
    step top-eco-function eco_checks signoff/phlox_top_eco.toml -j 5 --only lock,design,bench,mutants \
                            --out build/signoff/ci_top_eco_function
  fi
  while [ ! -f build/ci/status/part-place-gate ] && kill -0 "$placement" 2> /dev/null; do
    sleep 5
  done
  step part-early         signoff run signoff/phlox_part.toml -j 2 --early build/phlox_part/3_1_global_place.odb \
                            --out build/signoff/ci_part_early
  step bin-latency        python3 scripts/bin_latency.py
  step top-unit           tb/unit/top_run.sh
  if wait_eco_rtl; then
    step bench-lags1      tb/run_bench.sh --rtl build/phlox_top_eco/rtl --lags 1
  fi
}

# The frozen RTL's bench at both levels, then its coverage
frozen_lane() {
  step part-function      signoff run signoff/phlox_part.toml -j 2 --only lock,design,bench,mutants \
                            --out build/signoff/ci_part_function &
  step top-function       signoff run signoff/phlox_top.toml -j 2 --only lock,design,bench,mutants \
                            --out build/signoff/ci_top_function
  wait
  step coverage           coverage_both
}

placement_lane &
placement=$!
partition_eco_lane &
top_eco_lane "$placement" &
frozen_lane &
wait

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

# A step without a status file did not run, and fails
steps=(lint-lags part-function top-function coverage eco-rtl part-eco-function top-eco-function eco-coverage
       reset-sim bin-latency top-unit bench-lags1 antenna-selftest part-place-gate part-early part-place top-place scan-shift
       top-early floorplan-check)
passed=0
failed=0
failures=()
echo
for name in "${steps[@]}"; do
  verdict=MISSING
  if [ -f "build/ci/status/$name" ]; then
    read -r verdict seconds start < "build/ci/status/$name"
  fi
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  if [ "$verdict" = MISSING ]; then
    printf "%-4s  %-26s   did not run\n" FAIL "$name"
  else
    printf "%-4s  %-26s %5d s   started at %4d s\n" "$verdict" "$name" "$seconds" "$start"
  fi
done

echo
echo "wall time $((SECONDS - begin)) s"
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
