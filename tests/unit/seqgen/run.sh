#!/bin/sh
# seqgen unit test; extra arguments go to the vector generator (for example --corrupt)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/dsp/seqgen
mkdir -p "$build"
cd "$root"
python3 tests/unit/seqgen/vectors.py "$build/vectors.hex" "$@"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module seqgen_tb \
  -Mdir "$build/obj" -o seqgen_tb \
  tb/cells/ICGx2_ASAP7_75t_L.sv rtl/pucch_icg.sv rtl/pucch_seqgen_x1.sv rtl/pucch_seqgen_horner.sv rtl/pucch_seqgen.sv \
  tests/unit/seqgen/seqgen_tb.sv > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
"$build/obj/seqgen_tb" | tee "$build/run.log"
grep -q "^UNIT PASS" "$build/run.log"
