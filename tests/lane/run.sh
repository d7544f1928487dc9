#!/bin/sh
# lane loop test at two and at four box testers
set -u
cd "$(dirname "$0")/../.."

out=build/lane_loop
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "lane loop: FAIL, no cell models at $cells"
  exit 1
fi
mkdir -p $out
python3 tests/lane/lane_rays.py $out/vectors || { echo "lane loop: FAIL, no vectors"; exit 1; }

files="rtl/common/dtu_pkg.sv rtl/common/dtu_bank_table_pkg.sv rtl/lane/dtu_lane_pkg.sv"
for file in rtl/common/*.sv rtl/lane/*.sv rtl/models/*.sv; do
  case " $files " in
    *" $file "*) ;;
    *) files="$files $file" ;;
  esac
done

status=0
for testers in 2 4; do
  build=$out/testers$testers
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -GBOX_TESTERS=$testers --top-module dtu_lane_loop_tb -Mdir $build \
      $files $cells tests/lane/dtu_lane_loop_tb.sv -o loop_tb > $build.build.log 2>&1; then
    grep '%Error' $build.build.log | head -20
    echo "lane loop: FAIL, build at BOX_TESTERS=$testers"
    status=1
    continue
  fi
  timeout 300 $build/loop_tb +vectors=$out/vectors > $build.log 2>&1
  grep '^LANE' $build.log
  if [ "$(grep -v '^- ' $build.log | tail -n 1)" != "LANE PASS" ]; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "lane loop: FAIL"
else
  echo "lane loop: PASS"
fi
exit $status
