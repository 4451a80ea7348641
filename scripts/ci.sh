#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Landing checks of both levels
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf "PASS  %-26s %5d s\n" "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf "FAIL  %-26s %5d s\n" "$name" $((SECONDS - start))
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# Coverage of both levels, side by side
coverage_both() {
  signoff run signoff/phlox_part.toml --only coverage --out build/signoff/ci_part_coverage &
  local part=$!
  signoff run signoff/phlox_top.toml --only coverage --out build/signoff/ci_top_coverage
  local top=$?
  wait $part
  local status=$?
  [ $top -eq 0 ] && [ $status -eq 0 ]
}

# Sources, bench and mutants
step lint-lags          scripts/lint_lags.sh
step part-function      signoff run signoff/phlox_part.toml --only lock,design,bench,mutants --out build/signoff/ci_part_function
step top-function       signoff run signoff/phlox_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top_function
step coverage           coverage_both

# Own simulations
step reset-sim          scripts/reset_sim.sh
step bin-latency        python3 scripts/bin_latency.py
step antenna-selftest   python3 scripts/antenna_strict.py --selftest --threads 2 --work build/ci/antenna_strict

# Partition through global placement, with its gate and early sign-off
step part-place-gate    make --no-print-directory ci-place-part
step part-early         signoff run signoff/phlox_part.toml --early build/phlox_part/3_1_global_place.odb --out build/signoff/ci_part_early

# Both levels placed, then the top's early sign-off and the floorplan check
step part-place         make --no-print-directory place-part
step top-place          make --no-print-directory place-top PART_VIEW_STAGE=3_3_detail_place
step scan-shift         scripts/scan_shift.sh --placed
step top-early          signoff run signoff/phlox_top.toml --early build/phlox_top/3_3_detail_place.odb --out build/signoff/ci_top_early
step floorplan-check    make --no-print-directory check-floorplan

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
