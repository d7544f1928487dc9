#!/bin/sh
# usage: tests/scan/run.sh [lane|top] ...
# LANE_NETLIST or TOP_NETLIST names a netlist to flush in place of the one written from build/LEVEL/place.odb
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=build/scan
levels=${*:-lane top}

for tool in openroad iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "scan: FAIL, no $tool"
    exit 1
  fi
done
mkdir -p $work

# the kit's models of every cell in the netlists
models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for model in $models; do
  if [ ! -f "$model" ]; then
    echo "scan: FAIL, no cell models at $model"
    exit 1
  fi
done

netlist() {
  design=$1
  given=$2
  rm -f $work/$design.v
  if [ -n "$given" ]; then
    if [ ! -f "$given" ]; then
      echo "scan: no netlist $given"
      return 1
    fi
    cp "$given" $work/$design.v
    return 0
  fi
  if [ ! -f build/$design/place.odb ]; then
    echo "scan: no placed database build/$design/place.odb"
    return 1
  fi
  ODB=build/$design/place.odb NETLIST=$work/$design.v timeout 600 \
    openroad -exit -no_init -threads 4 tests/scan/write_netlist.tcl > $work/$design.write.log 2>&1
  if [ $? -ne 0 ] || [ ! -s $work/$design.v ]; then
    tail -n 20 $work/$design.write.log
    echo "scan: netlist of build/$design/place.odb not written"
    return 1
  fi
  if grep '^write netlist:' $work/$design.write.log; then
    renamed=1
  fi
}

flush() {
  level=$1
  start=$(date +%s)
  renamed=0
  case $level in
    lane)
      netlist dtu_lane "${LANE_NETLIST:-}" || return 1
      prepare="--netlist $work/dtu_lane.v --log build/dtu_lane/place.log"
      define=""
      ;;
    top)
      netlist dtu_lane "${LANE_NETLIST:-}" || return 1
      netlist dtu_top "${TOP_NETLIST:-}" || return 1
      prepare="--netlist $work/dtu_top.v --log build/dtu_top/place.log
        --block-netlist $work/dtu_lane.v --block-log build/dtu_lane/place.log"
      define="-DSCAN_TOP"
      ;;
    *)
      echo "scan: unknown level $level"
      return 1
      ;;
  esac

  # renamed nets and prepare's findings fail the level, and the flush still runs to show what they do
  rm -f $work/$level.cut.v $work/$level.expected
  python3 tests/scan/prepare.py $prepare --cells "$cells" --out $work/$level.cut.v \
    --expected $work/$level.expected > $work/$level.prepare.log 2>&1
  prepared=$?
  cat $work/$level.prepare.log
  if [ ! -s $work/$level.cut.v ] || [ ! -s $work/$level.expected ]; then
    echo "scan: $level not prepared"
    return 1
  fi

  rm -f $work/$level.vvp
  iverilog -g2012 $define -o $work/$level.vvp tests/scan/scan_tb.sv tests/scan/scan_cells.v \
    $work/$level.cut.v $models > $work/$level.build.log 2>&1
  if [ $? -ne 0 ] || [ ! -f $work/$level.vvp ]; then
    grep -v 'sorry: ifnone' $work/$level.build.log | head -n 20
    echo "scan: $level does not compile"
    return 1
  fi
  timeout 900 vvp -n $work/$level.vvp +expected=$work/$level.expected > $work/$level.log 2>&1
  grep '^SCAN' $work/$level.log
  echo "scan: $level flushed in $(( $(date +%s) - start )) s"
  [ "$(grep '^SCAN' $work/$level.log | tail -n 1)" = "SCAN PASS" ] && [ $prepared -eq 0 ] && [ $renamed -eq 0 ]
}

status=0
for level in $levels; do
  if flush $level; then
    echo "scan: $level PASS"
  else
    echo "scan: $level FAIL"
    status=1
  fi
done
exit $status
