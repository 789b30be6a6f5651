#!/bin/sh
set -u
run=${1:-build/signoff/ide_tx_bypass}
out=${2:-build/checks/bypass}
rm -rf "$out"
mkdir -p "$out"

for file in "$run/report.json" "$run/ir/VDD.log" "$run/ir/VDD.current.csv" "$run/layout/final.odb"; do
  [ -r "$file" ] || { echo "BYPASS FAIL: missing $file"; exit 2; }
done

# run, power and VDD's static drop as the sign-off measured them
python3 - "$run/report.json" <<'EOF' || { echo "BYPASS FAIL: no power figures in $run/report.json"; exit 2; }
import json
import sys

figures = json.load(open(sys.argv[1]))["figures"]
print(f"bypass activity: {figures['workload_ns']:.0f} ns, power {figures['power_mw']:.2f} mW "
      f"(macros {figures['macro_power_mw']:.2f} mW)")
EOF
drop=$(awk -F ': *' '/^Total power/ { power = $2 } /^Worstcase IR drop/ { worst = $2 } /^Percentage drop/ { pct = $2 }
  END { if (pct != "") printf "VDD: power %s, worst static drop %s, %s of the supply\n", power, worst, pct }' "$run/ir/VDD.log")
[ -n "$drop" ] || { echo "BYPASS FAIL: no drop in $run/ir/VDD.log"; exit 1; }
echo "$drop"

# current density of VDD's wires and vias
LAYOUT_DB=$run/layout/final.odb SHAPES=$out/ide_tx.tsv timeout 1200 openroad -no_init -exit flow/check/supply_shapes.tcl \
  > "$out/shapes.log" 2>&1 || { echo "BYPASS FAIL: no supply shapes, see $out/shapes.log"; exit 1; }
timeout 1200 python3 flow/check/current_density.py \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef" "$out/ide_tx.tsv" VDD "$run/ir/VDD.current.csv"
