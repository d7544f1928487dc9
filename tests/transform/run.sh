#!/bin/sh
# usage: tests/transform/run.sh [vector file]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
vectors=${1:-$root/tests/cases/transform_vectors.hex}
work=$root/build/transform/sim
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "transform: FAIL, no cell models at $cells"
  exit 1
fi

mkdir -p "$work"
verilator --binary -j 2 --timing -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
  --top-module dtu_xform_tb -Mdir "$work" -o dtu_xform_tb \
  "$root/rtl/common/dtu_pkg.sv" \
  "$root/rtl/top/dtu_top_pkg.sv" \
  "$root/tests/transform/cells.vlt" "$root/rtl/common/dtu_clock_gate.sv" "$cells" \
  "$root"/rtl/top/dtu_xform_*.sv \
  "$root/rtl/top/dtu_ray_transform.sv" \
  "$root/tests/transform/dtu_xform_tb.sv" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "transform: FAIL, build"
  exit 1
}

"$work/dtu_xform_tb" "+vectors=$vectors" | tee "$work/run.log"
grep -q "^transform: PASS" "$work/run.log"
