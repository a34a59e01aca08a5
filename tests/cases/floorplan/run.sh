#!/usr/bin/env bash
# runs the floorplan check on damaged copies of a database and expects each to fail on its item
set -uo pipefail
cd "$(dirname "$0")/../../.."

floorplan=${FLOORPLAN_DB:-build/flow/2_floorplan.odb}
database=${PLACED_DB:-build/flow/6_final.odb}
build=${BUILD:-build/own/floorplan}
mkdir -p "$build"
failed=0
for file in "$floorplan" "$database"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: no database $file"
    exit 1
  fi
done

expect() {
  local fault=$1 item=$2
  DAMAGE=$fault DAMAGE_IN=$database DAMAGE_OUT=$build/$fault.odb \
    openroad -no_init -no_splash -exit tests/cases/floorplan/damage.tcl > "$build/$fault.damage.log" 2>&1
  FLOORPLAN_DB=$floorplan PLACED_DB=$build/$fault.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$build/$fault.log" 2>&1
  local code=$?
  local line
  line=$(grep -E "^FAIL $item:" "$build/$fault.log")
  if [ $code -ne 0 ] && [ -n "$line" ]; then
    echo "ok        $fault  $line"
  else
    echo "WRONG     $fault  expected FAIL $item, exit $code"
    failed=$((failed + 1))
  fi
}

expect slvt slvt_share
expect chain scan_chains
expect layer routing_layers
expect plain scan_flops
expect track pins
if [ $failed -ne 0 ]; then
  echo "floorplan cases: $failed wrong"
  exit 1
fi
echo "floorplan cases pass"
