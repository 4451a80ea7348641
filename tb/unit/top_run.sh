#!/bin/bash
# =============================================================================
# top_run.sh
# Lint and unit checks of the top-level RTL with its ECOs
# =============================================================================

set -u
cd "$(dirname "$0")/../.."

# Option: --out DIR writes the patched copy, builds and logs under DIR
OUT=build/top/unit
while [ $# -gt 0 ]; do
  case $1 in
    --out) OUT=${2:?--out needs a folder}; OUT=${OUT%/}; shift 2 ;;
    *)     echo "usage: $0 [--out DIR]"; exit 2 ;;
  esac
done

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
failures=0
mkdir -p "$OUT"

bench_passed() {
  grep -q "^BENCH PASS" "$1" && ! grep -q "BENCH FAIL\|%Error" "$1"
}

report() {
  if [ "$2" -eq 0 ]; then
    echo "PASS  $1"
  else
    echo "FAIL  $1"
    failures=$((failures + 1))
  fi
}

for tool in verilator yosys patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool not found"
    exit 1
  fi
done

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The checks run on rtl/ with the ECOs of eco/, applied as make eco-rtl does
RTL=$OUT/rtl
rm -rf "$OUT/copy" "$RTL"
mkdir -p "$OUT/copy"
cp -r rtl "$OUT/copy/"
patches=(eco/*.patch)
if [ ! -f "${patches[0]}" ]; then
  echo "FAIL  no patch in eco/"
  exit 1
fi
for patch in "${patches[@]}"; do
  if ! patch -s -p1 -d "$OUT/copy" < "$patch" > "$OUT/patch.log" 2>&1; then
    cat "$OUT/patch.log"
    echo "FAIL  $patch does not apply to a copy of rtl/"
    exit 1
  fi
done
mv "$OUT/copy/rtl" "$RTL"
rm -rf "$OUT/copy"
echo "PASS  patched copy $RTL: ${patches[*]}"

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

MODELS="-DFUNCTIONAL $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        tb/cells/sg13g2_slgcp_1.sv"
TOP_RTL="$RTL/phlox_pkg.sv $RTL/sram_sp.sv $RTL/clock_gate.sv $RTL/sync_bit.sv $RTL/reset_sync.sv
         $RTL/skid_stage.sv $RTL/bin_pipe.sv $RTL/result_arbiter.sv $RTL/ratio_estimator.sv
         $RTL/timing_loops.sv $RTL/correction_out.sv $RTL/top_regs.sv"

# The kit's models are not linted
printf '`verilator_config\nlint_off -file "%s/*"\n' "$SRAM" > "$OUT/kit_models.vlt"

# Package constants that only the partition and the ring node use are not reported here
for module in bin_pipe result_arbiter timing_loops correction_out top_regs; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$module" "$OUT/kit_models.vlt" \
    $TOP_RTL $MODELS > "$OUT/lint_$module.log" 2>&1
  report "lint $module" $?
done

for lags in 1 3 5; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -GLAGS=$lags --top-module ratio_estimator \
    $RTL/phlox_pkg.sv $RTL/ratio_estimator.sv > "$OUT/lint_ratio_estimator_$lags.log" 2>&1
  report "lint ratio_estimator LAGS=$lags" $?
done

# The whole design, with the partition and the ring node. The partition's
# warnings are waived one by one in tb/unit/top_lint.vlt.
ALL_RTL="$RTL/phlox_pkg.sv $(ls $RTL/*.sv | grep -v phlox_pkg.sv | tr '\n' ' ')"

if [ -f $RTL/phlox_part.sv ] && [ -f $RTL/ring_node.sv ]; then
  verilator --lint-only -Wall --top-module phlox_top "$OUT/kit_models.vlt" tb/unit/top_lint.vlt \
    $ALL_RTL $MODELS > "$OUT/lint_phlox_top.log" 2>&1
  report "lint phlox_top, whole design" $?
  ! grep -E "^%(Warning|Error)[^:]*: $RTL/(skid_stage|bin_pipe|result_arbiter|ratio_estimator|timing_loops|correction_out|top_regs|phlox_top)\.sv" \
    "$OUT/lint_phlox_top.log"
  report "lint phlox_top, top-level files" $?
  yosys -q -l "$OUT/elaborate_phlox_top.log" -p "
    read_liberty -lib $LIB/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -lib $LIB/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -lib $LIB/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -lib $LIB/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    read_slang $ALL_RTL
    hierarchy -check -top phlox_top" > /dev/null 2>&1
  report "yosys read_slang phlox_top" $?
  # Icarus builds the four-state reset simulation, so the RTL must elaborate there too
  if command -v iverilog > /dev/null; then
    iverilog -g2012 -DFUNCTIONAL -s phlox_top -o "$OUT/phlox_top.vvp" $ALL_RTL $MODELS > "$OUT/icarus_phlox_top.log" 2>&1
    report "iverilog phlox_top" $?
  else
    echo "FAIL  iverilog not found"
    failures=$((failures + 1))
  fi
else
  echo "FAIL  lint and elaboration of phlox_top cannot run: $RTL/phlox_part.sv or $RTL/ring_node.sv missing"
  failures=$((failures + 1))
fi

# -----------------------------------------------------------------------------
# Ratio estimator arithmetic
# -----------------------------------------------------------------------------

# The verdict is taken before the summary line is read, since the command
# substitution in that line would otherwise set the status that report gets
for lags in 1 3 5; do
  rm -f "$OUT/estimator_$lags.log"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GBENCH_LAGS=$lags \
    --top-module top_ratio_estimator_tb -Mdir "$OUT/estimator_$lags" \
    $RTL/phlox_pkg.sv $RTL/ratio_estimator.sv tb/unit/top_ratio_estimator_tb.sv > "$OUT/estimator_$lags.build.log" 2>&1 &&
  "$OUT/estimator_$lags/Vtop_ratio_estimator_tb" > "$OUT/estimator_$lags.log" 2>&1
  bench_passed "$OUT/estimator_$lags.log"
  status=$?
  report "ratio estimator LAGS=$lags: $(grep 'records checked' "$OUT/estimator_$lags.log")" $status
done

# -----------------------------------------------------------------------------
# Timing loops
# -----------------------------------------------------------------------------

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module top_timing_loops_tb \
  -Mdir "$OUT/loops" $MODELS $RTL/sram_sp.sv $RTL/clock_gate.sv $RTL/timing_loops.sv \
  tb/unit/top_timing_loops_tb.sv > "$OUT/loops.build.log" 2>&1
report "timing loops build" $?

# Memories and registers start random, so the sweep must clear them
for seed in 1 2 3; do
  "$OUT/loops/Vtop_timing_loops_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$OUT/loops_$seed.log" 2>&1
  bench_passed "$OUT/loops_$seed.log"
  status=$?
  report "timing loops seed $seed: $(grep 'updates' "$OUT/loops_$seed.log")" $status
done

echo "$failures failed"
[ "$failures" -eq 0 ]
