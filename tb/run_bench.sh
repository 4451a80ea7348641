#!/usr/bin/env bash
# =============================================================================
# run_bench.sh
# Build the testbenches and run every run
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# Options: --rtl DIR runs on a copy of the RTL, --only TEXT runs only the
# runs whose plusargs contain TEXT, --lags N runs at LAGS = N
RTL_DIR=rtl
ONLY=
LAGS_VALUE=
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl)  RTL_DIR=${2%/}; shift 2 ;;
    --only) ONLY=$2; shift 2 ;;
    --lags) LAGS_VALUE=$2; shift 2 ;;
    *)      echo "usage: $0 [--rtl DIR] [--only TEXT] [--lags N]"; exit 2 ;;
  esac
done
[[ -f $RTL_DIR/phlox_pkg.sv ]] || { echo "no $RTL_DIR/phlox_pkg.sv"; exit 1; }

ROOT=$PWD
BUILD=build/tb
[[ $RTL_DIR == rtl ]] || BUILD=build/tb_$(basename "$RTL_DIR")

# The runs start in RUN_DIR and read tests/cases under it
RUN_DIR=.

# Another LAGS builds on a copy of the RTL whose package sets it, and runs
# against cases that the generator writes with the model at that LAGS
if [[ -n $LAGS_VALUE ]]; then
  [[ $LAGS_VALUE =~ ^[0-9]+$ ]] || { echo "--lags needs a number"; exit 2; }
  BUILD=${BUILD}_lags$LAGS_VALUE
  rm -rf "$BUILD/rtl" "$BUILD/run"
  mkdir -p "$BUILD/run"
  cp -r "$RTL_DIR" "$BUILD/rtl"
  sed -i -E "s/^(  localparam int LAGS *= *)[0-9]+;/\1$LAGS_VALUE;/" "$BUILD/rtl/phlox_pkg.sv"
  grep -Eq "^  localparam int LAGS *= *$LAGS_VALUE;" "$BUILD/rtl/phlox_pkg.sv" ||
    { echo "LAGS is not set in $BUILD/rtl/phlox_pkg.sv"; exit 1; }
  python3 tests/gen_cases.py --package "$BUILD/rtl/phlox_pkg.sv" --out "$BUILD/run/tests/cases" \
    > "$BUILD/cases.log" 2>&1 || { tail -20 "$BUILD/cases.log"; echo "case generation failed"; exit 1; }
  grep -q "^LAGS $LAGS_VALUE$" "$BUILD/cases.log" || { echo "the cases were not written at LAGS $LAGS_VALUE"; exit 1; }
  echo "LAGS $LAGS_VALUE: RTL $RTL_DIR copied to $BUILD/rtl, cases written to $BUILD/run/tests/cases"
  RTL_DIR=$BUILD/rtl
  RUN_DIR=$BUILD/run
fi
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RUNS=(
  "+test=workload"
  "+test=latency"
  "+test=shifts"
  "+test=backpressure +seed=2"
  "+test=malformed"
  "+test=ring +seed=3"
  "+test=saturation"
  "+test=resets +reset=core +seed=4"
  "+test=resets +reset=ring +seed=5"
  "+test=resets +reset=both +seed=6 +verilator+rand+reset+2 +verilator+seed+6"
  "+test=resets +reset=sweep +seed=7"
  "+test=resets +reset=estimate +seed=8"
)
PART_RUNS=(
  "+seed=1"
)

# Build
mkdir -p "$BUILD"
RTL=("$RTL_DIR/phlox_pkg.sv" $(ls "$RTL_DIR"/*.sv | grep -v "/phlox_pkg.sv$"))
BENCH=(tb/phlox_tb.sv $(ls tb/*.sv | grep -v '^tb/phlox_tb.sv$'))

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
  --x-assign unique --x-initial unique -DFUNCTIONAL --top-module phlox_tb -Mdir "$BUILD/obj" \
  "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/cells/sg13g2_slgcp_1.sv "${RTL[@]}" "${BENCH[@]}" \
  > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; echo "build failed"; exit 1; }

# Partition reset bench, the partition's extra bench in sign-off
PART_RTL=()
for module in phlox_pkg sync_bit reset_sync clock_gate sram_sp skid_stage ring_node bin_ingest \
              dwell_store lag_correlator record_out part_regs phlox_part; do
  PART_RTL+=("$RTL_DIR/$module.sv")
done

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
  --x-assign unique --x-initial unique -DFUNCTIONAL --top-module part_reset_tb -Mdir "$BUILD/part_obj" \
  "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/cells/sg13g2_slgcp_1.sv "${PART_RTL[@]}" tb/part/part_reset_tb.sv \
  > "$BUILD/part_build.log" 2>&1 || { tail -40 "$BUILD/part_build.log"; echo "build failed"; exit 1; }

# Runs
failed=0
count=0
start=$(date +%s.%N)
for run in "${RUNS[@]}" "${PART_RUNS[@]/#/part }"; do
  [[ -z $ONLY || $run == *"$ONLY"* ]] || continue
  count=$((count + 1))
  binary=$ROOT/$BUILD/obj/Vphlox_tb
  if [[ $run == "part "* ]]; then
    binary=$ROOT/$BUILD/part_obj/Vpart_reset_tb
    run=${run#part }
  fi
  name=$(echo "${run#+}" | sed 's/ +verilator.*//; s/ +/,/g')
  [[ $binary == */Vphlox_tb ]] || name=part_reset,$name
  log="$BUILD/${name//[=,]/_}.log"
  run_start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  (cd "$RUN_DIR" && exec timeout 120 "$binary" $run +period_ns=8.68) > "$log" 2>&1
  code=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ $code -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-40s %s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf "%d runs, %d failed, %.1f s\n" "$count" "$failed" "$total"
[[ $count -gt 0 && $failed -eq 0 ]]
