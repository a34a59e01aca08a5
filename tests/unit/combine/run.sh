#!/bin/sh
# combine unit test; extra arguments go to the vector generator (for example --corrupt)
# SIM=icarus runs the same bench four-state under Icarus instead of Verilator
# BUILD names the output folder (build/dsp/combine by default)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/dsp/combine}
mkdir -p "$build"
cd "$root"
python3 tests/unit/combine/vectors.py "$build" "$@"
read records data hops < "$build/counts.txt"
files="tb/cells/ICGx2_ASAP7_75t_L.sv rtl/pucch_icg.sv rtl/pucch_combine_products.sv rtl/pucch_combine.sv
  tests/unit/combine/combine_tb.sv"
if [ "${SIM:-verilator}" = icarus ]; then
  iverilog -g2012 -s combine_tb -o "$build/combine_tb.vvp" $files > "$build/icarus.log" 2>&1 || { cat "$build/icarus.log"; exit 1; }
  vvp -n "$build/combine_tb.vvp" +records=$records +hops=$hops +vectors="$build" | tee "$build/run.log"
else
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module combine_tb \
    -Mdir "$build/obj" -o combine_tb $files > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
  "$build/obj/combine_tb" +records=$records +hops=$hops +vectors="$build" | tee "$build/run.log"
fi
grep -q "^UNIT PASS" "$build/run.log"
