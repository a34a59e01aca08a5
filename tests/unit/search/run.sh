#!/bin/bash
# pucch_search unit test at one and two masks a cycle
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/search}
vectors=$build/vectors
mkdir -p "$build"

python3 "$root/tests/unit/search/generate.py" --out "$vectors" --seed "${SEED:-1}"
count=$(cat "$vectors/count.txt")

sources=(
  "$root/rtl/pucch_icg.sv"
  "$root/tb/cells/ICGx2_ASAP7_75t_L.sv"
  "$root/rtl/pucch_search_fht.sv"
  "$root/rtl/pucch_search_tree.sv"
  "$root/rtl/pucch_search.sv"
  "$root/tests/unit/search/pucch_search_tb.sv"
)

status=0
for lanes in 1 2; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module pucch_search_tb -GMASKS_PER_CYCLE=$lanes \
    --Mdir "$build/bench_$lanes" -o bench "${sources[@]}" > "$build/bench_$lanes.build.log" 2>&1 \
    || { echo "build failed at L=$lanes, see $build/bench_$lanes.build.log"; exit 1; }
  for mode in throughput stall reset; do
    log=$build/bench_${lanes}_$mode.log
    "$build/bench_$lanes/bench" +vectors="$vectors" +count="$count" +mode=$mode +seed="${SEED:-1}" +verilator+quiet > "$log" 2>&1 || true
    if grep -qx PASS "$log" && ! grep -q -e FAIL -e "%Error" "$log"; then
      echo "L=$lanes $mode: $(grep 'results checked' "$log")"
    else
      echo "L=$lanes $mode: FAIL, see $log"
      status=1
    fi
  done
done

# four-state run of the first records, which shows no unknown after reset
iverilog -g2012 -o "$build/bench_four_state" "${sources[@]}" > "$build/bench_four_state.build.log" 2>&1 \
  || { echo "build failed for the four-state run, see $build/bench_four_state.build.log"; exit 1; }
log=$build/bench_four_state.log
vvp -n "$build/bench_four_state" +vectors="$vectors" +count=12 +mode=reset > "$log" 2>&1 || true
if grep -qx PASS "$log" && ! grep -q -e FAIL -e ERROR "$log"; then
  echo "L=1 four-state reset: $(grep 'results checked' "$log")"
else
  echo "L=1 four-state reset: FAIL, see $log"
  status=1
fi

exit $status
