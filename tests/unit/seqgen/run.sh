#!/bin/sh
# seqgen unit test; extra arguments go to the vector generator (for example --corrupt)
# SIM=icarus runs the same bench four-state under Icarus instead of Verilator
# BUILD names the output folder (build/dsp/seqgen by default)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/dsp/seqgen}
mkdir -p "$build"
cd "$root"
python3 tests/unit/seqgen/vectors.py "$build/vectors.hex" "$@"
files="tb/cells/ICGx2_ASAP7_75t_L.sv rtl/pucch_icg.sv rtl/pucch_seqgen_x1.sv rtl/pucch_seqgen_horner.sv rtl/pucch_seqgen.sv
  tests/unit/seqgen/seqgen_tb.sv"
if [ "${SIM:-verilator}" = icarus ]; then
  iverilog -g2012 -s seqgen_tb -o "$build/seqgen_tb.vvp" $files > "$build/icarus.log" 2>&1 || { cat "$build/icarus.log"; exit 1; }
  vvp -n "$build/seqgen_tb.vvp" +vectors="$build" | tee "$build/run.log"
else
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module seqgen_tb \
    -Mdir "$build/obj" -o seqgen_tb $files > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
  "$build/obj/seqgen_tb" +vectors="$build" | tee "$build/run.log"
fi
grep -q "^UNIT PASS" "$build/run.log"
