#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/chol}
cd "$root"
mkdir -p "$build"

sources=(rtl/pucch_chol.sv rtl/pucch_chol_load.sv rtl/pucch_chol_schedule.sv rtl/pucch_chol_scale.sv
  rtl/pucch_chol_update.sv rtl/pucch_chol_rsqrt.sv rtl/pucch_chol_rsqrt_table.sv rtl/pucch_chol_booth.sv rtl/pucch_icg.sv
  tb/cells/ICGx2_ASAP7_75t_L.sv tests/unit/chol/pucch_chol_tb.sv)

python3 tests/unit/chol/generate_rsqrt_table.py --check
python3 tests/unit/chol/generate_schedule.py --check
python3 tests/unit/chol/generate_vectors.py "$build/vectors" --count 1400 --seed 1

verilator --binary --timing -j 4 --top-module pucch_chol_tb -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --Mdir "$build/obj" -o pucch_chol_tb "${sources[@]}" > "$build/verilator.log"
iverilog -g2012 -s pucch_chol_tb -o "$build/pucch_chol_tb.vvp" "${sources[@]}" 2> "$build/iverilog.log"

passed() {
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$1" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$1"
}

failed=0
for run in "mode=steady seed=1" "mode=burst seed=2" "mode=sparse seed=3" "mode=contention seed=4 count=600" \
  "mode=reset seed=5" "icarus mode=reset seed=6 count=300"; do
  name=${run// /_}
  arguments=()
  for item in $run; do
    [ "$item" = icarus ] || arguments+=("+$item")
  done
  if [ "${run%% *}" = icarus ]; then
    vvp -n "$build/pucch_chol_tb.vvp" "+vectors=$build/vectors" "${arguments[@]}" > "$build/$name.log" 2>&1 || true
  else
    "$build/obj/pucch_chol_tb" "+vectors=$build/vectors" "${arguments[@]}" > "$build/$name.log" 2>&1 || true
  fi
  grep -E "^FIGURE|^chol " "$build/$name.log" || true
  if passed "$build/$name.log"; then
    echo "PASS $run"
  else
    echo "FAIL $run (see $build/$name.log)"
    failed=1
  fi
done

# the bench must notice a single wrong bit
mkdir -p "$build/corrupt"
cp "$build/vectors/covariance.hex" "$build/vectors/estimate.hex" "$build/corrupt/"
awk 'NR == 6 { $0 = substr($0, 1, 63) (substr($0, 64, 1) == "0" ? "1" : "0") } { print }' \
  "$build/vectors/expected.hex" > "$build/corrupt/expected.hex"
"$build/obj/pucch_chol_tb" "+vectors=$build/corrupt" +mode=steady +count=40 > "$build/corrupt.log" 2>&1 || true
if passed "$build/corrupt.log"; then
  echo "FAIL the bench accepted a corrupted expected entry"
  failed=1
else
  echo "PASS corrupted expected entry is reported"
fi
exit $failed
