#!/usr/bin/env bash
# =============================================================================
# flat_timing.sh
# Flat timing sessions of both corners and modes
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
script=$root/scripts/flat_timing.tcl

fail() {
  echo "FLAT_TIMING FAIL: $*"
  exit 1
}

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------

placed=0
part_dir=$root/build/signoff/phlox_part
top_dir=$root/build/signoff/phlox_top
budgets=$root/signoff/phlox_part.toml
instances="u_part0 u_part1 u_part2 u_part3"
table=$root/runs/flat_timing.rst
work=$root/build/flat
run=""

while [ $# -gt 0 ]; do
  case $1 in
    --placed)    placed=1 ;;
    --part-dir)  part_dir=${2:?}; shift ;;
    --top-dir)   top_dir=${2:?}; shift ;;
    --budgets)   budgets=${2:?}; shift ;;
    --instances) instances=${2:?}; shift ;;
    --table)     table=${2:?}; shift ;;
    --work)      work=${2:?}; shift ;;
    --run)       run=${2:?}; shift ;;
    *)           fail "unknown option $1 (--placed, --part-dir DIR, --top-dir DIR, --budgets FILE, --instances LIST, --table FILE, --work DIR, --run NAME)" ;;
  esac
  shift
done

for tool in sta openroad git; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$work"
start=$SECONDS

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Placed databases have no clock tree and no extraction yet
if [ $placed -eq 1 ]; then
  echo "FLAT_TIMING: no parasitics: ideal wires, estimate"
  for level in phlox_part phlox_top; do
    FLAT_ACTION=netlist FLAT_DATABASE=$root/build/$level/3_3_detail_place.odb \
      FLAT_NETLIST=$work/$level.placed.v \
      openroad -exit -no_init -threads 1 "$script" > "$work/$level.netlist.log" 2>&1 \
      || { tail -n 5 "$work/$level.netlist.log"; fail "no netlist from build/$level/3_3_detail_place.odb"; }
  done
  export PART_NETLIST=$work/phlox_part.placed.v
  export TOP_NETLIST=$work/phlox_top.placed.v
  export FLAT_PARASITICS=none
  export FLAT_CLOCKS=ideal
  export FLAT_SOURCE="build/phlox_part/3_3_detail_place.odb build/phlox_top/3_3_detail_place.odb"
else
  export PART_NETLIST=$part_dir/layout/final.v
  export TOP_NETLIST=$top_dir/layout/final.v
  export FLAT_PARASITICS=spef
  export FLAT_CLOCKS=propagated
  export FLAT_SOURCE=""
fi
export FLAT_BUDGETS=$budgets
export FLAT_INSTANCES=$instances

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# Sign-off names its SPEF files after the standard-cell corner
declare -A spef_names=([slow]=slow_1p08V_125C.spef [fast]=fast_1p32V_m40C.spef)

# One thread each, four side by side
sessions=(slow_func slow_shift fast_func fast_shift)
pids=()
for session in "${sessions[@]}"; do
  corner=${session%_*}
  mode=${session#*_}
  rm -f "$work/$session.data"
  FLAT_ACTION=session FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_DATA=$work/$session.data \
    PART_SPEF=$part_dir/parasitics/${spef_names[$corner]} TOP_SPEF=$top_dir/parasitics/${spef_names[$corner]} \
    sta -exit -threads 1 "$script" > "$work/$session.log" 2>&1 &
  pids+=($!)
done

failed=0
for index in "${!sessions[@]}"; do
  session=${sessions[$index]}
  wait "${pids[$index]}"
  status=$?
  grep -E '^FLAT_TIMING.*(WNS|annotated|unloaded|miss|FAIL)' "$work/$session.log" | sed "s/^FLAT_TIMING/FLAT_TIMING $session/"
  if [ $status -ne 0 ]; then
    grep -q '^FLAT_TIMING FAIL' "$work/$session.log" || tail -n 5 "$work/$session.log"
    failed=1
  fi
done
[ $failed -eq 0 ] || fail "a session failed, see $work/*.log"

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

commit=$(git -C "$root" rev-parse --short HEAD) || fail "no git commit"
if [ -n "$(git -C "$root" status --porcelain -- scripts/flat_timing.tcl scripts/flat_timing.sh flow/sdc "$budgets")" ]; then
  commit="$commit with local changes to the script, SDCs or budgets"
fi

data_files=()
for session in "${sessions[@]}"; do
  data_files+=("$work/$session.data")
done

FLAT_ACTION=table FLAT_RUN=$run FLAT_TABLE=$table FLAT_COMMIT=$commit FLAT_DATA_FILES="${data_files[*]}" \
  sta -exit -threads 1 "$script" > "$work/table.log" 2>&1 \
  || { grep '^FLAT_TIMING' "$work/table.log" || tail -n 5 "$work/table.log"; fail "no table"; }
grep '^FLAT_TIMING' "$work/table.log"

misses=$(cat "${data_files[@]}" | awk '$1 == "complete" {sum += $2} END {print sum + 0}')
echo "FLAT_TIMING DONE: 4 sessions in $((SECONDS - start)) s, $misses port group misses"
