#!/usr/bin/env bash
# reads the sample views back whole, then with one damaged view at a time, and expects each damage to fail
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/views
build=${BUILD:-build/own/views}
python=${PYTHON_EXE:-python3}
for variable in TECH_LEF PLATFORM_DIR SLOW_LIBS; do
  if [ -z "${!variable:-}" ]; then
    echo "FAIL: $variable is not set (run from make)"
    exit 1
  fi
done
buffers=
for library in $SLOW_LIBS; do
  case $library in
    *INVBUF_LVT_SS*) buffers=$library ;;
  esac
done
if [ -z "$buffers" ]; then
  echo "FAIL: no LVT buffer library at SS among SLOW_LIBS"
  exit 1
fi

# the sample's database and GDS are built from its DEF, the GDS by the flow's own stream script
rm -rf "$build"
sample=$build/original
mkdir -p "$sample"
cp $cases/sample.v $cases/sample.lef $cases/sample_func_ss.lib $cases/sample_func.sdc $cases/sample.spef "$sample/"
SAMPLE_DEF=$cases/sample.def SAMPLE_ODB=$sample/sample.odb \
  openroad -no_init -no_splash -exit $cases/sample_db.tcl > "$build/sample_db.log" 2>&1
TOP=sample KLAYOUT_TECH=$PLATFORM_DIR/KLayout/asap7.lyt STREAM_LEFS=$TECH_LEF STREAM_DEF=$cases/sample.def \
  STREAM_GDS= STREAM_GDS_OUT=$sample/sample.gds "$python" flow/scripts/stream.py > "$build/sample_gds.log" 2>&1
for view in sample.odb sample.gds; do
  if [ ! -f "$sample/$view" ]; then
    echo "FAIL: the sample's $view was not built (see $build)"
    exit 1
  fi
done

failed=0
expect() {
  local name=$1 view=$2 damaged=$3 verdict=$4 reason=$5
  local folder=$build/$name
  mkdir -p "$folder"
  cp "$sample"/* "$folder/"
  if [ -n "$view" ]; then
    rm "$folder/$view"
    [ -z "$damaged" ] || cp "$cases/$damaged" "$folder/$view"
  fi
  "$python" scripts/views/check_views.py "$folder" --top sample --tech-lef "$TECH_LEF" --liberty "$buffers" \
    --modes func --corners ss --jobs 3 > "$folder.log" 2>&1
  local code=$?
  local wanted=0 line
  [ "$verdict" = PASS ] || wanted=1
  line=$(grep -F -- "$reason" "$folder.log" | head -1)
  if [ $code -eq $wanted ] && [ -n "$line" ] && grep -q "^VIEWS $verdict" "$folder.log"; then
    printf 'ok        %-13s %s\n' "$name" "$line"
  else
    printf 'WRONG     %-13s expected %s (%s), got exit %d; see %s\n' "$name" "$verdict" "$reason" "$code" "$folder.log"
    failed=$((failed + 1))
  fi
}

expect sample       ""                ""               PASS "VIEWS PASS"
expect missing_pin  sample.lef        missing_pin.lef  FAIL "FAIL sample.lef: port data_out is [0:0], in the netlist [1:0]"
expect renamed_port sample_func_ss.lib renamed_port.lib FAIL "FAIL sample_func_ss.lib: no port clk"
expect supply_pin   sample_func_ss.lib supply_pin.lib   FAIL "FAIL sample_func_ss.lib: port VDD (1 bit) is not in the netlist"
expect unknown_port sample_func.sdc   unknown_port.sdc FAIL "FAIL sample_func.sdc: set_load names port data_valid, which the netlist lacks"
expect wrong_net    sample.spef       wrong_net.spef   FAIL "FAIL sample.spef: Warning"
expect missing_gds  sample.gds        ""               FAIL "sample.gds: missing"

[ $failed -eq 0 ] && echo "views cases pass" || echo "views cases: $failed wrong"
[ $failed -eq 0 ]
