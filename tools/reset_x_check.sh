#!/bin/sh
set -u
view=$1
out=$2
rtl=${3:-.}
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in 64x64 256x64 512x64; do
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
done
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

case $view in
  rtl)
    design=$(python3 -c "import json; print(' '.join('$rtl/' + name for name in json.load(open('designs/ide_tx.json'))['files']))")
    ;;
  netlist)
    design="build/synth/ide_engine/synth.v build/synth/ide_tx/synth.v"
    ;;
  *)
    echo "RESET X FAIL: view is rtl or netlist"
    exit 2
    ;;
esac
for file in $design; do
  [ -r "$file" ] || { echo "RESET X FAIL: missing $file"; exit 2; }
done

timeout 900 poppy sim --threads 2 --build-threads 2 --top reset_x_tb --timescale 1ns/1ps -nospecify -D FUNCTIONAL $models $design tb/reset_x_tb.sv \
  > "$out/$view.log" 2>&1
status=$?
grep "^reset x\|RESET X" "$out/$view.log"
if [ $status -ne 0 ] || ! grep -q "^RESET X PASS" "$out/$view.log"; then
  echo "RESET X FAIL: $view (exit $status, log $out/$view.log)"
  exit 1
fi
echo "RESET X PASS: $view"
