#!/usr/bin/env bash
# Puts one-line faults into a copy of the RTL and checks that the bench run written for each fault fails on it.
# Each entry names the file, the line and the text there, its replacement, the run, the verdict that run must
# give and a text that its first mismatch must hold. The control entry changes nothing and must pass, so the
# harness is seen to tell a passing run from a failing one. The RTL of the checkout is never changed.
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD:-build/own/faults}
failed=0

expect() {
  local name=$1 file=$2 line=$3 old=$4 new=$5 run=$6 verdict=$7 reason=$8
  local copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy/tests/cases"
  cp -r rtl tb "$copy/"
  cp tests/cases/*.stim tests/cases/*.expect "$copy/tests/cases/"

  # the fault: the old text must stand on that line, and only that line may change
  if ! python3 - "$copy/$file" "$line" "$old" "$new" <<'PYTHON'
import sys
path, line, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if line < 1 or line > len(lines) or lines[line - 1].count(old) != 1:
    sys.exit(f"{path} line {line} does not hold '{old}' once")
lines[line - 1] = lines[line - 1].replace(old, new)
open(path, "w").write("\n".join(lines))
PYTHON
  then
    printf 'WRONG     %-16s the fault could not be placed\n' "$name"
    failed=$((failed + 1))
    return
  fi
  local changed
  changed=$(diff "$file" "$copy/$file" | grep -c '^>')
  local wanted_changes=1
  [ "$old" != "$new" ] || wanted_changes=0
  if [ "$changed" -ne "$wanted_changes" ]; then
    printf 'WRONG     %-16s %d lines changed, expected %d\n' "$name" "$changed" "$wanted_changes"
    failed=$((failed + 1))
    return
  fi

  BUILD="$(realpath -m "$copy")/tb" "$copy/tb/run.sh" "$run" > "$copy/run.log" 2>&1
  local code=$?
  local line_out first wanted=0
  line_out=$(grep -E "^$run +(BENCH (PASS|FAIL)|no verdict)" "$copy/run.log" | tail -1)
  first=$(grep -m1 -E '^MISMATCH ' "$copy/tb/$run.log" 2>/dev/null || true)
  [ "$verdict" = PASS ] || wanted=1
  if [[ "$line_out" == *"BENCH $verdict"* && $code -eq $wanted && ( -z "$reason" || "$first" == *"$reason"* ) \
        && ( -n "$reason" || -z "$first" ) ]]; then
    printf 'ok        %-16s %s %s\n' "$name" "$run" "BENCH $verdict${first:+: ${first#MISMATCH }}"
  else
    printf 'WRONG     %-16s expected %s (%s), got exit %d: %s %s\n' "$name" "$verdict" "$reason" "$code" \
      "$line_out" "$first"
    failed=$((failed + 1))
  fi
}

# control: the RTL as it stands
expect control      rtl/pucch_combine.sv 686 "|| soft_valid;" "|| soft_valid;" backlog PASS ""
# combine's clock gate no longer held open by a record that waits for the search
expect combine_busy rtl/pucch_combine.sv 686 "|| soft_valid;" "&& soft_valid;" backlog FAIL \
  "result 24 of segment 0: got 00000000000a0019"

[ $failed -eq 0 ] && echo "fault cases pass" || echo "fault cases: $failed wrong"
[ $failed -eq 0 ]
