#!/bin/bash
# Runs the control-path scenarios with the real clock gates and with gates that never close, and
# requires the egress of both to match cycle for cycle.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/ctrl}
rm -f "$build"/gated/*.log "$build"/open/*.log
status=0
BUILD=$build/gated "$root/tests/unit/ctrl/run.sh" || status=1
BUILD=$build/open GATES=open "$root/tests/unit/ctrl/run.sh" || status=1
for log in "$build"/gated/*.log; do
  name=$(basename "$log")
  case $name in
    verilator.log|icarus.log) continue ;;
  esac
  if ! diff -q <(grep -E '^(PKT|RESET)' "$log") <(grep -E '^(PKT|RESET)' "$build/open/$name") > /dev/null; then
    echo "FAIL gating $name: egress differs from the run with open gates"
    status=1
  else
    echo "PASS gating $name"
  fi
done
exit $status
