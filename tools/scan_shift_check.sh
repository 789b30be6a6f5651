#!/bin/sh
set -u
out=$1
runs=${2:-build/signoff}
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in 64x64 256x64 512x64; do
  libraries="$libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib"
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
done
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
design="$runs/ide_engine/layout/final.v $runs/ide_tx/layout/final.v"
for file in $design; do
  [ -r "$file" ] || { echo "SCAN FAIL: missing $file"; exit 2; }
done

# chain lengths from the netlists
python3 flow/check/scan_chains.py $runs/ide_tx/layout/final.v $runs/ide_engine/layout/final.v 7 \
  "$out/chains.plusargs" $libraries || exit 1

# shift with test_mode high and pwr_good low
timeout 900 poppy sim --threads 2 --build-threads 2 --top scan_shift_tb --timescale 1ns/1ps -nospecify -D FUNCTIONAL \
  $models $design tb/scan_shift_tb.sv $(cat "$out/chains.plusargs") > "$out/shift.log" 2>&1
status=$?
grep "^scan chain\|SCAN" "$out/shift.log"
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$out/shift.log"; then
  echo "SCAN FAIL: shift (exit $status, log $out/shift.log)"
  exit 1
fi
echo "SCAN PASS: shift"
