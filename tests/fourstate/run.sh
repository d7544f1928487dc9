#!/bin/sh
# usage: tests/fourstate/run.sh [folder of files that stand in for RTL files of the same names]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/fourstate
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
replace=${1:-}
start=$(date +%s)

for tool in yosys iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "fourstate: FAIL, no $tool"
    exit 1
  fi
done
if [ ! -f "$cells" ]; then
  echo "fourstate: FAIL, no cell models at $cells"
  exit 1
fi
rm -rf $work
mkdir -p $work

# Icarus parses neither the RTL's concurrent assertions, which no define leaves out, nor some of its packed
# struct and array forms, so Yosys elaborates the RTL to plain Verilog first. Muxes then read X where an
# if statement would have taken one branch, which can only add X.
sources="$(python3 -c "import json; print(' '.join(json.load(open('designs/dtu_top.json'))['files']))") $(echo rtl/models/*.sv)"
if ! SOURCES="$sources" REPLACE="$replace" OUT=$work/dtu_top.v timeout 300 yosys -q -l $work/elaborate.log \
    -c tests/fourstate/elaborate.tcl > /dev/null 2>&1 || [ ! -s $work/dtu_top.v ]; then
  tail -n 20 $work/elaborate.log
  echo "fourstate: FAIL, elaboration"
  exit 1
fi
grep '^elaborate:' $work/elaborate.log

# the only initial blocks allowed are the constant tables that the reader makes of case statements
if awk '/initial begin/ && previous !~ /proc_rom/ {found = 1} {previous = $0} END {exit !found}' $work/dtu_top.v; then
  echo "fourstate: FAIL, the elaborated RTL gives a register an initial value"
  exit 1
fi

# the kit's clock gate model, and the memories as sign-off simulates them
if ! iverilog -g2012 -o $work/fourstate.vvp -s fourstate_tb $work/dtu_top.v "$cells" tests/fourstate/fourstate_tb.sv > $work/build.log 2>&1; then
  grep -v 'sorry: ifnone' $work/build.log | head -n 20
  echo "fourstate: FAIL, build"
  exit 1
fi

timeout 300 vvp -n $work/fourstate.vvp > $work/run.log 2>&1
grep '^FOURSTATE' $work/run.log
echo "fourstate: $(( $(date +%s) - start )) s"
if [ "$(grep '^FOURSTATE' $work/run.log | tail -n 1)" != "FOURSTATE PASS" ]; then
  echo "fourstate: FAIL"
  exit 1
fi
echo "fourstate: PASS"
