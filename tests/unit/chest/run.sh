#!/bin/sh
# chest unit test; extra arguments go to the vector generator (for example --corrupt)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/dsp/chest
mkdir -p "$build"
cd "$root"
python3 tests/unit/chest/vectors.py "$build" "$@"
read pilots entries < "$build/counts.txt"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module chest_tb \
  -Mdir "$build/obj" -o chest_tb \
  tb/cells/ICGx2_ASAP7_75t_L.sv rtl/pucch_icg.sv rtl/pucch_chest_products.sv rtl/pucch_chest_normalize.sv \
  rtl/pucch_chest.sv tests/unit/chest/chest_tb.sv > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
"$build/obj/chest_tb" +pilots=$pilots +entries=$entries | tee "$build/run.log"
grep -q "^UNIT PASS" "$build/run.log"
