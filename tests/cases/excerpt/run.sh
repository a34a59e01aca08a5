#!/usr/bin/env bash
# Cases of scripts/signoff_excerpt.py: a small well-formed sign-off folder must pass, and each damaged copy must
# fail with the script's own message. The folders are written here into a temporary directory.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

good() {
  local dir=$1
  for mode in func shift; do
    for corner in SS TT FF; do
      mkdir -p "$dir/timing/$mode/$corner"
      for kind in setup hold; do
        cat > "$dir/timing/$mode/$corner/$kind.rpt" <<RPT
Startpoint: a_reg (rising edge-triggered flip-flop clocked by clk)
Endpoint: b_reg (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max
                                        0.0120   slack (MET)

Startpoint: c_reg (rising edge-triggered flip-flop clocked by clk)
Endpoint: d_reg (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max
                                       -0.0030   slack (VIOLATED)
RPT
      done
    done
  done
  mkdir -p "$dir/ir"
  printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu1,VDD,M1,1.0,2.0,0.695\nu2,VDD,M1,3.0,4.0,0.690\n' > "$dir/ir/VDD.voltage.csv"
  printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu1,VSS,M1,1.0,2.0,0.004\nu2,VSS,M1,3.0,4.0,0.002\n' > "$dir/ir/VSS.voltage.csv"
}

expect() {
  local name=$1 want=$2 dir=$3 pattern=$4
  out=$(python3 "$root/scripts/signoff_excerpt.py" "$dir" 2>&1); rc=$?
  if [ "$want" = pass ] && [ $rc -eq 0 ] && grep -q -- "$pattern" <<<"$out"; then
    echo "ok        $name  $(grep -m1 -- "$pattern" <<<"$out")"
  elif [ "$want" = fail ] && [ $rc -ne 0 ] && grep -q -- "$pattern" <<<"$out"; then
    echo "ok        $name  $(tail -1 <<<"$out")"
  else
    echo "MISMATCH  $name  (rc $rc, expected $want with '$pattern')"; echo "$out" | tail -3; status=1
  fi
}

good "$work/good"
expect good pass "$work/good" "-3.0  \[clk\] c_reg -> d_reg"
expect good_ir pass "$work/good" "VDD: 10.00 mV"

good "$work/missing_report"; rm "$work/missing_report/timing/shift/FF/hold.rpt"
expect missing_report fail "$work/missing_report" "hold.rpt: missing"

good "$work/no_slack"; sed -i 's/slack (MET)/slack/' "$work/no_slack/timing/func/TT/setup.rpt"
expect no_slack fail "$work/no_slack" "a path without start, end, group or slack"

good "$work/bad_voltage"; printf 'u3,VSS,M1,5.0,6.0,high\n' >> "$work/bad_voltage/ir/VSS.voltage.csv"
expect bad_voltage fail "$work/bad_voltage" "unparsed line"

good "$work/no_ir"; rm "$work/no_ir/ir/VDD.voltage.csv"
expect no_ir fail "$work/no_ir" "VDD.voltage.csv: missing"

[ $status -eq 0 ] && echo "excerpt cases pass" || echo "excerpt cases FAIL"
exit $status
