#!/usr/bin/env bash
# =============================================================================
# power_report.sh
# Power breakdown of a sign-off run's final layout
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/power_report.sh CONFIG [PART_CONFIG]
# CONFIG names a sign-off run under build/signoff (phlox_part_eco, phlox_top);
# a top also needs the partition's run, whose power each instance takes.
config=${1:?usage: power_report.sh CONFIG [PART_CONFIG]}
part=${2:-}
run=build/signoff/$config
out=build/power/$config
kit=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$out"

for file in "$run/layout/final.odb" "$run/parasitics/typ_1p20V_25C.spef" "$run/activity/activity.tcl" "$run/report.json"; do
  if [ ! -f "$file" ]; then
    echo "POWER ERROR $file missing"
    exit 1
  fi
done

# The sign-off run's own Liberty copies of its macros
libs="$kit $(ls "$run"/power/macro*.lib 2> /dev/null | tr '\n' ' ')"
macro_args=()
if [ -n "$part" ]; then
  part_mw=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
            "build/signoff/$part/report.json")
  macro_args=(--macro-mw "phlox_part=$part_mw")
fi

POWER_ODB=$run/layout/final.odb POWER_LIBS=$libs POWER_ACTIVITY=$run/activity/activity.tcl \
POWER_SPEF=$run/parasitics/typ_1p20V_25C.spef POWER_OUT=$out/instances.tsv \
  openroad -no_init -no_splash -exit -threads 4 scripts/power_groups.tcl > "$out/groups.log" 2>&1
grep -q '^POWER INSTANCES' "$out/groups.log" || { tail -n 20 "$out/groups.log"; exit 1; }

# The netlist that sign-off wrote from the same database
netlist=$run/layout/final.v
if [ ! -f "$netlist" ]; then
  echo "POWER ERROR $netlist missing"
  exit 1
fi

python3 scripts/power_units.py --table "$out/instances.tsv" --netlist "$netlist" \
  --activity "$run/activity/activity.tcl" --liberty $libs "${macro_args[@]}" | tee "$out/report.txt"
signoff_mw=$(python3 -c "import json,sys; print(round(json.load(open(sys.argv[1]))['figures']['power_mw'], 3))" "$run/report.json")
echo "sign-off power_mw $signoff_mw"
