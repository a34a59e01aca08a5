#!/bin/sh
# chest unit test; extra arguments go to the vector generator (for example --corrupt)
# SIM=icarus runs the same bench four-state under Icarus instead of Verilator
# BUILD names the output folder (build/dsp/chest by default)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/dsp/chest}
mkdir -p "$build"
cd "$root"
python3 tests/unit/chest/vectors.py "$build" "$@"
read pilots entries normalizations < "$build/counts.txt"
files="tb/cells/ICGx2_ASAP7_75t_L.sv rtl/pucch_icg.sv rtl/pucch_chest_products.sv rtl/pucch_chest_normalize.sv
  rtl/pucch_chest.sv tests/unit/chest/chest_tb.sv"
if [ "${SIM:-verilator}" = icarus ]; then
  iverilog -g2012 -s chest_tb -o "$build/chest_tb.vvp" $files > "$build/icarus.log" 2>&1 || { cat "$build/icarus.log"; exit 1; }
  vvp -n "$build/chest_tb.vvp" +pilots=$pilots +entries=$entries +normalizations=$normalizations +vectors="$build" | tee "$build/run.log"
else
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module chest_tb \
    -Mdir "$build/obj" -o chest_tb $files > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
  "$build/obj/chest_tb" +pilots=$pilots +entries=$entries +normalizations=$normalizations +vectors="$build" | tee "$build/run.log"
fi
grep -q "^UNIT PASS" "$build/run.log"
