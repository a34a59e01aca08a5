#!/bin/sh
# Builds the control-path bench and runs its scenarios against the model.
# STUBS=dir replaces every unit that has a module file in dir. With combine and search replaced, results
# carry a fold of the bank contents instead of LLRs, and the check expects that.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/ctrl}
mkdir -p "$build"
cd "$root"

# GATES=open replaces the clock gate by one that never gates, for a cycle-exact comparison
gate=tb/cells/ICGx2_ASAP7_75t_L.sv
if [ "${GATES:-}" = open ]; then
  gate=tests/unit/ctrl/icg_open.sv
fi
files="$gate tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv"
mode=${CHECK:-}
for unit in pucch_seqgen pucch_chest pucch_chol pucch_combine pucch_search; do
  if [ -n "$STUBS" ] && [ -f "$STUBS/$unit.sv" ]; then
    files="$files $STUBS/$unit.sv"
    case $unit in
      pucch_combine|pucch_search) mode="--stubs" ;;
    esac
  else
    files="$files $(ls rtl/${unit}_*.sv 2>/dev/null | tr '\n' ' ') rtl/$unit.sv"
  fi
done
files="$files $(grep -v '^#' tests/unit/ctrl/ctrl_files.txt | tr '\n' ' ') tests/unit/ctrl/ctrl_tb.sv"

# SIM=icarus runs four-state, which also checks that no port is unknown after reset
if [ "${SIM:-verilator}" = icarus ]; then
  mkdir -p "$build/obj"
  iverilog -g2012 -s ctrl_tb -o "$build/obj/ctrl_tb.vvp" $files > "$build/icarus.log" 2>&1 || { tail -30 "$build/icarus.log"; exit 1; }
  simulate="vvp -n $build/obj/ctrl_tb.vvp"
else
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ctrl_tb \
    --Mdir "$build/obj" -o ctrl_tb $files > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }
  simulate="$build/obj/ctrl_tb"
fi

status=0
runs=${RUNS:-"smoke 1 20 70;smoke 2 0 100;smoke 3 50 30;stream 1 0 100;mixed 1 0 100"}
old_ifs=$IFS
IFS=';'
set -- $runs
IFS=$old_ifs
for run in "$@"; do
  set -- $run
  name="$1-$2"
  python3 tests/unit/ctrl/ctrl_vectors.py generate --scenario "$1" --seed "$2" --out "$build/$name.hex"
  $simulate +stimulus="$build/$name.hex" +gap="$3" +ready="$4" +verilator+seed+"$2" > "$build/$name.log" 2>&1 || true
  if python3 tests/unit/ctrl/ctrl_vectors.py check $mode --scenario "$1" --seed "$2" --out "$build/$name.hex" --log "$build/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    status=1
  fi
done
exit $status
