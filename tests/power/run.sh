#!/bin/sh
# usage: tests/power/run.sh lane|top|block
# LANE_ODB and TOP_ODB name the databases whose cells are simulated, LANE_NETLIST the lane in the block run,
# POWER_START and POWER_WINDOW the dumped cycles, POWER_WORK the output folder, POWER_THREADS the netlist writer's threads
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:-}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=${POWER_START:-800}
window=${POWER_WINDOW:-400}
began=$(date +%s)

case $level in
  lane)
    design=dtu_lane
    odb=${LANE_ODB:-build/dtu_lane/final.odb}
    scope=power_tb.dut.u_lane0
    ;;
  top)
    design=dtu_top
    odb=${TOP_ODB:-build/dtu_top/final.odb}
    scope=power_tb.dut
    ;;
  block)
    design=block
    odb=${TOP_ODB:-build/dtu_top/final.odb}
    lane_netlist=${LANE_NETLIST:-build/dtu_lane/final.v}
    scope=power_tb.dut
    ;;
  *)
    echo "power: FAIL, unknown level '$level'"
    exit 1
    ;;
esac
work=${POWER_WORK:-build/power/$design}

for tool in openroad yosys iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "power: FAIL, no $tool"
    exit 1
  fi
done
models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/empty.v"
for model in $models; do
  if [ ! -f "$model" ]; then
    echo "power: FAIL, no cell models at $model"
    exit 1
  fi
done
if [ ! -f "$odb" ]; then
  echo "power: FAIL, $odb is missing"
  exit 1
fi
if [ $level = block ] && [ ! -s "$lane_netlist" ]; then
  echo "power: FAIL, $lane_netlist is missing or empty"
  exit 1
fi
rm -rf $work
mkdir -p $work

# gate-level netlist of the level, written as the scan flush writes it
ODB=$odb NETLIST=$work/netlist.v timeout 600 openroad -exit -no_init -threads ${POWER_THREADS:-3} tests/scan/write_netlist.tcl \
  > $work/netlist.log 2>&1
if [ $? -ne 0 ] || [ ! -s $work/netlist.v ]; then
  tail -n 20 $work/netlist.log
  echo "power: FAIL, no netlist from $odb"
  exit 1
fi
netlists="--netlist $work/netlist.v"
if [ $level = block ]; then
  netlists="$netlists --netlist $lane_netlist"
fi
if ! python3 tests/power/prepare.py $netlists --models $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v --out $work/gates.v; then
  echo "power: FAIL, netlist not prepared"
  exit 1
fi

# the lane and the memories as RTL, and the top's RTL around them when the lane is the level simulated
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/dtu_top.json'))['files']))")
files="$files $(echo rtl/models/*.sv)"
elaborate() {
  if ! TOP=$1 BLACKBOX="$2" SOURCES="$files" OUT=$work/$1.v timeout 300 \
      yosys -q -l $work/$1.log -c tests/power/elaborate.tcl > /dev/null 2>&1 || [ ! -s $work/$1.v ]; then
    tail -n 20 $work/$1.log
    echo "power: FAIL, elaboration of $1"
    exit 1
  fi
}
rtl=
if [ $level != block ]; then
  elaborate dtu_lane ""
  rtl=$work/dtu_lane.v
fi
if [ $level = lane ]; then
  elaborate dtu_top dtu_lane
  rtl="$rtl $work/dtu_top.v"

  # lane 0 runs as gates and the other three as RTL, which gives lane 0 the same inputs at a quarter of the events
  sed -i 's/^module dtu_lane (/module dtu_lane_gates (/' $work/gates.v
  perl -0pi -e 's/dtu_lane #\(.*?\)\s*(u_lane\d)/dtu_lane $1/gs; s/dtu_lane u_lane0 /dtu_lane_gates u_lane0 /' $work/dtu_top.v
  if [ "$(grep -c '^module dtu_lane_gates (' $work/gates.v)" != 1 ] || [ "$(grep -c 'dtu_lane_gates u_lane0 ' $work/dtu_top.v)" != 1 ]; then
    echo "power: FAIL, lane 0 not put in gates"
    exit 1
  fi
fi
if ! SOURCES="$(echo rtl/models/*.sv)" OUT=$work/models.v timeout 300 \
    yosys -q -l $work/models.log -c tests/power/models.tcl > /dev/null 2>&1 || [ ! -s $work/models.v ]; then
  tail -n 20 $work/models.log
  echo "power: FAIL, elaboration of the memory models"
  exit 1
fi

# Every register starts at 0. Synthesis builds some synchronous resets as Q & ~Q terms, which a register that starts
# unknown never leaves in a zero-delay run, so the top's outputs went unknown 185 rays into the workload. The block
# run has every level in gates and dumps each lane's cell pins as well as the top's.
defines="-DDUMP_DEPTH=2 -DDUMP_SCOPE=$scope -DINITIAL_STATE"
if [ $level = block ]; then
  defines="$defines -DDUMP_LANES"
  if [ "$(grep -c '^module dtu_lane (' $work/gates.v)" != 1 ] || [ "$(grep -c '^ *dtu_lane u_lane[0-3] ' $work/gates.v)" != 4 ]; then
    echo "power: FAIL, the top's netlist does not hold four lanes of the lane's netlist"
    exit 1
  fi
fi
if ! iverilog -g2012 $defines -o $work/power.vvp -s power_tb $rtl $work/gates.v \
    $work/models.v tests/power/power_tb.sv $models > $work/build.log 2>&1; then
  grep -v 'sorry: ifnone' $work/build.log | head -n 20
  echo "power: FAIL, build"
  exit 1
fi

status=0
for activity in idle workload; do
  timeout 3600 vvp -n $work/power.vvp +activity=$activity +start=$start +window=$window +vcd=$work/$activity.vcd \
    > $work/$activity.log 2>&1
  grep '^POWER' $work/$activity.log | sed "s/^POWER /power: $design /"
  if [ "$(grep '^POWER' $work/$activity.log | tail -n 1)" != "POWER PASS" ] || [ ! -s $work/$activity.vcd ]; then
    echo "power: $design $activity run failed, see $work/$activity.log"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "power: FAIL, $design activity runs"
  exit 1
fi
if [ $level = block ]; then
  odb="$odb and $lane_netlist"
fi
echo "power: PASS, $design idle and workload runs from $odb in $(( $(date +%s) - began )) s"
