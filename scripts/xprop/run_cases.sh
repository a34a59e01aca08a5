#!/usr/bin/env bash
# runs the four-state reset check on the reset case and its faulty variants, and compares each verdict with the expected one
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/own/xprop/cases}
failed=0

# the failing netlists are the reset case with one fault each
netlists=$build/netlists
python3 tests/cases/xprop/variants.py tests/cases/xprop/reset.v "$netlists" || exit 1
cp tests/cases/xprop/reset.v "$netlists/reset.v"

expect() {
  local name=$1 verdict=$2 reason=$3
  local log="$build/$name.log"
  mkdir -p "$build"
  python3 scripts/xprop/xprop.py "$netlists/$name.v" --build "$build/$name" > "$log" 2>&1
  local code=$?
  local line wanted=0
  line=$(grep -E '^XPROP (PASS|FAIL)' "$log" | tail -1)
  [ "$verdict" = PASS ] || wanted=1
  if [[ "$line" == "XPROP $verdict"* && "$line" == *"$reason"* && $code -eq $wanted ]]; then
    printf 'ok        %-10s %s\n' "$name" "$line"
  else
    printf 'WRONG     %-10s expected %s (%s), got exit %d: %s\n' "$name" "$verdict" "$reason" "$code" "$line"
    failed=$((failed + 1))
  fi
}

expect reset     PASS ""
expect no_reset  FAIL "unknown samples of control outputs (m_axis_tvalid)"
expect open_port FAIL "s_axis_tready or m_axis_tvalid high or unknown while the reset was in effect"
expect missing   FAIL "no netlist"

[ $failed -eq 0 ] && echo "xprop cases pass" || echo "xprop cases: $failed wrong"
[ $failed -eq 0 ]
