#!/bin/bash
# trial synthesis of pucch_search alone at the SS corner, with cell count and worst stage
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${1:-1}
out=${BUILD:-$root/build/search}/synth_$lanes
library=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"
export TMPDIR=/tmp

for group in SIMPLE AO OA INVBUF; do
  zcat "$library"/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz > "$out/$group.lib"
done
cp "$library"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$out/SEQ.lib"
liberty="-liberty $out/SIMPLE.lib -liberty $out/AO.lib -liberty $out/OA.lib -liberty $out/INVBUF.lib -liberty $out/SEQ.lib"

# Without dc2 and fraiging, abc keeps the prefix adders and comparators that yosys builds,
# which the default script turns into ripple chains.
cat > "$out/abc.script" <<EOT
strash
&get -n
&st
&dch
&nf -D 620 -p
&put
topo
buffer -p
upsize -D 620
dnsize -D 620
EOT
echo "set_driving_cell BUFx2_ASAP7_75t_L" > "$out/abc.constr"
echo "set_load 3.9" >> "$out/abc.constr"

dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7*"
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $out/SEQ.lib
  read_slang -G MASKS_PER_CYCLE=$lanes $root/rtl/pucch_icg.sv $root/rtl/pucch_search_fht.sv $root/rtl/pucch_search_tree.sv $root/rtl/pucch_search.sv
  hierarchy -check -top pucch_search
  synth -top pucch_search -flatten -noabc
  opt -purge
  splitnets
  rename -wire t:*DFF*
  dfflibmap -liberty $out/SEQ.lib $dont_use
  opt
  abc -script $out/abc.script -constr $out/abc.constr $liberty $dont_use
  opt_clean -purge
  tee -o $out/cells.txt stat $liberty
  write_verilog -noattr $out/pucch_search.v
"

SEARCH_SYNTH=$out sta -exit "$root/tests/unit/search/timing.tcl" > "$out/timing.log" 2>&1

cells=$(awk '$NF == "cells" {print $1}' "$out/cells.txt" | tail -1)
flops=$(awk '/DFF/ {sum += $1} END {print sum}' "$out/cells.txt")
grep "^stage" "$out/timing.log"
echo "L=$lanes cells $cells flip-flops $flops"
