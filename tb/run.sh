#!/usr/bin/env bash
# Builds pucch_rx_tb with Verilator and runs every case of tests/cases, or the cases named as arguments.
set -euo pipefail
cd "$(dirname "$0")/.."
shopt -s nullglob

build=${BUILD:-build/tb}
period_ns=0.941
mkdir -p "$build"

# build
sources=(rtl/*.sv tb/models/*.sv tb/cells/*.sv)
verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module pucch_rx_tb -o pucch_rx_tb -DPUCCH_RX_RTL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
  --Mdir "$build/obj" "${sources[@]}" tb/pucch_rx_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
make -s -C "$build/obj" -f Vpucch_rx_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

# runs
if [ $# -gt 0 ]; then
  names=("$@")
else
  names=()
  for stimulus in tests/cases/*.stim; do
    names+=("$(basename "$stimulus" .stim)")
  done
fi
failed=0
total=0
for name in "${names[@]}"; do
  log="$build/$name.log"
  start=$(date +%s.%N)
  "$build/obj/pucch_rx_tb" +verilator+seed+1 "+test=$name" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  [ -n "$verdict" ] || verdict="no verdict"
  printf '%-10s %-12s %6.2f s\n' "$name" "$verdict" "$seconds"
  grep -E '^(FIGURE|MISMATCH|checked) ' "$log" | head -8 | sed 's/^/    /'
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
  fi
done
printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failed" "${#names[@]}"
[ "$failed" -eq 0 ]
