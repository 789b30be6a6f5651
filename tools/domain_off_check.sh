#!/bin/sh
set -u
view=$1
out=$2
runs=${3:-build/signoff}
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in 64x64 256x64 512x64; do
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
done
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

case $view in
  final)
    design="$runs/ide_engine/layout/final.v $runs/ide_tx/layout/final.v"
    ;;
  rtl)
    design=$(python3 -c "import json; print(' '.join(json.load(open('designs/ide_tx.json'))['files']))")
    ;;
  *)
    echo "DOMAIN OFF FAIL: view is final or rtl"
    exit 2
    ;;
esac
for file in $design; do
  [ -r "$file" ] || { echo "DOMAIN OFF FAIL: missing $file"; exit 2; }
done

timeout 1200 poppy sim --threads 2 --build-threads 2 --top domain_off_tb --timescale 1ns/1ps -nospecify -D FUNCTIONAL \
  $models $design tb/ide_ref_pkg.sv tb/domain_off_tb.sv > "$out/$view.log" 2>&1
status=$?
grep "^domain off\|DOMAIN OFF" "$out/$view.log"
if [ $status -ne 0 ] || ! grep -q "^DOMAIN OFF PASS" "$out/$view.log"; then
  echo "DOMAIN OFF FAIL: $view (exit $status, log $out/$view.log)"
  exit 1
fi
echo "DOMAIN OFF PASS: $view"
