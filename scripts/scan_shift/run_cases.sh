#!/usr/bin/env bash
# runs the scan shift check on the stitched case and its faulty variants, and compares each verdict with the expected one
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/own/scan/cases}
failed=0

# the failing netlists are the stitched case with one fault each
variants=$build/netlists
python3 tests/cases/scan/variants.py tests/cases/scan/stitched.v "$variants" || exit 1

expect() {
  local name=$1 netlist=$2 verdict=$3 reason=$4
  local log="$build/$name.log"
  mkdir -p "$build"
  python3 scripts/scan_shift/scan_shift.py "$netlist" --build "$build/$name" > "$log" 2>&1
  local code=$?
  local line wanted=0
  line=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$log" | tail -1)
  [ "$verdict" = PASS ] || wanted=1
  if [[ "$line" == "SCAN SHIFT $verdict"* && "$line" == *"$reason"* && $code -eq $wanted ]]; then
    printf 'ok        %-16s %s\n' "$name" "$line"
  else
    printf 'WRONG     %-16s expected %s (%s), got exit %d: %s\n' "$name" "$verdict" "$reason" "$code" "$line"
    failed=$((failed + 1))
  fi
}

expect stitched        tests/cases/scan/stitched.v        PASS ""
expect broken_link     $variants/broken_link.v     FAIL "chain 5 broken after flop_5_0"
expect unequal_lengths $variants/unequal_lengths.v FAIL "chain lengths 2 to 4 differ by 100.0%"
expect stuck_clock     $variants/stuck_clock.v     FAIL "chain 4 does not return scan_in"
expect double_driver   $variants/double_driver.v   FAIL "more than one driver on 1 net (first scan_out[2])"
expect gated_ends      $variants/gated_ends.v      PASS ""
expect wrong_gate      $variants/wrong_gate.v      FAIL "chain 6 broken after flop_6_2"
expect missing         tests/cases/scan/missing.v         FAIL "no netlist"
if [ -f build/flow/1_synth.v ]; then
  expect unstitched    build/flow/1_synth.v               FAIL "the netlist has no scan flops"
fi

[ $failed -eq 0 ] && echo "scan cases pass" || echo "scan cases: $failed wrong"
[ $failed -eq 0 ]
