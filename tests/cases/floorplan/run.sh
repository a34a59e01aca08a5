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

# a case passes when the check exits with a failure and prints the FAIL line of its item
judge() {
  local code=$1 fault=$2 item=$3
  local line
  line=$(grep -E "^FAIL $item:" "$build/$fault.log")
  if [ $code -ne 0 ] && [ -n "$line" ]; then
    echo "ok        $fault  $line"
  else
    echo "WRONG     $fault  expected FAIL $item, exit $code"
    failed=$((failed + 1))
  fi
}

expect() {
  local fault=$1 item=$2
  DAMAGE=$fault DAMAGE_IN=$database DAMAGE_OUT=$build/$fault.odb \
    openroad -no_init -no_splash -exit tests/cases/floorplan/damage.tcl > "$build/$fault.damage.log" 2>&1
  FLOORPLAN_DB=$floorplan PLACED_DB=$build/$fault.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$build/$fault.log" 2>&1
  judge $? "$fault" "$item"
}

# a copy of the flow's settings with one setting off its target, judged on the databases as they are
expect_setting() {
  local fault=$1 setting=$2 value=$3 stitched=$4 item=$5
  sed -E "s/^($setting\s*\??=\s*).*/\1$value/" flow/config.mk > "$build/$fault.mk"
  if ! grep -Eq "^$setting\s*\??=\s*$value\s*$" "$build/$fault.mk"; then
    echo "WRONG     $fault  no $setting line to change in flow/config.mk"
    failed=$((failed + 1))
    return
  fi
  FLOW_SETTINGS=$build/$fault.mk FLOORPLAN_DB=$floorplan PLACED_DB=$database SCAN_STITCHED=$stitched \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$build/$fault.log" 2>&1
  judge $? "$fault" "$item"
}

# CASES=settings runs only the cases that need no damaged database, as CI does on its placed database
if [ "${CASES:-all}" != settings ]; then
  expect slvt slvt_share
  expect chain scan_chains
  expect layer routing_layers
  expect plain scan_flops
  expect track pins
fi
expect_setting chains_setting SCAN_CHAINS 7 1 settings_scan_chains
expect_setting chains_plan SCAN_CHAINS 7 0 scan_plan
if [ $failed -ne 0 ]; then
  echo "floorplan cases: $failed wrong"
  exit 1
fi
echo "floorplan cases pass"
