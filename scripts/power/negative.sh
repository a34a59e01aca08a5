#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/own/power}/negative
cases=tests/cases/power
mkdir -p "$out"
failed=0

expect() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$out/$name.log
  bash scripts/power/power.sh --out "$out/$name" --threads "${THREADS:-2}" "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^POWER (PASS|FAIL)' "$log" | tail -1)
  if [ $status -ne 0 ] && [[ "$verdict" =~ $pattern ]]; then
    echo "expected failure $name: $verdict"
  else
    echo "MISSED $name: exit $status, ${verdict:-no verdict}"
    failed=$((failed + 1))
  fi
}

# a netlist that does nothing fails the bench
expect bench 'the bench did not pass' --netlist $cases/tiny.v --no-spef

# an ungated divider burns the same power in both windows
expect ratio 'over the 15% limit' --netlist $cases/tiny.v --no-spef --activity $cases/ratio

# a dump of the cell pins alone leaves the ports without activity
expect coverage 'below 95%' --netlist $cases/tiny.v --no-spef --activity $cases/coverage

# a netlist whose cells carry none of the units' instance names, with a limit that lets the ratio pass
expect units 'no cells of unit' --netlist $cases/tiny.v --no-spef --activity $cases/ratio --limit 100

# a run without the workload window
expect window 'no window figure load_start_ns' --netlist $cases/tiny.v --no-spef --activity $cases/window

[ $failed -eq 0 ]
