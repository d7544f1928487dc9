#!/usr/bin/env bash
# assertions armed by a power-up reset during which assertion checking was off
set -u
cd "$(dirname "$0")/../.."

work=build/arming
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "arming: FAIL, no $tool"
    exit 1
  fi
done
if [ ! -f "$cells" ]; then
  echo "arming: FAIL, no cell models at $cells"
  exit 1
fi
rm -rf $work
mkdir -p $work

sources="$(python3 -c "import json; print(' '.join(json.load(open('designs/dtu_top.json'))['files']))") $(echo rtl/models/*.sv)"
if ! timeout 900 verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module arming_tb -Mdir $work/obj -o arming_tb $sources "$cells" tests/arming/arming_tb.sv \
    > $work/build.log 2>&1; then
  grep '%Error' $work/build.log | head -n 20
  echo "arming: FAIL, build"
  exit 1
fi

# one assertion of the top and one of a lane, each broken in its own run
status=0
for target in a_queue_room:arming_tb.dut.u_tri_ingest.a_queue_room a_busy_clocked:arming_tb.dut.u_lane0.a_busy_clocked; do
  name=${target%%:*}
  path=${target#*:}
  log=$work/$name.log
  timeout 60 $work/obj/arming_tb +violation=$name > $log 2>&1
  code=$?
  grep 'ARMING\|Assertion failed' $log
  if [ $code -eq 124 ]; then
    echo "arming: $name FAIL, time-out"
    status=1
    continue
  fi

  # a failed assertion stops the simulation with exit code 1, and anything above that is a crash
  if [ $code -gt 1 ]; then
    echo "arming: $name FAIL, exit code $code"
    status=1
    continue
  fi

  # the named assertion must fail after the force, and no assertion before it
  if awk -v path="Assertion failed in $path:" '
      /^ARMING forcing/ {forced = 1}
      /Assertion failed/ {if (!forced) early = 1; else if (index($0, path)) seen = 1}
      END {exit !(seen && !early)}' $log; then
    echo "arming: $name fired"
  else
    echo "arming: $name FAIL, no failure of $path after the force"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "arming: FAIL"
else
  echo "arming: PASS"
fi
exit $status
